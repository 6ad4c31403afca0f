First flow of the one-lane derivative
=====================================

bia_slice_one_lane holds bia_slice with LANES = 1 (rtl/bia_slice_one_lane.sv) and runs clk_core at
1.0 ns. This run takes it through synthesis, the floorplan, the scan swap, the grade's grid, scan
stitching, placement, the spare cells and the trial clock tree, and then through the tree stage, routing
and the eco stage, on the RTL with the configuration sized to its 16 beamlets (runs/one_lane_rtl.rst). The flow is the slice's own, chosen with ``DESIGN``, and the
derivative's settings are the per-design part of flow/settings.tcl. Every stage ran on four threads.

The commands were::

  make synth place spares DESIGN=bia_slice_one_lane THREADS=4
  make placed-timing placed-sweep congestion check-floorplan check-place DESIGN=bia_slice_one_lane THREADS=4
  make cts-trial DESIGN=bia_slice_one_lane THREADS=4
  make clock-eco clocks DESIGN=bia_slice_one_lane THREADS=4
  signoff run signoff/bia_slice_one_lane.toml --early build/bia_slice_one_lane/spares.def \
    --out build/signoff_early_one_lane

Synthesis
---------

Cells count every instance, the nine macros included. Standard-cell area is the synthesized area less
the macros' 2,889.5 um2 of Liberty area.

==================== ============ =============================== ==================================
Figure               Estimate     Before the configuration's      With the configuration sized to
                                  sizing (RTL of release 2.0)     16 beamlets
==================== ============ =============================== ==================================
Cells                about 40,000 36,767                          34,468
Registers                         11,189                          10,149
Standard-cell area   6,100 um2    5,973 um2                       5,491 um2
==================== ============ =============================== ==================================

The netlist has 14% fewer cells and 10% less area than the estimate, which took the lane's and the
beamlet registers' share of release 2.0's cells. The placed cells are 39,118 with the spare cells and
2,555 tap cells, well under the 80,000 of the limits.

Outline and floorplan
---------------------

The outline is derived at the floorplan from the synthesized area, 5,491.3 um2 of cells and 2,949.4 um2
of macros by their LEF, at 53% of the die and a 1.4:1 ratio. It is 149.472 x 106.656 um (ratio 1.401,
52.9% of the die), and the core, 2.16 um inside, is 145.152 x 102.330 um. Before the sizing the same
rule gave 153.360 x 109.632 um. The outline is not frozen, so it follows the netlist until the RTL
freeze.

================================ ================================ =====================================
Macro                            Place (x, y in um)               Rule
================================ ================================ =====================================
Table (lane 0)                   20.016, 62.448, MY               flush north, pins facing the lane
Banks 0 and 1, 2 and 3           61.776 and 94.192, 106.512 and   flush north, pin-to-pin pairs across
                                 138.928; y 70.848                24.056 um, the gap between pairs
                                                                  blocked
Banks 4 and 5, 6 and 7           as banks 0 to 3, y 2.160         flush south
================================ ================================ =====================================

The bank rows take 71.2 um of the core's 102.3 um, which leaves a middle band of 35.1 um between them
(31.1 um outside the halos). The detector pins lie on the west edge within that band, the frame-store pins
on the east edge, the ring pins on the north edge west of the table, and the clock, reset and scan pins on
the south edge between the table's east edge and bank 4. Every floorplan and scan target of
``make check-floorplan`` passed (134 checks), and so did ``make check-place`` in both modes.

The grade's dense M7 starts 6.772 um west of banks 0 and 4, as it does on release 2.0's outline at
79.196 um, so the grid stage now finds that start from the placed banks (55.004 um here). The grid stage
left no via array out. The grade's M8 ends (170.752 and 168.592 um) lie beyond this die, so no M8 strap
is cut and the mesh covers the whole core.

Placement and congestion
------------------------

Placed timing is at SS with the scan flip-flops, clock gates, 5% OCV and the clock uncertainties, on ideal
clocks with the schedule's offsets as latencies (all 0, see below).

===================================== ==========================
Figure (spares.odb, func SS)          Value
===================================== ==========================
Setup WNS, TNS                        +91.7 ps, 0
Hold WNS                              +23.8 ps
Merge loop, rclk on time              +104.4 ps (write port +120.3 ps)
Read address                          +696.9 ps
Core utilization, macros included     63.3%
===================================== ==========================

The worst path is inside the lane (stage 4 to stage 5 of its products). The sweep of ``make
placed-sweep`` moves only the loop and the read address: rclk 25 ps early gives the loop +129.4 ps, and
40 ps early +144.4 ps.

``make congestion`` routes the placed design globally with the flow's layer adjustments. The first routes
overflowed 2,182 tracks on 1,103 gcell edges, and the router's own iterations removed all of it::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M2              190690         33869           17.76%             0 /  0 /  0
  M3              369219        118744           32.16%             0 /  0 /  0
  M4              301962         87251           28.89%             0 /  0 /  0
  M5              371605         56198           15.12%             0 /  0 /  0
  M6              265318         31307           11.80%             0 /  0 /  0
  M7              165005          9461            5.73%             0 /  0 /  0
  Total          1663799        336830           20.24%             0 /  0 /  0

The fullest gcell (93% of what detailed routing can fill) lies in the pin channel of banks 4 and 5, not
in the middle band, and the placement picture shows the middle band filled evenly, with no crowding at the
crossbar or the drain. On bia_slice's placement the same run starts from 14,271 tracks of overflow on
2,915 edges and also ends at 0, with 36.2% of M3 in use, and that placement routes without a violation.
The floorplan was therefore left as it is.

Skew schedule and trial tree
----------------------------

The schedule (flow/skew_schedule_one_lane.tcl) plans every group at the mean of clk_core, because the
merge loop's forward end keeps far more than the trial tree's bar of +41 ps with rclk on time
(specification, section One-lane derivative). Its planned means are those of the derivative's own trial
tree. Four trial trees led to it:

====== =========================== ============ ============= ============= ==========================
Tree   Netlist, read group         Setup WNS    Forward end   clk_core skew Read group at func SS
====== =========================== ============ ============= ============= ==========================
A      before the sizing, -40 ps   +39.6 ps     +150.3 ps     51.3 ps       22.4 ps from plan, FAIL
B      before the sizing, -25 ps   +63.5 ps     +146.6 ps     27.8 ps       10.6 ps from plan
C      sized, at the mean          +75.4 ps     +105.6 ps     32.8 ps       16 to 22 ps early at four
                                                                               banks after trims, FAIL
D      sized, at the mean, read    +76.3 ps     +95.7 ps      24.8 ps       8.6 ps from plan
       gates left behind their
       leaf buffers
====== =========================== ============ ============= ============= ==========================

In tree C the flow still moved every bank's read gate ahead of its leaf buffer, as it does for
release 2.0's early read group, so rclk landed one tree level early and trim buffers could not bring four
banks back within 15 ps. The tree scripts now move the read gates only when the schedule plans the read
group early, and tree D needed no gate raised and no trim, with the slew check of trims and the reread of
the mean on. Every sink of every clock lands within 350 ps and every group within 15 ps of its plan, and
each group lands 0 to 9 ps after the mean. The clock figures, which the trial tree's report gives without
holding them, are:

========== ====== ============================ ============ ==================================
Mode       Corner clk_core or clk_scan (ps)    Skew (ps)    Worst group deviation (ps)
========== ====== ============================ ============ ==================================
func       SS     229.4 to 254.1, mean 242.8   24.8         8.7 (bank_write)
func       TT     174.8 to 196.8, mean 186.5   22.0         7.9 (bank_loop)
func       FF     145.5 to 167.5, mean 156.7   22.0         8.4 (bank_loop)
shift      SS     242.2 to 267.0, mean 256.0   24.8         8.6 (bank_write)
shift      TT     184.1 to 206.5, mean 196.0   22.4         8.6 (bank_loop)
shift      FF     151.6 to 175.3, mean 164.1   23.7         9.2 (bank_loop)
========== ====== ============================ ============ ==================================

clk_det reaches its 1,256 sinks at 173.8 to 179.3 ps and clk_ring its 77 at 139.2 to 141.9 ps (func SS).
The trial tree's hold is before any repair: -14.7 ps at func SS and -39.2 ps at shift SS.

Tree stage, routing and eco
---------------------------

The later stages ran on the same schedule to see that they run, not to close the derivative (``make
clock-eco DESIGN=bia_slice_one_lane THREADS=4``, 96 s, 121 s and 40 s).

==================================== ================ ================ ================
Figure                               Tree stage       Routing          Eco
==================================== ================ ================ ================
Setup WNS, func SS                   +42.4 ps         +29.5 ps         +29.5 ps
Hold WNS, worst scene                +8.1 ps          -2.4 ps          +8.8 ps
                                     (shift FF)       (shift FF)       (FF, both modes)
Router violations                    n/a              0                0
Hold buffers                         600, 0.64%       606, 0.64%       922, 0.91%
SLVT share of cells                  16.3%            14.4%            14.3%
Cells, cell area                     37,789,          37,798,          38,114,
                                     6,626.7 um2      6,623.7 um2      6,641.9 um2
==================================== ================ ================ ================

Every group stayed within 10 ps of its plan after the tree by the stage's own estimate, and the eco
stage's hold passed its 5 ps margin in every scene. ``make clocks`` on the eco stage's database passed in
every mode and corner: insertion at most 260.8 ps (clk_scan, shift SS), skew among unscheduled sinks at
most 27.7 ps (shift SS) and every group within 10.0 ps of its plan (bank_loop, shift SS).

Early sign-off
--------------

``signoff validate`` passed on signoff/bia_slice_one_lane.toml. The early run on the placed DEF with the
spare cells ended SIGNOFF PARTIAL with its five checks passed, in 9 min on one job::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 8 s
  PASS  exceptions   3 of 3 items passed, 541 s
  PASS  constrained  19 of 19 items passed, 542 s
  PASS  sdc          23 of 23 items passed, 542 s
  figures: timed_endpoints=43724 exceptions=14 excepted_endpoints=854 max_delays_ns=1

The longest set_max_delay is 1 ns, so the modes took the derivative's period. The placed netlist is
proved equal to the RTL with scan_en held at 0 (``make equivalence``, 50 s on one thread).

Changes
-------

- The constraints take clk_core's period from ``CORE_PERIOD``, which the Makefile reads from the design
  file and the derivative's sign-off modes set to 1000. Without it they keep release 2.0's 833 ps.
- Floorplan, grid, spare cells, tree scripts and the floorplan check find the macros, banks and gates
  under either top, and place one table for one lane.
- The dense M7's start follows banks 0 and 4, and the read gates move ahead of their leaf buffers only
  for an early read group.
- ``make congestion`` reports the global routes of the placed design.

bia_slice was rebuilt with these scripts in a scratch build folder, on four threads, from the same
synthesized netlist (50,992 cells). Its floorplan, scan, grid, stitch, placement and spare-cell DEFs, its
scan chains, its trial tree with its clock report and its tree stage with its hold buffers are
byte-identical with those that the scripts before these changes build. Its routed and final layouts were
not rebuilt here.

Not done
--------

- No whole sign-off run was made, and the routed layout was not closed or checked beyond the stages' own
  reports.
- Of sign-off's function checks, only design and bench ran on the derivative's configuration (both
  passed, 18 of 18 bench items, bench_pixels_per_cycle 0.977). Coverage, mutants and gate simulation did
  not run.
- The M8 straps are not cut at the last M7 strap inside the outline, as the specification asks; here they
  are not cut at all.
- The bumps file puts the bump grid at offset 0 0 on the placed DEF. The bump offset study and the IR
  check on the derivative's outline have not run.
