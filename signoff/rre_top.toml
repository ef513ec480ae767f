include = ["signoff/rre_top.limits.toml", "signoff/rre_top.common.toml"]
design = "designs/rre_top.json"

[files]
synth = "build/rre_top/1_synth.v"
odb = "build/rre_top/6_final.odb"
gds = "build/rre_top/6_final.gds"
