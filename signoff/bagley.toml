include = ["signoff/bagley.limits.toml", "signoff/bagley_common.toml"]

[files]
synth = "build/flow/synth/bagley_chip.v"
def = "build/flow/final/bagley_chip.def"
gds = "build/flow/final/bagley_chip.gds"
