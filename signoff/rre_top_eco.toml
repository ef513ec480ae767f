include = ["signoff/rre_top.limits.toml", "signoff/rre_top.common.toml"]
name = "rre_top"
design = "build/rre_top_eco/rre_top.json"

# the top as delivered: the frozen top's routed database with the ECO
[files]
synth = "build/rre_top_eco/1_synth.v"
odb = "build/rre_top_eco/6_final.odb"
gds = "build/rre_top_eco/6_final.gds"

[frozen]
start = "build/rre_top/5_5_retouch.odb"
keep = ["ports", "clock_tree", "placement", "pins", "outline"]
reason = "the ECO adds gates and fill to the frozen top's routed database and moves, removes or resizes no cell of it"

# the ECO's own test must catch the fault that the ECO mends
[[fault]]
patch = "eco/faults/bist_status_unmended.patch"
fails = "bench"
