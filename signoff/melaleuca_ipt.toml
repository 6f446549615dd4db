include = ["signoff/melaleuca_ipt.limits.toml", "signoff/melaleuca_ipt.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"
