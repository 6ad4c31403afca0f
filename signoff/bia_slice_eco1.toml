# release 1.2: the metal-only ECO of STATUS.dropped on release 1.1's routed database
include = ["signoff/bia_slice.limits.toml", "$bumps", "signoff/bia_slice.common.toml"]
name = "bia_slice-eco1"
design = "$build/src/design.json"

[vars]
build = "build/bia_slice_eco1"
bumps = "signoff/bia_slice.bumps.toml"
power_corner = "TT"

[files]
synth = "$build/synth/bia_slice.v"
def = "$build/final/bia_slice.def"
gds = "$build/final/bia_slice.gds"

# the ECO against release 1.1's final layout
[frozen]
start = "build/bia_slice/final/bia_slice.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
# the ECO adds wires and vias on M1 to M6 and removes none above M3; M7 to M9 stay as they are
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_lane1_2_sdfh_4"]
reason = "spare_lane1_2_sdfh_4 holds STATUS.dropped, the one sink added to a clk_core leaf"
