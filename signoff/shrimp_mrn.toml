include = "signoff/shrimp_mrn.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/shrimp_mrn/1_synth.v"
odb = "build/shrimp_mrn/6_final.odb"
gds = "build/shrimp_mrn/6_final.gds"

# release 1.2 holds release 1.1's slack goals and must come in under its
# cell area (8,939.8 um2) and power at TT (77.48 mW), spare cells included
[[goal]]
figure = "setup_slack_ns"
min = 0.004

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "cell_area_um2"
max = 8800

[[goal]]
figure = "power_mw"
max = 77.4

# power on the workload run, fed at the bump array that the floorplan assumes
# (a 50 um array of 16 um pads on M7 for each rail, VSS offset by 25 um both
# ways, from the core's lower-left corner). the feed points are the M7 straps
# that each pad overlaps, as flow/bumps.tcl writes them into
# reports/6_final_power_sources.toml, from which these lines are copied.
[power]
workload = "test=workload"
sources.VDD = [["M7", 10.152, 2.160], ["M7", 10.152, 6.160], ["M7", 10.152, 10.160], ["M7", 10.152, 44.160], ["M7", 10.152, 48.160], ["M7", 10.152, 52.160], ["M7", 10.152, 56.160], ["M7", 10.152, 60.160], ["M7", 10.152, 94.160], ["M7", 10.152, 98.160], ["M7", 10.152, 102.160], ["M7", 10.152, 106.160], ["M7", 10.152, 110.160], ["M7", 58.752, 2.160], ["M7", 58.752, 6.160], ["M7", 58.752, 10.160], ["M7", 53.352, 2.160], ["M7", 53.352, 6.160], ["M7", 53.352, 10.160], ["M7", 47.952, 2.160], ["M7", 47.952, 6.160], ["M7", 47.952, 10.160], ["M7", 58.752, 44.160], ["M7", 58.752, 48.160], ["M7", 58.752, 52.160], ["M7", 58.752, 56.160], ["M7", 58.752, 60.160], ["M7", 53.352, 44.160], ["M7", 53.352, 48.160], ["M7", 53.352, 52.160], ["M7", 53.352, 56.160], ["M7", 53.352, 60.160], ["M7", 47.952, 44.160], ["M7", 47.952, 48.160], ["M7", 47.952, 52.160], ["M7", 47.952, 56.160], ["M7", 47.952, 60.160], ["M7", 58.752, 94.160], ["M7", 58.752, 98.160], ["M7", 58.752, 102.160], ["M7", 58.752, 106.160], ["M7", 58.752, 110.160], ["M7", 53.352, 94.160], ["M7", 53.352, 98.160], ["M7", 53.352, 102.160], ["M7", 53.352, 106.160], ["M7", 53.352, 110.160], ["M7", 47.952, 94.160], ["M7", 47.952, 98.160], ["M7", 47.952, 102.160], ["M7", 47.952, 106.160], ["M7", 47.952, 110.160], ["M7", 112.752, 2.160], ["M7", 112.752, 6.160], ["M7", 112.752, 10.160], ["M7", 107.352, 2.160], ["M7", 107.352, 6.160], ["M7", 107.352, 10.160], ["M7", 101.952, 2.160], ["M7", 101.952, 6.160], ["M7", 101.952, 10.160], ["M7", 96.552, 2.160], ["M7", 96.552, 6.160], ["M7", 96.552, 10.160], ["M7", 112.752, 44.160], ["M7", 112.752, 48.160], ["M7", 112.752, 52.160], ["M7", 112.752, 56.160], ["M7", 112.752, 60.160], ["M7", 107.352, 44.160], ["M7", 107.352, 48.160], ["M7", 107.352, 52.160], ["M7", 107.352, 56.160], ["M7", 107.352, 60.160], ["M7", 101.952, 44.160], ["M7", 101.952, 48.160], ["M7", 101.952, 52.160], ["M7", 101.952, 56.160], ["M7", 101.952, 60.160], ["M7", 96.552, 44.160], ["M7", 96.552, 48.160], ["M7", 96.552, 52.160], ["M7", 96.552, 56.160], ["M7", 96.552, 60.160], ["M7", 112.752, 94.160], ["M7", 112.752, 98.160], ["M7", 112.752, 102.160], ["M7", 112.752, 106.160], ["M7", 112.752, 110.160], ["M7", 107.352, 94.160], ["M7", 107.352, 98.160], ["M7", 107.352, 102.160], ["M7", 107.352, 106.160], ["M7", 107.352, 110.160], ["M7", 101.952, 94.160], ["M7", 101.952, 98.160], ["M7", 101.952, 102.160], ["M7", 101.952, 106.160], ["M7", 101.952, 110.160], ["M7", 96.552, 94.160], ["M7", 96.552, 98.160], ["M7", 96.552, 102.160], ["M7", 96.552, 106.160], ["M7", 96.552, 110.160], ["M7", 161.352, 2.160], ["M7", 161.352, 6.160], ["M7", 161.352, 10.160], ["M7", 155.952, 2.160], ["M7", 155.952, 6.160], ["M7", 155.952, 10.160], ["M7", 150.552, 2.160], ["M7", 150.552, 6.160], ["M7", 150.552, 10.160], ["M7", 161.352, 44.160], ["M7", 161.352, 48.160], ["M7", 161.352, 52.160], ["M7", 161.352, 56.160], ["M7", 161.352, 60.160], ["M7", 155.952, 44.160], ["M7", 155.952, 48.160], ["M7", 155.952, 52.160], ["M7", 155.952, 56.160], ["M7", 155.952, 60.160], ["M7", 150.552, 44.160], ["M7", 150.552, 48.160], ["M7", 150.552, 52.160], ["M7", 150.552, 56.160], ["M7", 150.552, 60.160], ["M7", 161.352, 94.160], ["M7", 161.352, 98.160], ["M7", 161.352, 102.160], ["M7", 161.352, 106.160], ["M7", 161.352, 110.160], ["M7", 155.952, 94.160], ["M7", 155.952, 98.160], ["M7", 155.952, 102.160], ["M7", 155.952, 106.160], ["M7", 155.952, 110.160], ["M7", 150.552, 94.160], ["M7", 150.552, 98.160], ["M7", 150.552, 102.160], ["M7", 150.552, 106.160], ["M7", 150.552, 110.160], ["M7", 209.952, 2.160], ["M7", 209.952, 6.160], ["M7", 209.952, 10.160], ["M7", 204.552, 2.160], ["M7", 204.552, 6.160], ["M7", 204.552, 10.160], ["M7", 199.152, 2.160], ["M7", 199.152, 6.160], ["M7", 199.152, 10.160], ["M7", 209.952, 44.160], ["M7", 209.952, 48.160], ["M7", 209.952, 52.160], ["M7", 209.952, 56.160], ["M7", 209.952, 60.160], ["M7", 204.552, 44.160], ["M7", 204.552, 48.160], ["M7", 204.552, 52.160], ["M7", 204.552, 56.160], ["M7", 204.552, 60.160], ["M7", 199.152, 44.160], ["M7", 199.152, 48.160], ["M7", 199.152, 52.160], ["M7", 199.152, 56.160], ["M7", 199.152, 60.160], ["M7", 209.952, 94.160], ["M7", 209.952, 98.160], ["M7", 209.952, 102.160], ["M7", 209.952, 106.160], ["M7", 209.952, 110.160], ["M7", 204.552, 94.160], ["M7", 204.552, 98.160], ["M7", 204.552, 102.160], ["M7", 204.552, 106.160], ["M7", 204.552, 110.160], ["M7", 199.152, 94.160], ["M7", 199.152, 98.160], ["M7", 199.152, 102.160], ["M7", 199.152, 106.160], ["M7", 199.152, 110.160], ["M7", 253.152, 2.160], ["M7", 253.152, 6.160], ["M7", 253.152, 10.160], ["M7", 247.752, 2.160], ["M7", 247.752, 6.160], ["M7", 247.752, 10.160], ["M7", 253.152, 44.160], ["M7", 253.152, 48.160], ["M7", 253.152, 52.160], ["M7", 253.152, 56.160], ["M7", 253.152, 60.160], ["M7", 247.752, 44.160], ["M7", 247.752, 48.160], ["M7", 247.752, 52.160], ["M7", 247.752, 56.160], ["M7", 247.752, 60.160], ["M7", 253.152, 94.160], ["M7", 253.152, 98.160], ["M7", 253.152, 102.160], ["M7", 253.152, 106.160], ["M7", 253.152, 110.160], ["M7", 247.752, 94.160], ["M7", 247.752, 98.160], ["M7", 247.752, 102.160], ["M7", 247.752, 106.160], ["M7", 247.752, 110.160]]
sources.VSS = [["M7", 34.452, 19.160], ["M7", 34.452, 23.160], ["M7", 34.452, 27.160], ["M7", 34.452, 31.160], ["M7", 34.452, 35.160], ["M7", 29.052, 19.160], ["M7", 29.052, 23.160], ["M7", 29.052, 27.160], ["M7", 29.052, 31.160], ["M7", 29.052, 35.160], ["M7", 23.652, 19.160], ["M7", 23.652, 23.160], ["M7", 23.652, 27.160], ["M7", 23.652, 31.160], ["M7", 23.652, 35.160], ["M7", 34.452, 69.160], ["M7", 34.452, 73.160], ["M7", 34.452, 77.160], ["M7", 34.452, 81.160], ["M7", 34.452, 85.160], ["M7", 29.052, 69.160], ["M7", 29.052, 73.160], ["M7", 29.052, 77.160], ["M7", 29.052, 81.160], ["M7", 29.052, 85.160], ["M7", 23.652, 69.160], ["M7", 23.652, 73.160], ["M7", 23.652, 77.160], ["M7", 23.652, 81.160], ["M7", 23.652, 85.160], ["M7", 83.052, 19.160], ["M7", 83.052, 23.160], ["M7", 83.052, 27.160], ["M7", 83.052, 31.160], ["M7", 83.052, 35.160], ["M7", 77.652, 19.160], ["M7", 77.652, 23.160], ["M7", 77.652, 27.160], ["M7", 77.652, 31.160], ["M7", 77.652, 35.160], ["M7", 72.252, 19.160], ["M7", 72.252, 23.160], ["M7", 72.252, 27.160], ["M7", 72.252, 31.160], ["M7", 72.252, 35.160], ["M7", 83.052, 69.160], ["M7", 83.052, 73.160], ["M7", 83.052, 77.160], ["M7", 83.052, 81.160], ["M7", 83.052, 85.160], ["M7", 77.652, 69.160], ["M7", 77.652, 73.160], ["M7", 77.652, 77.160], ["M7", 77.652, 81.160], ["M7", 77.652, 85.160], ["M7", 72.252, 69.160], ["M7", 72.252, 73.160], ["M7", 72.252, 77.160], ["M7", 72.252, 81.160], ["M7", 72.252, 85.160], ["M7", 137.052, 19.160], ["M7", 137.052, 23.160], ["M7", 137.052, 27.160], ["M7", 137.052, 31.160], ["M7", 137.052, 35.160], ["M7", 131.652, 19.160], ["M7", 131.652, 23.160], ["M7", 131.652, 27.160], ["M7", 131.652, 31.160], ["M7", 131.652, 35.160], ["M7", 126.252, 19.160], ["M7", 126.252, 23.160], ["M7", 126.252, 27.160], ["M7", 126.252, 31.160], ["M7", 126.252, 35.160], ["M7", 137.052, 69.160], ["M7", 137.052, 73.160], ["M7", 137.052, 77.160], ["M7", 137.052, 81.160], ["M7", 137.052, 85.160], ["M7", 131.652, 69.160], ["M7", 131.652, 73.160], ["M7", 131.652, 77.160], ["M7", 131.652, 81.160], ["M7", 131.652, 85.160], ["M7", 126.252, 69.160], ["M7", 126.252, 73.160], ["M7", 126.252, 77.160], ["M7", 126.252, 81.160], ["M7", 126.252, 85.160], ["M7", 185.652, 19.160], ["M7", 185.652, 23.160], ["M7", 185.652, 27.160], ["M7", 185.652, 31.160], ["M7", 185.652, 35.160], ["M7", 180.252, 19.160], ["M7", 180.252, 23.160], ["M7", 180.252, 27.160], ["M7", 180.252, 31.160], ["M7", 180.252, 35.160], ["M7", 174.852, 19.160], ["M7", 174.852, 23.160], ["M7", 174.852, 27.160], ["M7", 174.852, 31.160], ["M7", 174.852, 35.160], ["M7", 185.652, 69.160], ["M7", 185.652, 73.160], ["M7", 185.652, 77.160], ["M7", 185.652, 81.160], ["M7", 185.652, 85.160], ["M7", 180.252, 69.160], ["M7", 180.252, 73.160], ["M7", 180.252, 77.160], ["M7", 180.252, 81.160], ["M7", 180.252, 85.160], ["M7", 174.852, 69.160], ["M7", 174.852, 73.160], ["M7", 174.852, 77.160], ["M7", 174.852, 81.160], ["M7", 174.852, 85.160], ["M7", 234.252, 19.160], ["M7", 234.252, 23.160], ["M7", 234.252, 27.160], ["M7", 234.252, 31.160], ["M7", 234.252, 35.160], ["M7", 228.852, 19.160], ["M7", 228.852, 23.160], ["M7", 228.852, 27.160], ["M7", 228.852, 31.160], ["M7", 228.852, 35.160], ["M7", 223.452, 19.160], ["M7", 223.452, 23.160], ["M7", 223.452, 27.160], ["M7", 223.452, 31.160], ["M7", 223.452, 35.160], ["M7", 234.252, 69.160], ["M7", 234.252, 73.160], ["M7", 234.252, 77.160], ["M7", 234.252, 81.160], ["M7", 234.252, 85.160], ["M7", 228.852, 69.160], ["M7", 228.852, 73.160], ["M7", 228.852, 77.160], ["M7", 228.852, 81.160], ["M7", 228.852, 85.160], ["M7", 223.452, 69.160], ["M7", 223.452, 73.160], ["M7", 223.452, 77.160], ["M7", 223.452, 81.160], ["M7", 223.452, 85.160]]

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

# the views that integration takes, committed under views/ and written again
# by make views from each run's final database
[[rebuilt]]
committed = "views/shrimp_mrn.lef"
built = "build/shrimp_mrn/handoff/shrimp_mrn.lef"

[[rebuilt]]
committed = "views/shrimp_mrn_*.lib"
built = "build/shrimp_mrn/handoff/shrimp_mrn_*.lib"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "core and AXI resets are asynchronous inputs, each released through its own two-flop synchronizer"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the AXI slave answers only OKAY (0) and SLVERR (2), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the writable fields of CTRL and THRESH lie in bits 6 to 0, so only the low byte of a write and its strobe are used"

[[allow]]
what = "unread_input"
names = ["ls_vd_store_addr[24]", "ls_vd_store_addr[25]", "ls_vd_store_addr[26]", "ls_vd_store_addr[66]", "ls_vd_store_addr[67]", "ls_vd_store_addr[68]"]
reason = "the store-site index and tag hash address bits 8 to 0, 23 to 9 and 41 to 27 of each lane's store address, which leaves bits 26 to 24 out"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched after it"
