include = "signoff/lafayette_cdr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/lafayette_cdr/base/1_synth.v"
odb = "build/flow/results/asap7/lafayette_cdr/base/6_final.odb"
gds = "build/flow/results/asap7/lafayette_cdr/base/6_final.gds"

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
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift mode the synchronizer stages are scan cells that take scan data, and the tester holds both reset pins high"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains are stitched after global placement"

[power]
workload = "test=workload"
