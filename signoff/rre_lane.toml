include = "signoff/rre_lane.limits.toml"
design = "designs/rre_lane.json"

[files]
synth = "build/rre_lane/1_synth.v"
odb = "build/rre_lane/6_final.odb"
gds = "build/rre_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rre_lane.sdc", "constraints/rre_lane_scan.sdc"]
vars = { RRE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rre_lane.sdc", "constraints/rre_lane_scan.sdc"]
vars = { RRE_MODE = "shift" }

# the specification sets no budget at the lane's ports. these follow the lane's constraints, which leave
# 60% of the period to the top's end of each path in both modes.
[[timing.port]]
name = "beat_*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ctl_*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "drain_*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "release_*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bist_*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "drop_count*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after synthesis and are stitched into chains after placement"

[[allow]]
what = "unread_input"
names = ["ctl_data[57]", "ctl_data[58]", "ctl_data[59]", "ctl_data[60]", "ctl_data[61]", "ctl_data[62]", "ctl_data[63]"]
reason = "the control packet's bits 63:57 carry no field for the lane and are sent as 0 (Interface, arm descriptor)"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's reset arrives from a register in the top, after the top's test_mode bypass, so the lane has no use of its own for test_mode"
