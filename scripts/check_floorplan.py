import argparse
import os
import re
import shlex
import sys

import odb

UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.25
ASPECT_TOLERANCE = 0.005
CHAINS = 8
CHANNEL_UM = 10.0
SRAM_MASTER = "fakeram_256x64"
SIGNAL_TOP_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
SUPPLY_LAYERS = {"M8", "M9"}
SLVT_SHARE = 0.25
PORT_EDGES = [("band_", "west"), ("sym_", "north"), ("rot_", "east"), ("", "south")]
BAND_SPAN = 0.8
CLOCK_OFFSET = 0.01

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def setting(name):
    value = os.environ.get(name)
    if value is None or value.strip() == "":
        fail(f"flow setting {name} is not set")
    return value


def load(path):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        lefs = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ.get("ADDITIONAL_LEFS", "").split()
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    block = db.getChip().getBlock()
    return db, block


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def area(box, dbu):
    return box.dx() * box.dy() / dbu / dbu


def overlaps(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def inside(inner, outer):
    return (outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin()
            and inner.xMax() <= outer.xMax() and inner.yMax() <= outer.yMax())


def grown(box, x, y):
    return odb.Rect(box.xMin() - x, box.yMin() - y, box.xMax() + x, box.yMax() + y)


def utilization(block):
    dbu = block.getDbUnitsPerMicron()
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        used += master.getWidth() * master.getHeight() / dbu / dbu
    return used / area(block.getCoreArea(), dbu)


def driver(net):
    """The instance that drives a net, or the port name when a port drives it."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    return None


def source(iterm):
    """Follows a pin's net back through buffers to the port or register that drives it."""
    net = iterm.getNet()
    while net is not None:
        found = driver(net)
        if found is None or isinstance(found, str):
            return found
        if not re.match(r"(BUF|HB)", found.getMaster().getName()):
            return found
        net = found.findITerm("A").getNet()
    return None


def sink_ports(iterm):
    """Output ports reached from a pin's net through buffers."""
    ports = set()
    nets = [iterm.getNet()] if iterm.getNet() is not None else []
    while nets:
        net = nets.pop()
        ports.update(bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        for load in net.getITerms():
            inst = load.getInst()
            if not load.isOutputSignal() and re.match(r"(BUF|HB)", inst.getMaster().getName()):
                output = inst.findITerm("Y")
                if output.getNet() is not None:
                    nets.append(output.getNet())
    return ports


def check_settings():
    for name, target in (("TARGET_UTILIZATION", UTILIZATION), ("TARGET_ASPECT", ASPECT), ("SCAN_CHAINS", CHAINS)):
        value = setting(name)
        if value is not None and abs(float(value) - target) > 1e-9:
            fail(f"flow setting {name} is {value}, not {target}")
    value = setting("SRAM_CHANNEL_UM")
    if value is not None and float(value) < CHANNEL_UM:
        fail(f"flow setting SRAM_CHANNEL_UM is {value}, under {CHANNEL_UM}")
    value = setting("MAX_ROUTING_LAYER")
    if value is not None and value != SIGNAL_TOP_LAYER:
        fail(f"flow setting MAX_ROUTING_LAYER is {value}, not {SIGNAL_TOP_LAYER}")


def check_outline(block, sized_block):
    core = block.getCoreArea()
    ratio = core.dy() / core.dx()
    print(f"core outline {core.dx() / block.getDbUnitsPerMicron():.3f} x {core.dy() / block.getDbUnitsPerMicron():.3f} um, "
          f"height to width {ratio:.4f}")
    if abs(ratio - ASPECT) > ASPECT_TOLERANCE:
        fail(f"core height to width is {ratio:.4f}, not {ASPECT}")

    sized = utilization(sized_block)
    placed = utilization(block)
    print(f"utilization at sizing {100 * sized:.2f}%, placed {100 * placed:.2f}%")
    # The outline is locked since RTL freeze, and cells added after it raise the starting
    # utilization, so only a core sized below the target fails.
    if sized < UTILIZATION - UTILIZATION_TOLERANCE:
        fail(f"utilization at sizing is {100 * sized:.2f}%, below {100 * UTILIZATION:.0f}%")


def check_srams(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    srams = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != SRAM_MASTER:
            continue
        match = re.search(r"g_band\\?\[(\d)\\?\]", inst.getName())
        if match is None:
            fail(f"SRAM {inst.getName()} names no band")
            continue
        srams[int(match.group(1))] = inst
    if sorted(srams) != [0, 1, 2, 3]:
        fail(f"SRAMs of bands {sorted(srams)} found, not 0 to 3")
        return

    for band, inst in srams.items():
        if inst.getOrient() != "R0":
            fail(f"SRAM of band {band} is in {inst.getOrient()}, not R0")
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED", "COVER"):
            fail(f"SRAM of band {band} is {inst.getPlacementStatus()}, not fixed")
    boxes = {band: rect(inst.getBBox()) for band, inst in srams.items()}
    for band in (1, 3):
        if boxes[band].xMax() != core.xMax():
            fail(f"SRAM of band {band} is not flush with the core's east edge")
    for band in (0, 1):
        if boxes[band].yMin() != core.yMin():
            fail(f"SRAM of band {band} is not flush with the core's south edge")
    for west, east in ((0, 1), (2, 3)):
        if boxes[west].xMax() > boxes[east].xMin():
            fail(f"SRAM of band {west} is not west of band {east}")
            continue
        channel = (boxes[east].xMin() - boxes[west].xMax()) / dbu
        if channel < CHANNEL_UM:
            fail(f"channel between the SRAMs of bands {west} and {east} is {channel:.2f} um")
    for south, north in ((0, 2), (1, 3)):
        if boxes[south].yMax() > boxes[north].yMin() or boxes[south].xMin() != boxes[north].xMin():
            fail(f"SRAM of band {north} does not stand above band {south}")

    # keep-outs
    halo_x = round(float(setting("MACRO_ROWS_HALO_X") or 0) * dbu)
    halo_y = round(float(setting("MACRO_ROWS_HALO_Y") or 0) * dbu)
    keep_outs = [grown(box, halo_x, halo_y) for box in boxes.values()]
    for row in block.getRows():
        if any(overlaps(row.getBBox(), keep_out) for keep_out in keep_outs):
            fail(f"row {row.getName()} enters an SRAM keep-out")
            break
    # Cells are judged only once legalized, since global placement lets them overlap.
    row_heights = {row.getOrigin()[1] for row in block.getRows()}
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    if all(inst.getLocation()[1] in row_heights for inst in cells):
        intruders = [inst.getName() for inst in cells
                     if any(overlaps(rect(inst.getBBox()), keep_out) for keep_out in keep_outs)]
        if intruders:
            fail(f"{len(intruders)} cells inside SRAM keep-outs, such as {intruders[0]}")
    else:
        print("cells are not legalized yet, so the keep-outs are judged by the rows")
    channel = odb.Rect(boxes[0].xMax(), boxes[0].yMin(), boxes[1].xMin(), boxes[2].yMax())
    if not any(blockage.isSoft() and inside(channel, rect(blockage.getBBox()))
               for blockage in block.getBlockages()):
        fail("no soft blockage covers the SRAM channel")


def check_pins(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    bands = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edge = next(edge for prefix, edge in PORT_EDGES if name.startswith(prefix))
        pins = bterm.getBPins()
        if not pins:
            fail(f"port {name} has no pin")
            continue
        for pin in pins:
            if pin.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER"):
                fail(f"port {name} is not placed")
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                sides = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                         "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
                if not sides[edge]:
                    fail(f"port {name} is not on the {edge} edge")
                across = "HORIZONTAL" if edge in ("west", "east") else "VERTICAL"
                if layer.getDirection() != across:
                    fail(f"port {name} on the {edge} edge is on {layer.getName()}, which runs {layer.getDirection()}")
                if layer.getRoutingLevel() > block.getTech().findLayer(SIGNAL_TOP_LAYER).getRoutingLevel():
                    fail(f"port {name} is on {layer.getName()}, above {SIGNAL_TOP_LAYER}")
                if name.startswith("band_"):
                    band = int(re.search(r"\[(\d+)\]", name).group(1))
                    band = band // 128 if name.startswith("band_sample") else band
                    bands.setdefault(band, []).append((box.yMin() + box.yMax()) / 2)
                if name == "clk":
                    middle = (core.xMin() + core.xMax()) / 2
                    centre = (box.xMin() + box.xMax()) / 2
                    if abs(centre - middle) > CLOCK_OFFSET * core.dx():
                        fail("clk is not at the middle of the south edge")

    # band order below the detector
    limit = core.yMin() + BAND_SPAN * core.dy()
    previous = None
    for band in sorted(bands):
        low, high = min(bands[band]), max(bands[band])
        if high > limit:
            fail(f"band {band} pins reach into the detector region")
        if previous is not None and low < previous:
            fail(f"band {band} pins are not above band {band - 1}")
        previous = high


def check_layers(block):
    tech = block.getTech()
    top = tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high.add(net.getName())
    if high:
        fail(f"{len(high)} signal nets are routed above {SIGNAL_TOP_LAYER}, such as {sorted(high)[0]}")

    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            fail(f"supply net {name} is missing")
            continue
        layers = {pin_box.getTechLayer().getName() for bterm in net.getBTerms()
                  for pin in bterm.getBPins() for pin_box in pin.getBoxes()}
        if layers != {SUPPLY_PIN_LAYER}:
            fail(f"supply {name} has pins on {sorted(layers) or 'no layer'}, not only {SUPPLY_PIN_LAYER}")
        strap_layers = {wire_box.getTechLayer().getName() for swire in net.getSWires()
                        for wire_box in swire.getWires() if not wire_box.isVia()}
        if not SUPPLY_LAYERS <= strap_layers:
            fail(f"supply {name} has no straps on {sorted(SUPPLY_LAYERS - strap_layers)}")


def check_threshold_voltage(block):
    flavours = {}
    for inst in block.getInsts():
        if inst.getMaster().getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", inst.getMaster().getName())
        if match:
            flavours[match.group(1)] = flavours.get(match.group(1), 0) + 1
    total = sum(flavours.values())
    if not total:
        fail("no kit cells found")
        return
    shares = ", ".join(f"{name}VT {100 * count / total:.1f}%" for name, count in sorted(flavours.items()))
    print(f"placed cells without taps: {total} ({shares})")
    if flavours.get("SL", 0) > SLVT_SHARE * total:
        fail(f"SLVT is {100 * flavours['SL'] / total:.1f}% of the cells, over {100 * SLVT_SHARE:.0f}%")


def check_scan(block, chain_path):
    scan_cell = setting("SCAN_FLOP_CELL") or "SDFH"
    scan_family = re.match(r"[A-Z]+", scan_cell).group(0)
    flops = {}
    for inst in block.getInsts():
        master_name = inst.getMaster().getName()
        if master_name.startswith(scan_family):
            flops[inst.getName().replace("\\", "")] = inst
        elif re.match(r"(DFF|SDF|DHL|DLL)", master_name):
            fail(f"{inst.getName()} is a {master_name}, not a scan flop")

    chains = {}
    try:
        with open(chain_path) as chain_file:
            rows = [line.rstrip("\n").split("\t") for line in chain_file if line.strip()]
    except OSError as error:
        fail(f"chain order: {error}")
        return
    if not rows or rows[0] != ["chain", "position", "instance"]:
        fail(f"chain order {chain_path} has no header")
        return
    for chain, position, name in rows[1:]:
        chains.setdefault(int(chain), []).append((int(position), name))

    if sorted(chains) != list(range(CHAINS)):
        fail(f"{len(chains)} scan chains, not {CHAINS}")
    lengths = [len(order) for order in chains.values()]
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"chain lengths run from {min(lengths)} to {max(lengths)}")
    print(f"scan: {sum(lengths)} flops in {len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)}")

    listed = [name for order in chains.values() for _, name in order]
    if len(set(listed)) != len(listed):
        fail("a flop appears twice in the chain order")
    missing = set(flops) - set(listed)
    if missing:
        fail(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")

    broken = []
    for chain, order in sorted(chains.items()):
        names = [name for _, name in sorted(order)]
        if "stage1_q" in names[-1]:
            fail(f"chain {chain} ends on the synchronizer stage {names[-1]}")
        expected = f"scan_in[{chain}]"
        for name in names:
            inst = flops.get(name)
            if inst is None:
                fail(f"chain {chain} lists {name}, which is no scan flop")
                break
            found = source(inst.findITerm("SI"))
            found_name = found if isinstance(found, str) or found is None else found.getName().replace("\\", "")
            if found_name != expected:
                broken.append(f"{name}/SI from {found_name}, not {expected}")
            enable = source(inst.findITerm("SE"))
            if enable != "scan_en":
                broken.append(f"{name}/SE not on scan_en")
            expected = name
        else:
            if f"scan_out[{chain}]" not in sink_ports(flops[names[-1]].findITerm("QN")):
                broken.append(f"chain {chain} does not reach scan_out[{chain}]")
    if broken:
        fail(f"{len(broken)} scan connections are wrong, such as {broken[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", help="placed design, .odb or .def")
    parser.add_argument("--floorplan", help="design at sizing, .odb or .def")
    parser.add_argument("--chains", help="chain order written by the stitch")
    parser.add_argument("--case", help="folder holding design.def and scan_chains.tsv")
    words = sys.argv[1:] or shlex.split(os.environ.get("CHECK_FLOORPLAN_ARGS", ""))
    arguments = parser.parse_args(words)
    if arguments.case:
        arguments.design = arguments.floorplan = os.path.join(arguments.case, "design.def")
        arguments.chains = os.path.join(arguments.case, "scan_chains.tsv")
    for name in ("design", "floorplan", "chains"):
        if not getattr(arguments, name):
            fail(f"no --{name} given")
        elif not os.path.exists(getattr(arguments, name)):
            fail(f"{getattr(arguments, name)} does not exist")
    if failures:
        sys.exit(1)

    _, block = load(arguments.design)
    _, sized_block = load(arguments.floorplan)
    check_settings()
    check_outline(block, sized_block)
    check_srams(block)
    check_pins(block)
    check_layers(block)
    check_threshold_voltage(block)
    check_scan(block, arguments.chains)

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: clean")


main()
