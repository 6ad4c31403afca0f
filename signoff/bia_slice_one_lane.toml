include = ["signoff/bia_slice_one_lane.limits.toml", "$bumps", "signoff/bia_slice.macros.toml"]
design = "design_one_lane.json"

[vars]
build = "build/bia_slice_one_lane"
bumps = "signoff/bia_slice_one_lane.bumps.toml"
power_corner = "TT"

[files]
synth = "$build/synth/bia_slice_one_lane.v"
def = "$build/final/bia_slice_one_lane.def"
gds = "$build/final/bia_slice_one_lane.gds"

# the constraints take clk_core's period from CORE_PERIOD, in ps
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "1000" }

# clock-domain crossings, functional mode
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_slice.u_rst_core.stage"]
modes = ["func"]
reason = "asserted asynchronously, released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_det_n"]
to = ["u_slice.u_rst_det.stage"]
modes = ["func"]
reason = "asserted asynchronously, released through the detector reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_slice.u_rst_ring.stage"]
modes = ["func"]
reason = "asserted asynchronously, released through the ring reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_slice.u_rst_core.stage[1]", "u_slice.u_rst_det.stage[1]"]
reason = "each domain's reset is seen in the other FIFO domain and in the ring domain through a two-stage synchronizer of both edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_slice.u_fifo.halt_req", "u_slice.u_fifo.write_done"]
reason = "FIFO halt handshake, one level signal each way"

# the read side clears its copy of the write pointer only while both sides are halted
[[crossing]]
scheme = "synchroniser"
from = ["u_slice.u_fifo.write_gray"]
gated_by = ["u_slice.u_fifo.halt_req", "u_slice.u_fifo.u_sync_write_done.stage[1]"]
reason = "Gray-coded FIFO write pointer, cleared by the halt handshake"

# the write side clears its copy of the read pointer only while both sides are halted
[[crossing]]
scheme = "synchroniser"
from = ["u_slice.u_fifo.read_gray"]
gated_by = ["u_slice.u_fifo.u_sync_halt_req.stage[1]", "u_slice.u_fifo.write_run"]
reason = "Gray-coded FIFO read pointer, cleared by the halt handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_slice.u_ring.ring_req", "u_slice.u_ring.core_ack"]
reason = "four-phase request and acknowledge of the ring access"

[[crossing]]
scheme = "qualified"
from = ["u_slice.u_fifo.g_entry[*].beat"]
reason = "FIFO entries, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_slice.u_ring.hold_we", "u_slice.u_ring.hold_addr", "u_slice.u_ring.hold_wdata"]
reason = "held access registers, copied by the core only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_slice.u_ring.read_hold"]
reason = "held read data, sent by the ring side only once the synchronized acknowledge is seen"

# feed points of the assumed bumps are in the included bump file
[power]
mode = "func"
corner = "$power_corner"
workload = "test=workload"
# sustained traffic only, without the ring programming ahead of it
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# release 3.1's targets, set by the power recovery: 10% under release 3.0's 60.68 mW (SO-8), with the
# workload's cycles and steady window exactly release 3.0's, so that the saving is in energy per pixel
[[goal]]
figure = "power_mw"
max = 54.6

[[goal]]
figure = "bench_cycles"
min = 9798
max = 9798

[[goal]]
figure = "bench_steady_start_ns"
min = 15958.5
max = 15958.5

[[goal]]
figure = "bench_steady_end_ns"
min = 20150.5
max = 20150.5

# pJ a pixel at the 1 ns core period
[[goal]]
figure = "energy_per_pixel_pj"
value = "power_mw / bench_pixels_per_cycle"

# each wrong rule of STATUS.dropped must fail the derivative's bench; at one lane a beat of beamlet 16 to 31 is
# dropped, so the bench catches the beat term too

[[fault]]
name = "dropped_ignores_beat"
patch = "tests/cases/dropped/ignores_beat.patch"
fails = "bench"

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

# directed runs of four defects, three of releases 2.0 and 3.1 and one of release 3.2, and of the dropped
# top row, on this level. The bench check runs the main bench alone, so each defect restored below is
# caught by its own run of this bench in the simulator.
[[extra_bench]]
top = "bia_defects_tb"
files = ["tb/bia_frame.sv", "tb/bia_scan.sv", "tb/bia_random.sv", "tb/bia_grid.sv", "tb/bia_model.sv", "tb/bia_defects_tb.sv"]
defines = ["ONE_LANE"]
plusargs = ["+test=stale_newest", "+test=staging_reset", "+test=step_zero", "+test=top_row", "+test=dropped_scans"]

[[fault]]
name = "defect_stale_newest"
patch = "tests/cases/defects/stale_newest.patch"
command = "make bench-defects DEFECTS_LEVELS=one_lane DEFECTS_RUNS=+test=stale_newest"
says = "one_lane +test=stale_newest: FAIL"

[[fault]]
name = "defect_staging_reset"
patch = "tests/cases/defects/staging_reset.patch"
command = "make bench-defects DEFECTS_LEVELS=one_lane DEFECTS_RUNS=+test=staging_reset"
says = "one_lane +test=staging_reset: FAIL"

[[fault]]
name = "defect_step_zero"
patch = "tests/cases/defects/step_zero.patch"
command = "make bench-defects DEFECTS_LEVELS=one_lane DEFECTS_RUNS=+test=step_zero"
says = "one_lane +test=step_zero: FAIL"

[[fault]]
name = "defect_dropped_scans"
patch = "tests/cases/defects/dropped_scans.patch"
command = "make bench-defects DEFECTS_LEVELS=one_lane DEFECTS_RUNS=+test=dropped_scans"
says = "one_lane +test=dropped_scans: FAIL"

# the bank access skip changes only the macro's enables, so the bank's unit bench, which checks them
# against a model of the forward hits, must catch each wrong skip
[[fault]]
name = "bank_skip_off"
patch = "tests/cases/bank_skip/skip_off.patch"
command = "make unit-bank"
says = "read enable 1, expected 0"

[[fault]]
name = "bank_skip_other_half"
patch = "tests/cases/bank_skip/other_half.patch"
command = "make unit-bank"
says = "expected 0"

[[fault]]
name = "bank_skip_clear_follows"
patch = "tests/cases/bank_skip/clear_follows.patch"
command = "make unit-bank"
says = "write enable 0, expected 1"
