patience = 2

[[mode]]
name = "func"
sdc = ["constraints/rre_top.sdc", "constraints/rre_top_scan.sdc"]
vars = { RRE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rre_top.sdc", "constraints/rre_top_scan.sdc"]
vars = { RRE_MODE = "shift" }

# the specification budgets no test port in mission mode. the chain ends are still timed there, at half the period as in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "rre_lane"
lef = "build/rre_lane/views/rre_lane.lef"
gds = "build/rre_lane/6_final.gds"
lib = { SS = "build/rre_lane/views/rre_lane_SS.lib", TT = "build/rre_lane/views/rre_lane_TT.lib", FF = "build/rre_lane/views/rre_lane_FF.lib" }

# The scan inputs are held at 0 as well: in mission mode the scan port gates
# that the scan stage adds hold every lane's scan inputs at 0, whatever the
# scan_in ports carry, while the synthesised netlist, which has no such
# gates, passes the ports straight to the lanes. With the ports held, the
# comparison does not judge what the gates pass in mission mode when a
# scan_in port is not 0; no check of the project's does either (make
# four-state holds the ports at 0 too).
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after synthesis and are stitched into chains after placement, and the scan port gates added with them hold the lanes' scan inputs at 0 in mission mode"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the port and reaches the logic only through its two-stage synchronizer"

# Shift mode is not searched for crossings (the command only shifts scan
# chains there), so rst_n's bypass in test mode needs no entry of its own:
# test_mode hands rst_n straight to the reset logic, and the tester holds it
# steady while it shifts.

[[allow]]
what = "constant_output"
names = ["cst_data[31]"]
reason = "the record kinds 0 to 3 fill cst_data[31:29], so bit 31 is always 0 (Interface, Completion status)"

[[allow]]
what = "constant_output"
names = ["prq_data[24]", "prq_data[25]", "prq_data[26]", "prq_data[27]", "prq_data[28]", "prq_data[29]", "prq_data[30]", "prq_data[31]", "prq_data[32]", "prq_data[33]", "prq_data[34]", "prq_data[35]", "prq_data[36]", "prq_data[37]", "prq_data[38]", "prq_data[39]", "prq_data[40]", "prq_data[41]", "prq_data[42]", "prq_data[48]", "prq_data[49]", "prq_data[50]", "prq_data[51]", "prq_data[52]", "prq_data[53]", "prq_data[54]", "prq_data[55]"]
reason = "a peer read request's bits 42:24 are 0 and its return tag's beat index in 55:48 is 0 (Interface, Peer read requests)"

[[allow]]
what = "unread_input"
names = ["evt_data[8]", "evt_data[9]", "evt_data[10]", "evt_data[11]", "evt_data[12]", "evt_data[13]", "evt_data[14]", "evt_data[15]"]
reason = "a die event's bits 15:8 are ignored (Interface, Die events)"

[[allow]]
what = "unread_input"
names = ["rdc_data[9]", "rdc_data[10]", "rdc_data[11]", "rdc_data[12]", "rdc_data[13]"]
reason = "a die read completion's bits 13:9 are ignored (Interface, Die read completions)"

[[allow]]
what = "unread_input"
names = ["req_data[24]", "req_data[25]", "req_data[26]", "req_data[27]", "req_data[28]", "req_data[29]", "req_data[30]", "req_data[31]", "req_data[32]", "req_data[33]", "req_data[34]", "req_data[35]", "req_data[36]", "req_data[37]", "req_data[38]", "req_data[39]", "req_data[40]", "req_data[41]"]
reason = "a read request's bits 41:24 are ignored (Interface, Read requests and configuration)"
