include = ["signoff/bia_slice.limits.toml", "$bumps", "signoff/bia_slice.common.toml"]
design = "design.json"

[vars]
build = "build/bia_slice"
bumps = "signoff/bia_slice.bumps.toml"
# the power check's corner; make leakage-ss sets SS
power_corner = "TT"

[files]
synth = "$build/synth/bia_slice.v"
def = "$build/final/bia_slice.def"
gds = "$build/final/bia_slice.gds"
