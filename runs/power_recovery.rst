Power recovery of the one-lane derivative
=========================================

Release 3.0 of bia_slice_one_lane draws 60.68 mW at TT on its workload (SO-8). The census of that run
(runs/power_census.rst) put 24.7 mW in the eight bank views, whose ports were clocked in 53 to 55% of the
cycles, with 46.9% of the bank updates served by the forward register, and 1.32 mW in the crossbar's and
the unpacker's always-clocked registers. The measures of the specification's section Power recovery were
built one after the other on release 3.0's outline, pins and grid, and each layout's power was read by
sign-off's power check alone (``signoff run signoff/bia_slice_one_lane.toml --only power`` on its own
``--out``, mode func at TT, the workload's steady window 15,958.5 to 20,150.5 ns). The split by part comes
from ``make power-census POWER_PARTS_ONLY=1`` on each run's folder.

Runs
----

=== =================================================== ======= ========= ========= ========== ==========
Run Layout                                              Commit  Power     Setup SS  Hold FF    SLVT
=== =================================================== ======= ========= ========= ========== ==========
14  release 3.0 (SO-8)                                  f27a714 60.678 mW +39.5 ps  +8.8 ps    14.3%
17  LOW_POWER = 1: bank access skip and the 18 gates    5200d28 50.058 mW +32.3 ps  +10.1 ps   10.8%
18  run 17 with the threshold swap (VT_SWAP = 1)        4fae241 49.997 mW +20.0 ps  +10.1 ps   4.6%
19  run 18 with each tree's root sized by its load      0e746a2 49.758 mW +20.0 ps  +8.4 ps    4.5%
=== =================================================== ======= ========= ========= ========== ==========

Slacks of runs 17 to 19 are the flow's after its last routed stage (open timer, router's SPEF); run 14's
are sign-off's. Run 19 set TREE_ROOT_SIZED=1 on the command line, and commit 89ad3ee makes it the
derivative's default; ``make final DESIGN=bia_slice_one_lane`` there gives run 19's final DEF (SHA-256
0b1af80c...), which is release 3.1's layout. Each run's final DEF was rebuilt once more from its
commit's files with the same result where it was checked (runs 17 and 19).

Savings by measure
------------------

=============================== ========= ========= ========= ==========================================
Part                            Run 14    Run 17    Run 19    Measure
=============================== ========= ========= ========= ==========================================
eight bank views                24.657 mW 14.893 mW 14.893 mW bank access skip
crossbar registers              0.934 mW  0.572 mW  0.570 mW  16 data gates
unpacker registers              0.383 mW  0.063 mW  0.063 mW  2 data gates
clock gates                     0.196 mW  0.237 mW  0.203 mW  18 gates more; smaller roots after them
clock buffers, leaf             1.716 mW  1.541 mW  1.358 mW  the crossbar's and queue's leaves gated;
                                                              roots by load
clock buffers, upper            0.840 mW  0.886 mW  0.855 mW
hold buffers                    0.097 mW  0.051 mW  0.079 mW  880 and 1,034 buffers against 922
logic                           2.398 mW  2.382 mW  2.323 mW
leakage (all parts)             1.252 mW  1.242 mW  1.209 mW  threshold swap
total                           60.678 mW 50.058 mW 49.758 mW
=============================== ========= ========= ========= ==========================================

The bank access skip saved 9.76 mW of the 9.91 mW that the census expected. Each bank port is now
clocked in 30.5 to 35.5% of the cycles instead of 53.4 to 55.0%, and the enables of the RTL workload
fell by the forwarded share: 7,616 reads and 7,616 writes of 16,256 updates in the window. Banks 0 and 4
keep more of their accesses, since only 37.9% of their updates are forwarded against 49 to 50% in the
others; the cause in the workload's placement of the footprints was not traced. The gates of the crossbar and the queue
saved 0.68 mW, as expected, less 0.04 mW for the 18 new gates. The tree's roots by load saved
0.24 mW on the workload, most of it in the 184 BUFx16f that drove gated trees of 32 registers or
fewer (runs/clock_power_one_lane.rst). The threshold swap saved 0.06 mW at TT, and its purpose is
leakage at SS.

Release 3.1 draws 49.76 mW, 18.0% under release 3.0, against the goal of 54.6 mW and the aim of
51.6 mW. The workload's cycles and steady window are release 3.0's, so its energy per pixel falls by
the same share, from 62.1 to 50.9 pJ.

Timing of the new enables
-------------------------

With the skip, each bank's write enable and the enable of its write port's clock gate depend on the
compare of the next operation's word, which comes from the crossbar's last register at the bank's pins.
``make write-gate-timing`` times the gate's ENA and the macro's wen_in of every bank at SS. On release
3.1's flow (run 19's placement and trial tree) the worst is +228.5 ps (bank 4's gate), and after the
threshold swap +191.3 ps (bank 3's wen_in), against +238.1 and +251.1 ps on run 17. The trial's exit
rule held on release 3.1's flow: placed WNS +70.6 ps, trial tree +63.3 ps against +15 ps, the merge loop
+144.0 ps against +41 ps (``make placed-timing placed-trial``).

Leakage
-------

``make leakage-ss`` (sign-off's power check at SS) gives 1.529 mW on release 3.1's layout, against
1.79 mW for release 3.0 and 1.737 mW on run 17 before the swap. The swap took 2,585 cells off SLVT
(4.5% of cells are SLVT after it, 11.2% before), and the macros' 1.16 mW is unchanged.

IR drop
-------

``make ir-study DESIGN=bia_slice_one_lane`` ran sign-off's ir check on run 19's layout at the 56 offsets
of release 3.0's study (the 10 um grid over 0 to 70 by 0 to 30 um and the 24 refinements around 3.0's
worst points), at commit 89ad3ee, in 105 minutes beside other runs. Every offset passed:

====================== =========================================
Figure                 Value
====================== =========================================
Worst, VSS             1.434% (10.0 mV) at 65 x 30 um
Worst, VDD             1.285% at 30 x 30 um
Largest step           0.69 points (VSS, 62.5 to 65 um at 30 um)
Bound between samples  2.12%, against the limit of 3%
====================== =========================================

The step is the largest difference of one rail between two samples on one line of x or y with no sample
between them, read from the study's table (build/bia_slice_one_lane/ir_study/study.txt). ``make bumps``
moved the bump file to 65 x 30 um, and sign-off's ir check there passed at 1.434%. The drop falls from
release 3.0's 1.765% with the power.

What was left out
-----------------

- The macro-port gates still drive one BUFx16f each ahead of the macro pin (0.19 mW on release 3.0);
  taking it out moves bank_read and bank_write and needs its own trial against the schedule
  (runs/clock_power_one_lane.rst).
- Glitch power is not counted, since the workload runs without cell delays.
- The macro views are typical only, and 25.0 mW of every figure is the requirements' fixed macro power.
