Trial of the 1.2 GHz grade
==========================

This trial takes the committed sources of commit 0c4e7de, whose constraints and design.json give clk_core
an 833 ps period, through synthesis, placement, the spare cells and the trial clock tree, with no RTL
change beyond STATUS.dropped and no change to the flow. It measures where the block stands at 833 ps
before any retiming: the placed timing at SS with the bank groups of flow/skew_schedule.tcl offset as clock
latencies, the worst path of each unit, the cells by kind, and the hold that a late wclk group would cost
at the tile banks' write ports. Every stage ran to its end. The whole flow took about two minutes on eight
threads (placement 12 s, trial tree 26 s).

The commands were::

  make synth place spares cts-trial THREADS=8
  make -f Makefile -f flow/grade.mk placed-sweep placed-timing placed-timing-selftest placed-trial THREADS=8
  make -f Makefile -f flow/grade.mk trial-timing stage-cells THREADS=8

The stage logs are in build/bia_slice/logs and build/bia_slice/synth, and the reports of flow/grade.mk in
build/bia_slice/reports/grade.

Synthesis and placement
-----------------------

Synthesis met the 833 ps clock by its own estimate of the layout, with 3 ps to spare:

::

  Note: [FLOW-040] 50957 cells, 13498 of them registers, area 11552.6; the clock of 833 ps is met with 3 ps
  to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

Its results.rpt gives a worst slack of -806.9 ps. That figure is taken with ideal clocks and wires by
fan-out before any buffering, on the banks' select registers behind mask_low and mask_high, whose nets
synthesis leaves to layout (FLOW-045). After placement those endpoints keep 237 ps or more.

===================================== ======================= =======================
Figure                                Placed (spares.odb)     Trial tree (cts_trial.odb)
===================================== ======================= =======================
Setup WNS, func SS                    +13.6 ps (ideal clocks) -8.7 ps (propagated)
Setup TNS, func SS                    0                       -70.3 ps
Endpoints under 0 ps, under +20 ps    0, 21                   24, 288
Hold WNS                              +24.3 ps (func SS)      -35.4 ps (shift SS)
Cells                                 54,364                  55,357
Cell area                             9,277.4 um2             9,476.3 um2
Core utilization, macros included     62.6%                   63.6%
SLVT share of cells                   19.2%                   21.1%
===================================== ======================= =======================

The trial tree is built without repair, so its hold figures are those before any hold buffer and the scan
chains are still in placement order. The other scenes of the tree give a hold WNS of -17.5 ps (func SS),
-14.7 ps (func FF) and -22.8 ps (shift FF). The SLVT share is nearly twice that of release 1.1 (10.8%),
because synthesis chose faster cells for the shorter period.

Merge loop and bank offsets
---------------------------

scripts/placed_timing.tcl times the placed database at SS with ideal clocks and sets each bank group's
offset as a clock latency on its pins (8 rclk pins, 8 wclk pins and the 256 CLK pins of the forward
registers). An early group has a negative latency. The loop runs from the macros' read data into the
write port (wen, waddr, wdata, wmask) and into the forward registers. The forward path starts at the
forward registers and ends at the same pins. Slacks in ps:

=============================== ========== ================= ======= ============ =====
Offsets                         Loop, to   Loop, to forward  Forward Read address Block
                                write port register                               WNS
=============================== ========== ================= ======= ============ =====
rclk at the mean                +52.9      +40.3             +150.8  +517.1       +13.6
rclk 60 early                   +112.9     +100.3            +150.8  +457.1       +13.6
rclk 80 early                   +132.9     +120.3            +150.8  +437.1       +13.6
rclk 100 early                  +152.9     +140.3            +150.8  +417.1       +13.6
rclk 120 early                  +172.9     +160.3            +150.8  +397.1       +13.6
rclk 80 early, wclk 20 late     +152.9     +120.3            +150.8  +437.1       +13.6
=============================== ========== ================= ======= ============ =====

At 833 ps the loop meets with every group at the mean. It keeps +40.3 ps, into
``g_bank[3].u_bank.forward_data[8]``, behind the macro's 239.8 ps read (the view's 10% derate included),
the forward mux and twelve more cells of the adds. Every early offset moves the loop further from +10 ps, so
the offset nearest +10 ps is none, and the unit tables below are taken at the mean. An early rclk costs
the read address exactly its offset, and the read address keeps 397 ps at 120 ps early. A late wclk
helps only the write port, because the worst loop end is the forward register, which stays at the
mean. The block's WNS does not move with the offsets, since it lies in the drain's normalizers.

The timer times clock-gate enables differently once a pin carries a latency, so this was checked: a zero
latency on the group pins leaves all 28,696 endpoints at the slack they have without one.

On the trial tree the same loop reads as follows at SS. The timer takes a pin with a latency as ideal,
also behind a tree, so the latency rows set each group pin's propagated late and early arrival plus the
offset as its latency. Those paths lose the reconvergence credit that the tree gives them (22 to 38 ps).
Without latencies an offset of the read group would add to the propagated figures one for one, since only
the launch moves, which gives +107.0 ps into the forward register at 80 ps early.

=============================== ========== ================= ======= ============
Trial tree, func SS             Loop, to   Loop, to forward  Forward Read address
                                write port register
=============================== ========== ================= ======= ============
propagated, groups at the mean  +44.7      +27.0             +144.2  +491.4
latencies, at the mean          +15.3      +2.0              +106.5  +469.5
latencies, rclk 60 early        +75.3      +62.0             +106.5  +409.5
latencies, rclk 80 early        +95.3      +82.0             +106.5  +389.5
latencies, rclk 100 early       +115.3     +102.0            +106.5  +369.5
latencies, rclk 120 early       +135.3     +122.0            +106.5  +349.5
latencies, rclk 80, wclk 20     +115.3     +82.0             +106.5  +389.5
=============================== ========== ================= ======= ============

At FF on the trial tree the loop's hold from the read data is +170.4 ps propagated and +151.8 ps with the
latencies at the mean, and it falls one for one with an early rclk, to +31.8 ps at 120 ps early. The read
address hold is -4.9 ps propagated at FF before repair and improves with an early rclk.

Worst path by unit
------------------

A unit is the top-level instance that holds the endpoint, with the drain's normalizers apart from the rest of
the drain. Each endpoint counts once with its worst setup path at SS (28,696 endpoints, SI pins included).
Placed with the groups at the mean, ideal clocks, and on the trial tree, propagated:

=============================== ===== ====== ======= ======= ====== ======= =======
Unit                            Ends  Placed Under 0 Under   Trial  Under 0 Under
                                      worst          +20     worst          +20
=============================== ===== ====== ======= ======= ====== ======= =======
u_drain.g_norm[7].u_normalizer  286   +13.6  0       3       +0.1   0       15
u_drain (row buffer and rest)   2,470 +14.6  0       12      -5.2   13      59
g_lane[1].u_lane                4,925 +15.5  0       1       -7.0   2       20
g_lane[0].u_lane                4,959 +16.8  0       1       -0.2   1       21
u_drain.g_norm[0].u_normalizer  286   +18.3  0       1       +3.8   0       21
u_drain.g_norm[5].u_normalizer  285   +18.8  0       1       +2.7   0       24
u_drain.g_norm[3].u_normalizer  286   +19.5  0       1       -2.6   2       28
u_drain.g_norm[1].u_normalizer  286   +19.6  0       1       -8.7   4       24
u_drain.g_norm[2].u_normalizer  286   +21.8  0       0       +6.5   0       33
u_drain.g_norm[6].u_normalizer  286   +23.2  0       0       -6.1   2       23
u_drain.g_norm[4].u_normalizer  285   +23.8  0       0       +6.0   0       20
g_bank[3].u_bank                445   +40.3  0       0       +27.0  0       0
u_cfg                           4,906 +44.6  0       0       +25.0  0       0
g_bank[2].u_bank                445   +45.7  0       0       +38.9  0       0
g_bank[6].u_bank                445   +52.3  0       0       +50.0  0       0
g_bank[7].u_bank                444   +53.6  0       0       +49.1  0       0
g_bank[0].u_bank                445   +60.2  0       0       +49.1  0       0
g_bank[4].u_bank                443   +64.0  0       0       +59.4  0       0
g_bank[1].u_bank                445   +65.1  0       0       +54.0  0       0
g_bank[5].u_bank                444   +65.7  0       0       +61.4  0       0
u_unpacker                      1,273 +91.0  0       0       +97.5  0       0
u_fifo                          2,562 +191.5 0       0       +184.8 0       0
ports (outputs)                 173   +209.0 0       0       +171.9 0       0
u_xbar                          1,098 +229.0 0       0       +217.7 0       0
g_lane[1].u_table               79    +255.0 0       0       +234.2 0       0
g_lane[0].u_table               79    +378.8 0       0       +353.5 0       0
u_ring                          321   +421.0 0       0       +404.2 0       0
reset synchronizers (three)     9     +671.9 0       0       +656.4 0       0
=============================== ===== ====== ======= ======= ====== ======= =======

The worst placed path of each limiting unit:

================================ =================================================================================
Unit                             Start, end
================================ =================================================================================
u_drain.g_norm[7].u_normalizer   ``g_half[0].g_step[2].step_divisor[4]`` to ``g_half[0].g_step[5].step_remainder[4]``
u_drain                          ``g_norm[7].u_normalizer.g_half[1].g_step[5].step_divisor[0]`` to
                                 ``g_buffer[1].g_slot[15].stored[8]``
g_lane[1].u_lane                 ``read_pointer[0]`` to ``head_contribution[2][15]``
g_lane[0].u_lane                 ``buffer_count[0]`` to ``head_contribution[2][15]``
g_bank[3].u_bank                 the macro's ``rdata_out[0]`` to ``forward_data[8]``
u_cfg                            ``pixel_count[1]`` to ``pixel_count[28]``
u_unpacker                       ``u_fifo.read_bin[1]`` to ``u_unpacker.tag``
================================ =================================================================================

The order is that of the release's speed-grade notes (runs/worst_paths.rst, A faster speed grade): the
normalizers' divide steps and the drain's row buffer behind them, then the lanes' ``head_contribution``.
The banks follow about 25 ps behind the lanes at placement, and on the tree they stand just above the
configuration registers (+27.0 against +25.0 ps). On the tree the normalizers, the drain and the lanes lose
14 to 29 ps against their placed figures, and 24 endpoints fail (TNS -70.3 ps): 8 in the normalizers, 13
in the rest of the drain and 3 in the lanes.

Cells by kind
-------------

scripts/layout_cells.py sorts a layout netlist by the kinds of scripts/cell_kinds.py and splits out the
cells that layout added to the synthesized netlist:

================================ ================ ==================
Kind                             Placed (spares)  Trial tree
================================ ================ ==================
Synthesized logic                37,052           37,052
Repair buffers and inverters     1,628            1,628
Scan-enable tree                 602              602
Registers                        13,498           13,498
Clock gates                      257              257
Clock multiplexers               6                6
Clock buffers                    0                993
Hold buffers                     0                0
Port buffers                     359              359
Ties                             34               34
Spares (with their ties)         928              928
Placed cells                     54,364           55,357
================================ ================ ==================

Layout removed 132 synthesized cells. The spares stage made 16 groups (928 cells, 124.6 um2, 1.36% of the
standard-cell area), one more than the release's 15, because the drain's region grew to 6,800 um2 and
takes five groups. Release 1.1 placed 54,282 cells in the end with 1,408 hold buffers, and this trial
already has 55,357 after the trial tree, before any repair after the tree and any hold buffer.

Trial tree
----------

The insertion of clk_core (func) and clk_scan (shift) from the trial tree's clock report
(build/bia_slice/reports/cts_trial_clocks.txt), the latest rising edge with the derates:

====== ============================ ============================
Corner clk_core min, mean, max      clk_scan min, mean, max
====== ============================ ============================
SS     248.2, 256.9, 266.1 (17.9)   260.4, 269.9, 282.7 (22.3)
TT     190.4, 198.3, 207.2 (16.8)   199.5, 207.6, 216.3 (16.8)
FF     160.4, 167.5, 176.6 (16.2)   165.4, 174.7, 184.0 (18.6)
====== ============================ ============================

The spread is given in parentheses. The means of clk_core fall within 0.5 ps of the schedule's planned
means (257, 198 and 167 ps). Every line of the report passes but one, which the trial tree's report
records and does not hold:

::

  FAIL bank_loop: 256 sinks, 262.5 to 273.5, plan 257.0, worst deviation 16.5, tolerance 15 (7.4 from the tree's mean)

Write-port hold with a late wclk
--------------------------------

On the trial tree with propagated clocks, every one of the 1,088 write-port pins of the eight banks (136
a bank) has a hold check against the macro's 50 ps hold time. A wclk late by an offset takes that offset
off each pin's slack. scripts/write_hold.py counts the pins that would then fall below 0 ps and the hold
cells that would close them. It takes one HB1xp67 in LVT, 17.1 ps at FF (20 ps slew, 1.44 fF), for each
step of a pin's shortfall, rounded up for each pin, and for each driving net as a lower bound. Mode shift
gives the same figures as mode func.

====== ====================== ============== ==== ============ ============ ===========
wclk   Pins under 0 at FF     Shortfall (ps) Nets Cells by pin Cells by net Area by pin
late   (TT, SS)
====== ====================== ============== ==== ============ ============ ===========
0 ps   41 (0, 0)              181            41   41           41           2.4 um2
20 ps  207 (27, 0)            1,942          108  263          164          15.3 um2
40 ps  636 (82, 0)            9,948          290  952          480          55.5 um2
60 ps  902 (333, 29)          25,585         352  1,982        882          115.6 um2
====== ====================== ============== ==== ============ ============ ===========

The worst pin at the mean is ``g_bank[1].u_bank.u_ram.u_macro/waddr_in[6]`` at -9.7 ps. The short paths come
from the banks' merge registers, and the wmask pins from ``mask_low`` and ``mask_high``, whose nets fan out
to many pins, which makes the count by net far lower. The 41 pins short at the mean are real misses that
the flow's repair closes in any case. The kit's hold cells, as their Liberty gives them at 20 ps slew and
1.44 fF, in ps:

============ ============ ============ ============
Cell         RVT, FF / SS LVT, FF / SS SLVT, FF / SS
============ ============ ============ ============
HB1xp67      20.8 / 39.5  17.1 / 30.8  14.8 / 25.5
HB2xp67      29.7 / 57.6  24.8 / 44.1  21.5 / 36.2
HB3xp67      38.8 / 77.8  32.2 / 58.6  28.1 / 47.6
HB4xp67      48.7 / 99.9  40.2 / 74.6  35.1 / 60.3
============ ============ ============ ============

These cells come on top of those of the rest of the block, which release 1.1 had at 1,408 (0.97% of cell
area, 316 of them at the banks' macro inputs). A 20 ps late wclk adds 164 to 263 cells (0.16% of the
trial tree's cell area), 40 ps adds 480 to 952 (0.59%) and 60 ps adds 882 to 1,982 (1.22%). Added to
release 1.1's count, 20 ps stays within the release 1.1 target of at most 2,000 and under 2% (1,572 to
1,671, about 1.1%). 40 ps gives 1,888 by net and 2,360 by pin, at about 1.6%. 60 ps exceeds both limits
(2,290 to 3,390, about 2.2%). The flow limit of under 8% holds in every case.

Every wdata pin lies on the loop's own setup path, where an HB1xp67 in LVT costs about 31 ps at SS, so a
hold cell belongs on the merge register's input of the last gate and not at the pin. At 40 ps late, 19 of
the short pins have under 60 ps of setup at SS with wclk at the mean.

Not run or not checked
----------------------

- No tree stage with repair was run, so the block's hold-buffer count at 833 ps is not known. The write-port
  counts are to 0 ps, where the flow's repair keeps 5 ps.
- The trial tree's wires are placement estimates, and the scan chains are in placement order.
- The latencies on a tree replace the propagated arrivals. The one-for-one sums on the propagated tree are
  worked from the propagated slacks, not timed.
- The macro views are typical only and are used at every corner, with the constraints' 10% derate.
- No sign-off check was run on this layout.
