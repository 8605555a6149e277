import re
import sys

import klayout.db as db
import klayout.lay as lay

# UNIT COLOURS
UNITS = [
    (r"fakeram", "SRAM", 0x606060),
    (r"g_band\\?\[0\\?\]\.u_correlator", "band 0 correlator", 0x1f77b4),
    (r"g_band\\?\[1\\?\]\.u_correlator", "band 1 correlator", 0x17becf),
    (r"g_band\\?\[2\\?\]\.u_correlator", "band 2 correlator", 0x2ca02c),
    (r"g_band\\?\[3\\?\]\.u_correlator", "band 3 correlator", 0xbcbd22),
    (r"u_history", "history", 0x9467bd),
    (r"u_delay_estimator", "delay estimator", 0xd62728),
    (r"u_mm_detector", "detector", 0xff7f0e),
    (r"u_loop_filter|u_rotator_coder", "loop filter and coder", 0xe377c2),
    (r"u_regfile|u_window|reg_clk|_sync", "register file and timer", 0x8c564b),
]

dump, picture = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = [layout.layer(index + 1, 0) for index in range(len(UNITS) + 1)]

with open(dump) as lines:
    for line in lines:
        words = line.split()
        if words[0] == "die":
            die = db.Box(*map(int, words[1:5]))
            continue
        name, master = words[0], words[1]
        box = db.Box(*map(int, words[2:6]))
        index = len(UNITS)
        for position, (pattern, _, _) in enumerate(UNITS):
            if re.search(pattern, master if position == 0 else name):
                index = position
                break
        top.shapes(layers[index]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, layer in enumerate(layers):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0@1"
    colour = UNITS[index][2] if index < len(UNITS) else 0xd8d8d8
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 1
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_box(db.DBox(die.left / 1000.0, die.bottom / 1000.0, die.right / 1000.0, die.top / 1000.0))
view.save_image(picture, 480, 600)
