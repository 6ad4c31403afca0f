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

# the ECO's own targets: spares and metal only
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# counted and recorded, with no bound
[[goal]]
figure = "nets_rerouted"

# each wrong rule of STATUS.dropped must fail the bench; the variants patch the ECO's patched copy
[[fault]]
name = "eco1_ignores_x"
build = "make eco-src && patch -p1 --no-backup-if-mismatch -s -d build/bia_slice_eco1/src < eco/eco1/faults/ignores_x.patch"
fails = "bench"

[[fault]]
name = "eco1_ignores_y"
build = "make eco-src && patch -p1 --no-backup-if-mismatch -s -d build/bia_slice_eco1/src < eco/eco1/faults/ignores_y.patch"
fails = "bench"

[[fault]]
name = "eco1_not_sticky"
build = "make eco-src && patch -p1 --no-backup-if-mismatch -s -d build/bia_slice_eco1/src < eco/eco1/faults/not_sticky.patch"
fails = "bench"

[[fault]]
name = "eco1_any_write_clears"
build = "make eco-src && patch -p1 --no-backup-if-mismatch -s -d build/bia_slice_eco1/src < eco/eco1/faults/any_write_clears.patch"
fails = "bench"

[[fault]]
name = "eco1_bit0_clears"
build = "make eco-src && patch -p1 --no-backup-if-mismatch -s -d build/bia_slice_eco1/src < eco/eco1/faults/bit0_clears.patch"
fails = "bench"

[[fault]]
name = "eco1_clear_wins"
build = "make eco-src && patch -p1 --no-backup-if-mismatch -s -d build/bia_slice_eco1/src < eco/eco1/faults/clear_wins.patch"
fails = "bench"

[[fault]]
name = "eco1_counter_clear_loses"
build = "make eco-src && patch -p1 --no-backup-if-mismatch -s -d build/bia_slice_eco1/src < eco/eco1/faults/counter_clear_loses.patch"
fails = "bench"

[[fault]]
name = "eco1_no_reset"
build = "make eco-src && patch -p1 --no-backup-if-mismatch -s -d build/bia_slice_eco1/src < eco/eco1/faults/no_reset.patch"
fails = "bench"

[[fault]]
name = "eco1_wrong_bit"
build = "make eco-src && patch -p1 --no-backup-if-mismatch -s -d build/bia_slice_eco1/src < eco/eco1/faults/wrong_bit.patch"
fails = "bench"

# no run of the block can drop a beat for its beamlet number with LANES = 2, so the unit bench of
# cfg_regs (make eco-unit) catches this one
[[fault]]
name = "eco1_ignores_beat"
build = "make eco-src && patch -p1 --no-backup-if-mismatch -s -d build/bia_slice_eco1/src < eco/eco1/faults/ignores_beat.patch"
command = "make eco-unit"
says = "UNIT FAIL"
