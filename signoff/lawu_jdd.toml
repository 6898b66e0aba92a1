include = ["signoff/lawu_jdd.limits.toml", "signoff/lawu_jdd.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/lawu_jdd.v"
def = "build/flow/eco/lawu_jdd.def"
gds = "build/flow/final/lawu_jdd.gds"

