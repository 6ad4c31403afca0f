Trial of the 1.2 GHz grade
==========================

This trial takes the committed sources of commit ac5cd07 through placement, the spare cells, the trial clock
tree and the tree stage with repair, at the 833 ps period of the grade. The floorplan of that commit gives
the die release 1.2's outline (173.664 x 124.032 um) from flow/outline.tcl and puts every one of the 363
signal pins where release 1.2 has it, from flow/pins.tcl. The RTL is release 1.2's, with no retiming. The
trial measures the placed timing at SS with the bank groups of flow/skew_schedule.tcl offset as clock
latencies, the exit rule's bars on the trial tree, the worst path of each unit, the paths that the retiming
changes, the cells by kind, the hold buffers of the tree stage and the hold that a late wclk group would
cost at the tile banks' write ports. Every stage ran to its end (placement 14 s, trial tree 25 s, tree
stage 58 s, on eight threads).

The commands were::

  make place spares cts-trial THREADS=8
  make placed-sweep placed-timing placed-timing-selftest placed-trial trial-timing stage-cells THREADS=8
  make placed-trial-selftest THREADS=8
  make build/bia_slice/reports/cts_trial_clocks.txt THREADS=8
  make cts THREADS=8
  make build/bia_slice/reports/cts_clocks.txt THREADS=8
  make grade-paths THREADS=8

The stage logs are in build/bia_slice/logs and the reports of flow/grade.mk in build/bia_slice/reports/grade.
Synthesis was not rerun. The netlist in build/bia_slice/synth gives the same figures as the first trial's
(50,957 cells, 13,498 of them registers, area 11,552.6).

First trial
-----------

The first trial took the sources of commit 0c4e7de through the same stages but the tree stage, and let the
floorplan size the die from the 833 ps netlist (175.392 x 125.184 um) and place the pins itself. It gave a
placed WNS at SS of +13.6 ps and, on the trial tree, -8.7 ps with 24 endpoints failing (TNS -70.3 ps) and a
hold WNS of -35.4 ps, with 55,357 cells. The merge loop kept +40.3 ps placed and +27.0 ps on the trial tree.
The grade is a drop-in for the chip and must keep release 1.2's outline and pins, so the trial was
repeated on them. The figures below are all of the repeated trial.

Placement and trial tree
------------------------

===================================== ======================= =======================
Figure                                Placed (spares.odb)     Trial tree (cts_trial.odb)
===================================== ======================= =======================
Setup WNS, func SS                    +10.0 ps (ideal clocks) -14.7 ps (propagated)
Setup TNS, func SS                    0                       -320.2 ps
Endpoints under 0 ps, under +20 ps    0, 80                   44, 135
Hold WNS                              +23.4 ps (func SS)      -45.6 ps (shift SS)
Cells                                 54,399                  55,285
Cell area                             9,299.9 um2             9,478.9 um2
Core utilization, macros included     63.9%                   64.8%
SLVT share of cells                   14.0%                   15.8%
===================================== ======================= =======================

On the released outline the placed WNS is 3.6 ps lower than in the first trial, and the trial tree takes
a further 24.7 ps from it (22.3 ps in the first trial). The trial tree is built without repair, so its hold
figures are those before any hold buffer, with the scan chains in placement order. Its other scenes give a
hold WNS of -20.7 ps (func SS), -18.1 ps (func FF) and -34.2 ps (shift FF). The SLVT shares are lower than
the first trial's (19.2% and 21.1%), and the cause was not looked into.

Exit rule
---------

``make placed-timing`` applies the schedule's offsets at SS (bank_read 40 ps early) and holds the placed
WNS to 0 ps. It passes at exactly the +10 ps that the rule aims at:

::

  PASS schedule read -40 write 0 loop 0: loop 132.3 (write port 144.1, forward register 132.3) forward 198.3
  read address 485.7, WNS 10.0 TNS 0.0, hold WNS 23.4

``make placed-trial`` now holds the rule's second bar on the trial tree. It fails when the trial tree's WNS
at SS is under PLACED_TRIAL_MIN_SLACK (+15 ps), or when the merge loop's end at the forward register, with
the schedule's bank_read offset added one for one to the propagated slack, is under PLACED_LOOP_MIN_SLACK
(+41 ps). The loop bar is the 26 ps that release 1.0's loop lost from the trial tree to sign-off plus the
schedule's 15 ps tolerance. With PLACED_CHECK=0 it reports the bars and passes. Before the retiming it
fails on the WNS bar:

::

  FAIL trial tree WNS at SS: -14.7 ps, bar +15 ps
  PASS merge loop into the forward register: +81.6 ps propagated, +121.6 ps with bank_read at -40 ps, bar +41 ps
  make: *** [flow/grade.mk:47: placed-trial] Error 1

With ``PLACED_TRIAL_MIN_SLACK=-100 PLACED_LOOP_MIN_SLACK=0`` both lines pass and make ends with 0.
``make placed-trial-selftest`` requires both lines to fail at bars of +500 ps and both to pass at -500 ps.
A report without the propagated line, or no report, fails the check (``FAIL trial bars: 0 propagated
results``, ``FAIL trial bars: no report``).

Merge loop and bank offsets
---------------------------

scripts/placed_timing.tcl times the placed database at SS with ideal clocks and sets each bank group's
offset as a clock latency on its pins (8 rclk pins, 8 wclk pins and the 256 CLK pins of the forward
registers). An early group has a negative latency. Slacks in ps:

=============================== ========== ================= ======= ============ =====
Offsets                         Loop, to   Loop, to forward  Forward Read address Block
                                write port register                               WNS
=============================== ========== ================= ======= ============ =====
rclk at the mean                +104.1     +92.3             +198.3  +525.7       +10.0
rclk 40 early (the schedule)    +144.1     +132.3            +198.3  +485.7       +10.0
rclk 60 early                   +164.1     +152.3            +198.3  +465.7       +10.0
rclk 80 early                   +184.1     +172.3            +198.3  +445.7       +10.0
rclk 100 early                  +204.1     +192.3            +198.3  +425.7       +10.0
rclk 120 early                  +224.1     +212.3            +198.3  +405.7       +10.0
rclk 80 early, wclk 20 late     +204.1     +172.3            +198.3  +445.7       +10.0
=============================== ========== ================= ======= ============ =====

The loop keeps +92.3 ps at the mean, into ``g_bank[0].u_bank.forward_data[1]``, behind the macro's 239.8 ps
read, which is 52 ps more than in the first trial. The forward register stays the loop's worst end. An early
rclk gives both ends its offset and costs the read address the same, and a late wclk helps only the write
port. The block's WNS does not move with the offsets, since it lies in the drain.

On the trial tree at SS, the latency rows set each group pin's propagated late and early arrival plus the
offset as its latency, because the timer takes a pin with a latency as ideal. Those paths lose the tree's
reconvergence credit (21.8 ps at the forward register).

=============================== ========== ================= ======= ============
Trial tree, func SS             Loop, to   Loop, to forward  Forward Read address
                                write port register
=============================== ========== ================= ======= ============
propagated, groups at the mean  +86.8      +81.6             +176.5  +503.4
latencies, at the mean          +65.0      +59.8             +156.2  +486.0
latencies, rclk 60 early        +125.0     +119.8            +156.2  +426.0
latencies, rclk 80 early        +145.0     +139.8            +156.2  +406.0
latencies, rclk 100 early       +165.0     +159.8            +156.2  +386.0
latencies, rclk 120 early       +185.0     +179.8            +156.2  +366.0
latencies, rclk 80, wclk 20     +165.0     +139.8            +156.2  +406.0
=============================== ========== ================= ======= ============

At FF on the trial tree the loop's hold from the read data is +172.0 ps propagated and +151.0 ps with the
latencies at the mean, and it falls one for one with an early rclk, to +31.0 ps at 120 ps early. The read
address hold at FF is -7.9 ps propagated before repair and improves with an early rclk.

Worst path by unit
------------------

A unit is the top-level instance that holds the endpoint, with the drain's normalizers apart from the rest of
the drain. Each endpoint counts once with its worst setup path at SS (28,696 endpoints, SI pins included).
Placed with the groups at the mean, ideal clocks, and on the trial tree, propagated:

=============================== ===== ====== ======= ======= ====== ======= =======
Unit                            Ends  Placed Under 0 Under   Trial  Under 0 Under
                                      worst          +20     worst          +20
=============================== ===== ====== ======= ======= ====== ======= =======
u_drain (row buffer and rest)   2,468 +10.0  0       64      -14.7  37      64
u_drain.g_norm[3].u_normalizer  286   +11.7  0       3       -3.7   1       18
g_lane[1].u_lane                4,925 +12.1  0       8       -4.6   4       12
g_lane[0].u_lane                4,959 +13.2  0       4       -3.2   1       11
u_drain.g_norm[0].u_normalizer  286   +19.6  0       1       +7.2   0       3
u_drain.g_norm[6].u_normalizer  286   +21.6  0       0       +10.4  0       3
u_drain.g_norm[7].u_normalizer  286   +21.6  0       0       -3.0   1       5
u_drain.g_norm[1].u_normalizer  286   +22.4  0       0       +1.2   0       3
u_drain.g_norm[5].u_normalizer  284   +22.7  0       0       +2.1   0       12
u_drain.g_norm[2].u_normalizer  286   +26.6  0       0       +14.0  0       4
u_drain.g_norm[4].u_normalizer  284   +28.4  0       0       +5.6   0       2
g_bank[0].u_bank                445   +92.3  0       0       +87.3  0       0
g_bank[6].u_bank                445   +94.2  0       0       +81.6  0       0
g_bank[2].u_bank                445   +95.4  0       0       +88.3  0       0
g_bank[3].u_bank                445   +99.4  0       0       +93.8  0       0
g_bank[4].u_bank                444   +100.9 0       0       +86.3  0       0
g_bank[7].u_bank                445   +104.2 0       0       +100.2 0       0
g_bank[5].u_bank                444   +106.1 0       0       +92.3  0       0
g_bank[1].u_bank                445   +111.3 0       0       +102.2 0       0
u_unpacker                      1,275 +116.7 0       0       +92.7  0       0
u_cfg                           4,906 +133.7 0       0       +111.0 0       0
ports (outputs)                 173   +148.8 0       0       +115.8 0       0
u_fifo                          2,562 +151.0 0       0       +144.6 0       0
u_xbar                          1,098 +185.8 0       0       +169.9 0       0
g_lane[0].u_table               79    +294.2 0       0       +247.7 0       0
g_lane[1].u_table               79    +336.9 0       0       +305.0 0       0
u_ring                          321   +358.5 0       0       +342.4 0       0
reset synchronizers (three)     9     +674.6 0       0       +659.6 0       0
=============================== ===== ====== ======= ======= ====== ======= =======

The worst paths of the limiting units, placed (the trial tree's where they differ):

================================ ========================================================================
Unit                             Start, end
================================ ========================================================================
u_drain                          ``g_norm[3].u_normalizer.g_half[1].g_step[5].step_divisor[0]`` to
                                 ``g_buffer[0].g_slot[7].stored[8]``
u_drain.g_norm[3].u_normalizer   ``g_half[1].g_step[2].step_remainder[2]`` to
                                 ``g_half[1].g_step[5].step_remainder[10]`` (tree: from
                                 ``g_bank[3].u_bank.clr_data[46]`` to ``g_half[1].g_step[2]``)
g_lane[1].u_lane                 ``read_pointer[0]`` to ``head_contribution[3][15]``
g_lane[0].u_lane                 ``buffer_count[0]`` to ``head_contribution[2][15]``
g_bank[0].u_bank                 the macro's ``rdata_out[0]`` to ``forward_data[1]``
u_unpacker                       ``u_fifo.read_bin[0]`` to ``g_queue[1].head[140]``
u_cfg                            ``pixel_count[3]`` to ``pixel_count[31]`` (tree: ``drop_x_step[1]`` to
                                 ``drop_x_count[0]``)
================================ ========================================================================

The drain's row buffer behind the normalizers' step 5 now leads, then the normalizers and the lanes'
``head_contribution``. The 44 failing endpoints on the tree are 37 in the row buffer, 2 in the
normalizers (one each in g_norm[3] and g_norm[7]) and 5 in the lanes. The banks keep over +81 ps on the
tree, and the configuration registers +111 ps.

Paths of the retiming
---------------------

``make grade-paths`` (scripts/grade_paths.tcl) takes the worst path at SS in mode func between two sets of
registers, placed on ideal clocks and on the trial tree on propagated clocks, and splits its delay after the
start register's output into cells, buffers and inverters that layout added, and wires. Length is the
Manhattan distance from start to end. The cells, delays and length are those of the placed path. Delays in
ps, lengths in um:

========================================== ====== ====== ============= ========== ==== ======
Path                                       Placed Trial  Cells (added) Cell delay Wire Length
========================================== ====== ====== ============= ========== ==== ======
head registers to ``u_xbar.stage_data[0]`` +205.0 +177.0 12 (2)        478        13   32
``head_contribution`` to ``stage_data[0]`` +454.5 +417.0 3             195        6    52
``head_weight`` to ``stage_data[0]``       +452.7 +418.0 3             199        7    58
queue entries to ``head_weight``           +485.4 +468.1 5             172        2    23
``read_pointer`` to ``head_weight``        +438.0 +423.0 7 (1)         268        6    15
``buffer_count`` to ``head_weight``        +430.2 +414.9 8 (1)         274        9    34
pipe entry to ``head_weight``              +457.0 +444.5 5             216        4    32
queue entries to ``head_contribution``     +48.3  +21.7  23            631        2    14
``read_pointer`` to ``head_contribution``  +12.1  -4.6   22 (1)        697        4    22
``buffer_count`` to ``head_contribution``  +13.2  -3.2   20 (1)        707        11   32
``capture_su`` to ``point_index_high``     +72.4  +43.9  13            591        12   48
lane registers to ``product_high``         +59.0  +32.5  20 (1)        645        5    21
========================================== ====== ====== ============= ========== ==== ======

The worst crossbar path from a head register starts at ``head_column``, the lane's column select, and not at
the data. The queue read mux (read pointer or count to the head's weight) takes 273 to 283 ps of cells and
wire after the register's output, and a queue entry's own leg 174 ps. The multiply adds 428 to 459 ps to
it (the same starts to ``head_contribution``). Moved whole behind the head register, it would leave the
contribution's leg into the crossbar between -5 and +26 ps placed and between -42 and -11 ps on the trial
tree, as worked from the slacks above and not timed. Queue entries are the ``g_entry[*].stored``
registers, and the pipe entry is the ``stage6_*`` registers that feed the head when the queue is empty.
The head registers are ``head_contribution``, ``head_weight``, ``head_word_*`` and ``head_column``. The
run setup path into ``point_index_high`` keeps +43.9 ps on the tree, and the worst path into
``product_high`` +32.5 ps, from ``operand_y[3]``.

The normalizers' first stage, from the banks' ``clr_data`` registers through steps 0 and 1 into the step-2
registers, by normalizer:

=========== ====== ====== ===== ========== ==== ======
Normalizer  Placed Trial  Cells Cell delay Wire Length
=========== ====== ====== ===== ========== ==== ======
g_norm[0]   +25.9  +19.3  25    691        2    13
g_norm[1]   +22.4  +1.2   24    680        2    10
g_norm[2]   +26.6  +14.0  24    692        3    10
g_norm[3]   +19.6  -3.7   25    676        2    11
g_norm[4]   +35.5  +11.1  27    680        2    7
g_norm[5]   +24.8  +2.1   24    651        3    10
g_norm[6]   +21.6  +10.4  21    644        6    36
g_norm[7]   +25.1  +11.1  26    678        3    9
=========== ====== ====== ===== ========== ==== ======

The cells and wires are those of the placed path. Its wires take 2 to 6 ps (up to 11 ps on the trial
tree) of 650 to 700 ps, with no buffer that layout added, so the path is cells. The placer puts each
normalizer's step-2 registers beside its bank's ``clr_data`` registers (their centroids lie 4 to 13 um
apart), and the bank-to-drain distance is crossed ahead of ``clr_data`` instead. That leg keeps
+170.1 ps placed and +147.4 ps on the tree (bank 5, ``hit_low`` to ``clr_data[0]``, with six added buffers
and inverters on the clear mux's select, 338 ps). The start's clock-to-output (56 to 96 ps at placement)
is not in the table.

Cells by kind
-------------

scripts/layout_cells.py sorts a layout netlist by the kinds of scripts/cell_kinds.py and splits out the
cells that layout added to the synthesized netlist. The tree stage's column takes the stage's own list of
hold buffers (build/bia_slice/cts_hold_buffers.txt):

================================ ================ ================== ================
Kind                             Placed (spares)  Trial tree         Tree stage (cts)
================================ ================ ================== ================
Synthesized logic                37,005           37,005             36,637
Repair buffers and inverters     1,650            1,650              1,698
Rebuilt logic                    1                1                  353
Scan-enable tree                 602              602                602
Registers                        13,498           13,498             13,498
Clock gates                      257              257                257
Clock multiplexers               6                6                  6
Clock buffers                    0                886                886
Hold buffers                     0                0                  571
Port buffers                     359              359                359
Ties                             35               35                 35
Spares (with their ties)         986              986                986
Placed cells                     54,399           55,285             55,888
================================ ================ ================== ================

Layout removed 179 synthesized cells by placement and 547 by the tree stage, whose setup repair rebuilt 353
cells of logic. The spares stage made 17 groups (986 cells, 132.4 um2, 1.44% of the standard-cell area),
where the first trial had 16 (928 cells).

Trial tree
----------

The insertion of clk_core (func) and clk_scan (shift) from the trial tree's clock report
(build/bia_slice/reports/cts_trial_clocks.txt), the latest rising edge with the derates:

====== ============================ ============================
Corner clk_core min, mean, max      clk_scan min, mean, max
====== ============================ ============================
SS     249.5, 263.4, 274.2 (24.7)   261.5, 275.6, 286.2 (24.7)
TT     192.1, 203.6, 213.0 (20.8)   200.6, 212.4, 222.0 (21.4)
FF     161.6, 171.8, 181.0 (19.4)   165.9, 178.8, 188.3 (22.5)
====== ============================ ============================

The spread is given in parentheses. Every mean falls within 0.6 ps of the schedule's planned mean for its
mode. The trial tree has no means of clocking a group early, so bank_read fails in every mode and
corner while bank_write and bank_loop pass. The report records this and holds nothing to it:

::

  FAIL bank_read: 8 sinks, 262.7 to 269.2, plan 223.0, worst deviation 46.2, tolerance 15 (45.9 from the tree's mean)

Tree stage with repair
----------------------

flow/cts.tcl builds the tree again from the placed database, re-stitches the scan chains along it, then
repairs setup and hold. Its report (build/bia_slice/reports/cts.txt):

::

  after repair func_ss: setup WNS 14.4 TNS 0.0, hold WNS 20.2 TNS 0.0 (ps)
  after repair func_ff: setup WNS 226.5 TNS 0.0, hold WNS 6.1 TNS 0.0 (ps)
  after repair shift_ss: setup WNS 700.8 TNS 0.0, hold WNS 20.2 TNS 0.0 (ps)
  after repair shift_ff: setup WNS 766.8 TNS 0.0, hold WNS 6.1 TNS 0.0 (ps)
  cells 55888, cell area 9542.1 um2, core utilization 65.1%
  PASS hold buffers: 571 cells, 40.4 um2, 0.42% of cell area, limit 8%

Before repair the stage read -17.4 ps setup (TNS -392.5 ps) at func SS and -33.2 ps hold at shift SS.
The hold buffers were counted in two ways. The stage's list names 571 cells, and a comparison of the stage's
netlist with the placed one, by instance name and master, finds the same 571 new cells named ``hold``: 489
of the kit's hold cells (204 HB1xp67, 203 HB2xp67, 79 HB3xp67 and 3 HB4xp67) and 82 buffers (BUFx2 and
BUFx4). Their area, from the cells' LEF sizes, is 40.4 um2.

=================================== ============ ============ ======================
Hold buffers                        Count        Share of     Limit
                                                 cell area
=================================== ============ ============ ======================
Grade, after the tree stage         571          0.42%        at most 2,000, under 2%
Release 1.1, routed and after ECO   1,408        0.97%        at most 2,000, under 2%
Flow limit                                                    under 8%
=================================== ============ ============ ======================

Release 1.1's figure is that of its final layout, after routing and the hold repair of the eco stage on
extracted wires, so the grade's count will still grow. Routing and the eco stage were not run here, and
``make hold-census`` needs the routed layout. The clock report of the tree stage
(build/bia_slice/reports/cts_clocks.txt) fails bank_read in every mode and corner, as on the trial tree
(46.3 ps late of its plan at func SS), since the tree stage has no means yet to clock the group early.
Every other line of it passes.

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
0 ps   42 (0, 0)              181            42   42           42           2.4 um2
20 ps  251 (21, 0)            2,143          141  305          195          17.8 um2
40 ps  736 (87, 0)            12,724         317  1,134        544          66.1 um2
60 ps  842 (488, 21)          28,635         350  2,085        945          121.6 um2
====== ====================== ============== ==== ============ ============ ===========

The worst pin at the mean is ``g_bank[2].u_bank.u_ram.u_macro/wen_in`` at -10.2 ps, and the 42 pins short at
the mean are 37 waddr pins and 5 wen pins, which the tree stage's repair closed (hold WNS +6.1 ps at FF
after it). A 20 ps late wclk adds 195 to 305 cells (0.19% of the trial tree's cell area), 40 ps adds 544 to
1,134 (0.70%) and 60 ps adds 945 to 2,085 (1.28%). The schedule keeps wclk at the mean.

Not run or not checked
----------------------

- Routing, the eco stage and sign-off were not run on this layout, so the final hold-buffer count and the
  loop's loss from the trial tree to sign-off are not known at 833 ps.
- The trial tree's wires are placement estimates, and its scan chains are in placement order.
- The latencies on a tree replace the propagated arrivals. The one-for-one sums on the propagated tree, the
  loop bar's among them, and the estimate of the multiply moved behind the head register are worked from
  the slacks, not timed.
- scripts/grade_paths.tcl reports the one worst path of each pair of sets. A path just above it can run
  through other cells and wires.
- The zero-latency check of the first trial (every endpoint at its slack with a zero latency on the group
  pins) was not repeated.
- The macro views are typical only and are used at every corner, with the constraints' 10% derate.
