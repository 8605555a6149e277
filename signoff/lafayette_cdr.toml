include = "signoff/lafayette_cdr.limits.toml"
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/lafayette_cdr/$variant/1_synth.v"
odb = "build/flow/results/asap7/lafayette_cdr/$variant/6_final.odb"
gds = "build/flow/results/asap7/lafayette_cdr/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lafayette_cdr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lafayette_cdr_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-stage synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_en is free in shift, so the synchronizers' reset inputs are searched too; both resets are held high for the whole shift and each still enters its own two-stage synchronizer"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "byte 3 of every register holds no field, so its write data and strobe are not read"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains are stitched after global placement"

[power]
workload = "test=workload"
