# Sign-off configuration of pfe
include = "signoff/pfe.limits.toml"
design = "design.json"
patience = 3
related_clocks = [["clk_core", "clk_csr"]]

[files]
synth = "build/synth/pfe.v"
def = "build/flow/results/asap7/pfe/base/6_final.def"
gds = "build/flow/results/asap7/pfe/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfe_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["pfail_req"]
reason = "power-fail request from outside the block, synchronized into clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_csr_n", "rst_fab_n"]
modes = ["func"]
reason = "each raw reset enters only reset synchronizers, in every domain that uses it"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and chains stitched after the floorplan"
