include = ["signoff/bia_slice.limits.toml", "$bumps", "signoff/bia_slice.common.toml", "signoff/bia_slice.macros.toml"]
design = "design.json"

[vars]
build = "build/bia_slice"
bumps = "signoff/bia_slice.bumps.toml"
# the power check's corner; make leakage-ss sets SS
power_corner = "TT"

# the grade runs clk_core at 833 ps, so a run at a slower clock cannot pass as the grade
[[goal]]
figure = "period_clk_core_ns"
max = 0.833

[files]
synth = "$build/synth/bia_slice.v"
def = "$build/final/bia_slice.def"
gds = "$build/final/bia_slice.gds"

# each wrong rule of STATUS.dropped must fail the bench

[[fault]]
name = "dropped_ignores_x"
patch = "tests/cases/dropped/ignores_x.patch"
fails = "bench"

[[fault]]
name = "dropped_ignores_y"
patch = "tests/cases/dropped/ignores_y.patch"
fails = "bench"

[[fault]]
name = "dropped_not_sticky"
patch = "tests/cases/dropped/not_sticky.patch"
fails = "bench"

[[fault]]
name = "dropped_any_write_clears"
patch = "tests/cases/dropped/any_write_clears.patch"
fails = "bench"

[[fault]]
name = "dropped_bit0_clears"
patch = "tests/cases/dropped/bit0_clears.patch"
fails = "bench"

[[fault]]
name = "dropped_clear_wins"
patch = "tests/cases/dropped/clear_wins.patch"
fails = "bench"

[[fault]]
name = "dropped_counter_clear_loses"
patch = "tests/cases/dropped/counter_clear_loses.patch"
fails = "bench"

[[fault]]
name = "dropped_no_reset"
patch = "tests/cases/dropped/no_reset.patch"
fails = "bench"

[[fault]]
name = "dropped_wrong_bit"
patch = "tests/cases/dropped/wrong_bit.patch"
fails = "bench"

# no run of the block can drop a beat for its beamlet number with LANES = 2, so the unit bench of
# cfg_regs catches this one
[[fault]]
name = "dropped_ignores_beat"
patch = "tests/cases/dropped/ignores_beat.patch"
command = "make unit"
says = "UNIT FAIL"

# the survivors of the mutant draws with seeds 2 and 3 that the block's bench does not reach
# (runs/mutants_seeds.rst)
[[extra_bench]]
top = "bia_extra_tb"
files = ["tb/bia_frame.sv", "tb/bia_scan.sv", "tb/bia_random.sv", "tb/bia_model.sv", "tb/bia_extra_tb.sv"]
plusargs = ["+test=tables", "+test=high_rows", "+test=late_retire", "+test=shift_mode", "+test=ring_reset_table"]

# directed runs of four defects, three of releases 2.0 and 3.1 and one of release 3.2, and of the dropped
# top row. The bench check runs the main bench alone, so each defect restored below is caught by its own
# run of this bench in the simulator. Release 3.2's defect, the wrap of the drain's scan numbers, needs
# beats dropped for their beamlet number, which LANES = 2 never has, so only the derivative's
# configuration restores it; dropped_scans runs here with those beats steered.
[[extra_bench]]
top = "bia_defects_tb"
files = ["tb/bia_frame.sv", "tb/bia_scan.sv", "tb/bia_random.sv", "tb/bia_grid.sv", "tb/bia_model.sv", "tb/bia_defects_tb.sv"]
plusargs = ["+test=stale_newest", "+test=staging_reset", "+test=step_zero", "+test=top_row", "+test=dropped_scans"]

[[fault]]
name = "defect_stale_newest"
patch = "tests/cases/defects/stale_newest.patch"
command = "make bench-defects DEFECTS_LEVELS=two_lane DEFECTS_RUNS=+test=stale_newest"
says = "two_lane +test=stale_newest: FAIL"

[[fault]]
name = "defect_staging_reset"
patch = "tests/cases/defects/staging_reset.patch"
command = "make bench-defects DEFECTS_LEVELS=two_lane DEFECTS_RUNS=+test=staging_reset"
says = "two_lane +test=staging_reset: FAIL"

[[fault]]
name = "defect_step_zero"
patch = "tests/cases/defects/step_zero.patch"
command = "make bench-defects DEFECTS_LEVELS=two_lane DEFECTS_RUNS=+test=step_zero"
says = "two_lane +test=step_zero: FAIL"
