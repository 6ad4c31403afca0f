[tasks]
proof
invariant
stale_head
reach

[options]
proof: mode prove
invariant: mode prove
invariant: depth 3
stale_head: mode bmc
stale_head: depth 30
reach: mode cover
reach: depth 30
proof: timeout 240
~proof: timeout 30

[engines]
# sby folds its clock constraint into the properties before the commands given here, so the model is read
# again for signal correspondence under the constraint, and pdr proves what is left
proof: abc read_aiger model/design_aiger.aig; strash; scorr -c -C 100000; fold; pdr
~proof: smtbmc yices

[script]
plugin -i slang
proof: read_slang --top lane_miter --single-unit -F files.f
proof: hierarchy -top lane_miter
~proof: read_slang --top lane_alone --single-unit -F files.f
~proof: hierarchy -top lane_alone
proc
flatten
memory -nomap
memory_map
opt_clean

# latch-based clock gates become enables of the flops they clock
formalff -declockgate
opt_clean
select -assert-none t:$dlatch

# the miter's lanes start from zeros with rst free in every step, the lane alone from any state
proof: setundef -zero -init
opt -full

[file files.f]
ICGx1_ASAP7_75t_L.v
clk_gate.sv
multiply_add.sv
warp_lane_release.sv
warp_lane.sv
lane_invariant.sv
lane_miter.sv

[files]
rtl/cell_models/ICGx1_ASAP7_75t_L.v
rtl/clk_gate.sv
rtl/multiply_add.sv
formal/warp_lane_release.sv
~stale_head: rtl/warp_lane.sv
stale_head: warp_lane.sv $FORMAL_DIR/warp_lane_stale_head.sv
formal/lane_invariant.sv
formal/lane_miter.sv
