include = "signoff/shrimp_mrn.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/shrimp_mrn/1_synth.v"
odb = "build/shrimp_mrn/6_final.odb"
gds = "build/shrimp_mrn/6_final.gds"

[platform]
lef = ["build/kit/lef/asap7_tech_1x_201209.lef", "build/kit/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/kit/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
gds = ["build/kit/gds/asap7sc7p5t_28_R_220121a.gds", "build/kit/gds/asap7sc7p5t_28_L_220121a.gds", "build/kit/gds/asap7sc7p5t_28_SL_220121a.gds"]

[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/shrimp_mrn_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/shrimp_mrn_scan_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "core and AXI resets are asynchronous inputs, each released through its own two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched after it"
