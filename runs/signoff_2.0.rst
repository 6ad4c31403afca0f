Sign-off of release 2.0
=======================

Release 2.0's layout was built in a clean clone of commit 4d13bf8 with ``make final THREADS=8``; its
final DEF (SHA-256 005d7ee51a692880a31c6d2ad7d15670e0d37a2f84cb446ad387e45ac45a472b) is byte-identical with
that of run D of runs/grade_route.rst rebuilt with the same commit in a second folder. In that clone::

  signoff run signoff/bia_slice.toml --record -j 8

ran every check (SO-6) and wrote runs/signoff.csv. The project's own checks (``make own-checks``) and
``make ir-final`` ran in the second folder on the byte-identical layout, and ``make hold-census`` there
too.

SO-6
----

SO-6 ended ``SIGNOFF PASS bia_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
record`` after 48 minutes on eight threads, beside other runs. runs/signoff_excerpt_2.0.txt holds its
summary lines. Its main figures:

============================================ ============================================
Figure                                       SO-6
============================================ ============================================
Setup slack, SS, mode func, 5% OCV           +23.9 ps
Hold slack, worst scene                      +7.9 ps (func and shift FF)
Period of clk_core (goal at most 0.833 ns)   0.833 ns
Sustained workload                           1.777 pixels a cycle
Power in steady traffic, TT                  100.2 mW, 80.2 mW of it in the macro views and figures
Leakage, TT and SS                           1.43 mW and 2.30 mW (SS from make leakage-ss)
Static IR drop, the requirements' figures    2.75% (19.2 mV) at the bump offset of the configuration
Coverage, lines and branches                 99.4%, 98.6%
Mutants, all and control                     29 of 30, 18 of 20
Faults of the flag's variants                10 of 10 caught
DRC                                          0 violations in 47 of 234 windows
============================================ ============================================

The record check wrote 18 figures to runs/signoff.csv, since release 2.0's figures replace release 1.2's
there. The mutants check's survivors are mutant 29 and control mutant 98, the stage-6 clock gate of
normalizers 3 and 5 held open, and control mutant 101, the clear term of the drain's fill flags, which the
releases before carried as well.

A whole run on the layout before the M8 straps were cut at release 1.2's ends (the same cells, wires and
timing, longer M8 straps) had passed every check but the record, which then still held release 1.2's
figures, in 63 minutes.

Project checks
--------------

``make own-checks`` on the byte-identical layout passed every check:

================ ===========================================================================================
Check            Result
================ ===========================================================================================
clocks           every clock within 350 ps (worst 298.9 ps, clk_scan, shift SS), skew among unscheduled sinks
                 at most 51.9 ps, every scheduled group within 11.4 ps of its plan, at SS, TT and FF in both
                 modes
check-shares     outline 1.400; hold buffers 1,689, 1.10% of the cell area (limits 2,000 and 2%); SLVT 14.1%
check-floorplan  outline, macros, pins of release 1.2 (363 of 363), 16 scan chains with their ports
scan-shift       each chain's own pattern out after as many cycles as it has flip-flops, in its clock-tree
                 order: 16 chains, 14,203 flip-flops
flat-timing      every mode and corner with the clock gates opened: setup +15.8 ps (func SS), hold +7.9 ps
                 (FF)
xcheck           no control output unknown after reset
handoff          every view written and read back, the constraints, the abstract against the block, and the
                 abstract against release 1.2's (outline, 363 signal pins, 96 M8 and M9 shapes, 246 bump sites)
================ ===========================================================================================

``make handoff-lef-selftest`` failed the comparison on fs_valid moved by one track, as it must.

IR drop with the macro figures scaled to the clock
--------------------------------------------------

``make ir-final`` runs sign-off's ir check with the macro figures scaled to the clock (3.6 mW a bank,
1.2 mW a table) on the routed layout, one run an offset, 20 to 45 minutes each beside the other runs.
All 34 offsets ran, each within the 3% limit (study.txt: PASS ir-final: 34 offsets within the limit). 29 ran
for release 2.0's records. The other 5 (15 x 30, 15 x 35, 45 x 30, 15 x 6.8, 12 x 6.8 um) ran later, on a
clean clone of the release commit b20e509 whose ``make final`` rebuilt the final DEF byte-identically
(SHA-256 005d7ee5...), about 35 minutes each with five runs side by side:

=========== ======== ====== ====== ====
Offset, um  Worst, % VDD, % VSS, % ir
=========== ======== ====== ====== ====
50 x 33.1   2.906    1.582  2.906  pass
47.4 x 33.1 2.886    1.530  2.886  pass
48.5 x 33.1 2.886    1.582  2.886  pass
10.4 x 33.1 2.848    2.848  1.779  pass
12 x 33.1   2.848    2.848  1.889  pass
51.5 x 33.1 2.818    1.450  2.818  pass
53 x 33.1   2.818    1.448  2.818  pass
10.4 x 30   2.803    2.803  1.760  pass
12 x 30     2.803    2.803  1.855  pass
10.4 x 6.8  2.795    2.795  1.657  pass
12 x 6.8    2.795    2.795  1.768  pass
15 x 33.1   2.778    2.778  1.870  pass
50 x 30     2.775    1.425  2.775  pass
47.4 x 30   2.756    1.389  2.756  pass
10.4 x 8.5  2.733    2.733  1.614  pass
12 x 8.5    2.733    2.733  1.719  pass
15 x 30     2.717    2.717  1.836  pass
15 x 6.8    2.714    2.714  1.750  pass
10.4 x 10   2.709    2.709  1.596  pass
55 x 33.1   2.613    1.566  2.613  pass
55 x 30     2.483    1.381  2.483  pass
10.4 x 5    1.952    1.952  1.472  pass
12 x 5      1.952    1.952  1.518  pass
15 x 35     1.901    1.901  1.521  pass
10.4 x 35   1.824    1.824  1.509  pass
12 x 35     1.824    1.824  1.535  pass
50 x 35     1.762    1.206  1.762  pass
9 x 6.8     1.679    1.593  1.679  pass
9 x 8.5     1.635    1.569  1.635  pass
45 x 33.1   1.531    1.531  1.470  pass
55 x 35     1.523    1.505  1.523  pass
9 x 5       1.470    1.346  1.470  pass
45 x 30     1.462    1.390  1.462  pass
45 x 35     1.290    1.170  1.290  pass
=========== ======== ====== ====== ====

On the layout before the M8 straps were cut, the offset 50 x 33.1 um read 2.853%, so the cut costs VSS
about 0.05 points at bank 7.

Hold buffers
------------

``make hold-census`` on the routed layout (build/bia_slice/reports/hold_census.txt), with each buffer's
class and the ends' hold slack with every hold buffer taken out:

================================== ======= ==== ====================== ============
Class                              Buffers Ends Scenes needing most    Worst before
================================== ======= ==== ====================== ============
input ports                        755     300  shift FF 208, SS 92    -24.0
functional, lanes                  386     366  func FF 366            -0.9
functional, macro inputs in banks  208     202  func FF 202            -12.9
functional, macro inputs in tables 165     134  func FF 134            -13.8
shift Q-to-SI, across branches     37      34   func FF 34             +0.2
functional, drain                  35      35   func FF 34, shift FF 1 +6.0
shift, from scan_in                32      14   shift FF 12, SS 2      -17.2
crossings                          25      18   shift FF 18            +3.3
functional, banks                  19      19   func FF 19             +14.2
shift Q-to-SI, across units        13      13   func FF 13             +5.8
functional, crossbar               9       9    func FF 9              +6.0
shift Q-to-SI, one gate branch     5       5    func FF 5              +4.0
================================== ======= ==== ====================== ============

No hold buffer lies on a scan path whose chain also drives a functional pin. The input ports take 755 of
the 1,689 buffers, most of them for mode shift, where paths from the input ports carry 6 ps of margin
more than the rest (flow/hold_margins.tcl).

Worst paths
-----------

Before closure the worst paths were read on the trial tree of runs/grade_retiming.rst (row 5, propagated
clocks, no repair); after it, on sign-off's reports of the whole run on the layout before the M8 cut, whose
slacks equal SO-6's (``make worst-paths WORST_RUN=build/signoff_d``). Slacks at SS for setup and at FF for
hold, in ps:

====================================== ================================= ===========
Class                                  Worst path                        Slack
====================================== ================================= ===========
setup, lanes, trial tree               multiply operand to product_low   +35.8
setup, drain, trial tree               division step 6 to the row buffer +38.2
setup, normalizers, trial tree         step 2 to step 4                  +44.7
setup, lanes, sign-off                 buffer_count to head_contribution +23.9
setup, lanes' multiply, sign-off       operand_y to product_low          +24.3
setup, pixel pipeline, sign-off        stage3_frac_y to stage4_product_y +25.3
hold, scan Q to SI, sign-off (FF)      multiply result to product_low SI +7.9
hold, scan Q to SI across units (FF)   lane setup_step to u_cfg SI       +8.4
====================================== ================================= ===========

The five worst setup paths at sign-off all lie in the lanes, with 20 to 22 cells and 988 ps of data
arrival, so the lanes set the grade's margin, as the trial tree showed; the hold floor is set by scan
steps of one cell, padded to the eco stage's 5 ps margin and read 2.9 ps above it.

Before and after
----------------

========================= ===================== ================ ==================================
Figure                    Release 2.0           Release 1.2      Cause
========================= ===================== ================ ==================================
Core clock                833 ps                1.0 ns           the grade
Setup slack, SS           +23.9 ps              +22.8 ps         retiming, placement margin
Hold slack, FF            +7.9 ps               +6.9 ps          eco stage's 5 ps margin
Registers, synthesized    14,209                13,475 in chains fourth normalizer stage, next head
Cells placed              57,686                54,282           registers, spares, margin repair
Hold buffers              1,689 (1.10%)         1,408 (0.97%)    early read group, more registers
Clock insertion, worst    298.9 ps              274.5 ps         denser grid, raised gates
Power, TT                 100.2 mW              86.98 mW         clock 1.2 times faster
IR drop, sign-off figures 2.75%                 2.91%            the grade's grid
Chains of clk_core        990 or 991 flip-flops 935 or 936       added registers
========================= ===================== ================ ==================================

Not run
-------

- Sign-off's DRC beyond its 47 sampled windows; the router's own check covered the whole block.
- Shift-mode power, since no run of the block's bench toggles clk_scan.
