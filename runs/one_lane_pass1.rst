First full pass of the one-lane derivative
==========================================

Run 14 takes bia_slice_one_lane from the frozen RTL (commit d7fa87c, doc/spec.rst section RTL freeze of
the derivative) through every stage of the flow to GDS on eight threads, and through the whole sign-off
run and the project's own checks. It is the flow of runs/one_lane_trial.rst at commit 91bd693 with the
level's own GDS and pictures (commit a225113), on its derived outline of 149.472 x 106.656 um. The
commands were::

  make final DESIGN=bia_slice_one_lane THREADS=8
  signoff run signoff/bia_slice_one_lane.toml -j 6 --out build/signoff_one_lane_p1
  make own-checks DESIGN=bia_slice_one_lane
  make check-trims DESIGN=bia_slice_one_lane
  make ir-study DESIGN=bia_slice_one_lane IR_REFINE= IR_JOBS=1

The final DEF has SHA-256 eec63d66990f0a839ec71a4f3b66072ed5fbfe87431897dc4d2a27c6ee7cf80b. A second
build in another folder from the same commit gave the same DEF, and the own checks ran there.

Stages
------

The tree stage ran with the derivative's settings, the slew check of trims and the reread of the mean
after each raise (flow/settings.tcl), and the schedule of flow/skew_schedule_one_lane.tcl, every group at
the mean. The stage placed every group within the tolerance before routing (0 of 24 groups outside 15 ps,
mean of the other clk_core sinks 255.5 ps by its own estimate), so the eco stage needed no trim.

=========== ============ ========== ========= ======== ============= ======= ============
Stage       Setup, SS    Hold, FF   Cells     Area um2 Hold buffers  SLVT    Router
=========== ============ ========== ========= ======== ============= ======= ============
tree        +42.4        +8.1       37,789    6,626.7  600, 0.64%    16.3%   n/a
route       +29.5        -2.4       37,798    6,623.7  606, 0.64%    14.4%   0 violations
eco         +29.5        +8.8       38,114    6,641.9  922, 0.91%    14.3%   0 violations
=========== ============ ========== ========= ======== ============= ======= ============

The route stage repairs hold only to -0.001 ps on the global routes and left one shift path at -2.4 ps
at FF after detailed routing; the eco stage brought every mode and corner over its 5 ps margin (func and
shift +8.8 ps at FF, +24.3 ps at SS) and passed its own hold check. The M8 straps end at the last M7
strap of their net inside the outline (VDD at 147.076 um, VSS at 145.996 um), as the grid generator
leaves them, so the derivative needs no cut.

Sign-off
--------

``signoff run signoff/bia_slice_one_lane.toml`` ran every check on the final layout in 47 minutes beside
the bump offset study. It ended SIGNOFF FAIL with 29 checks passed and one failed: the record check,
because runs/signoff.csv had no row for the level yet. Frozen, antenna, rebuilt and levels did not apply.

=============== ====================================================================================
Check           Result
=============== ====================================================================================
slack           setup +39.5 ps (func SS), hold +8.8 ps (FF, both modes), 42 of 42
clocks          latency 227.9 ps (clk_scan, shift SS), skew 24.2 ps, port skew 11.2 ps, clock slew
                34.8 ps
power           60.68 mW at TT on the workload (macros 50.45 mW, leakage 1.25 mW)
ir              1.06% (7.4 mV) at bump offset 0 x 0 um
bench           18 of 18, 0.977 pixels a cycle (goal at least 0.8)
coverage        99.4% of lines, 98.5% of branches
mutants         96.7% of all, 70.0% of control (survivors 3, 92, 99, 102, 105, 106, 109)
faults          10 of 10 wrong rules of STATUS.dropped fail the bench
gatesim, equiv  24 of 24, and 6 of 6 (scan_en and scan_mode at 0)
drc, lvs        0 violations on 36 of 165 windows, and 7 of 7
routing         213,423 um of signal wire, 0 router violations
size            34,459 synthesized cells, 10,149 registers, 38,114 placed
record          ERROR, no row for bia_slice_one_lane in runs/signoff.csv
=============== ====================================================================================

The record check is the only miss, and it stands in signoff/pending. It is answered by a run with
``--record`` once the bump file takes the worst offset of the study below.

Own checks
----------

``make own-checks DESIGN=bia_slice_one_lane`` passed every check: clocks, check-shares, check-floorplan,
scan-shift, flat-timing and xcheck. The hand-off views are not part of this pass. ``make check-trims``,
which is not among the own checks, fails on the derivative, as the table says.

=================== ===============================================================================
Check               Result
=================== ===============================================================================
clocks              every sink within 350 ps (worst 260.8 ps, clk_scan, shift SS); clk_core mean
                    235.8 ps at SS against the plan of 280; unscheduled skew at most 27.7 ps; every
                    group within 9.3 ps of its plan (bank_loop, SS) at SS, TT and FF in both modes
check-shares        outline 149.472 x 106.656 um, ratio 1.401; 922 hold buffers, 0.91% of the
                    standard-cell area (target under 8%, aim under 2%); SLVT 14.3% of the cells
check-floorplan     134 checks passed, none failed
scan-shift          16 chains, 10,143 flip-flops, each chain's pattern after its length
flat-timing         every mode and corner with the clock gates opened: setup +29.7 ps (func SS),
                    hold +8.8 ps (FF)
xcheck              no control output unknown after reset (and ``make xcheck-selftest`` fails on an
                    fs_valid without reset, as it must)
check-trims         FAIL: the check finds no trim on the layout and refuses to pass with nothing to
                    judge. The tree stage left every group within tolerance, so no trim was put in
=================== ===============================================================================

Survivors of the mutant draw
----------------------------

The draw left seven survivors. runs/one_lane_bench.rst gives each its run or its argument.

Not run
-------

- Hand-off views of the derivative (Liberty, abstract, SDC per mode); they come with its release.
- Sign-off's DRC beyond its 36 sampled windows; the router's own check covered the whole block.
- Other seeds of the mutant draw.
