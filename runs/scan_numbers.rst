Scan numbers of the drain, mended in the derivative
===================================================

Release 3.2 of bia_slice_one_lane lost every row of a legal scan that followed seven scans of dropped
beats alone. The unpacker was mended at commit 40a2355, the derivative was laid out anew from synthesis
by the unchanged flow (run 22), and the whole sign-off run SO-15 with --record ended SIGNOFF PASS on that
layout. The two-lane level's synthesized netlist did not change, so its layout stays that of release 2.1.

Cause
-----

The drain counts scans in three bits. push_scan steps at each scan end that the unpacker reports,
open_scan at each close or skip of a window, and the open scan counts as ended while the two differ.
The unpacker pops a beat dropped for its beamlet number at once, also while a window is live, and
reported a scan end at every popped det_last. At LANES = 1 nothing bounded the scans that could end
ahead of the live window, so the eighth made push_scan equal open_scan again. Scan A, still draining,
then read as unended, and scan C's runs took A's number, joined its window below its base and were
dropped in DROP_Y. The drain's table of the line popped last for each scan number rests on the same
bound.

With two lanes every beat is steered, and a steered beat waits for room in its lane's queue. A scan
that the drain counts and has not opened holds at least one run that has not issued, since no run issues
before its scan's window opens, and a lane holds at most three such runs: two in the unpacker's beat
queue and one in the lane's active slot. At most 3 x LANES scans are therefore counted ahead of the
window's scan, seven numbers in all at LANES = 2, which never wrap.

Mend
----

rtl/unpacker.sv reports the end of a scan at a popped det_last only when the scan has steered a beat,
as it already did at rst_det_n. A scan of dropped beats alone gives the drain nothing to place, and the
specification already asks that it open no window and send no row. Every scan the drain counts then
holds a waiting run, so the bound above holds at both levels: at most four scan numbers in use at
LANES = 1 and seven at LANES = 2. rtl/drain.sv asserts in simulation that push_scan never steps onto
open_scan without a close or skip in the same cycle.

At LANES = 2 the new term is constant, and synthesis of bia_slice at 40a2355 gives a netlist
byte-identical with that of release 2.1. ``make equivalence-release`` proved it equal to release 2.1's
RTL (EQUIVALENT, 15 s), and ``make final`` still gives release 2.1's final DEF (713d9c35...,
``make release-def`` PASS).

Tests
-----

The defect bench's new run dropped_scans (commit bb9b339, doc/verification.rst, section Defect bench)
sends scan A on lines 10 to 13, N one-beat scans of beamlets 16 to 31 and scan C on line 3, for N = 7,
8, 15 and 23. At one lane A's rows 46 to 65 and C's rows 18 to 25 must leave, with DROP_Y 0 and
DROP_BEAT N. At two lanes the one-beat scans are steered and each must send its own rows between A and
C. On release 3.2's RTL the one-lane run fails in its first round, in both simulators:

``ERROR: frame-store rows missing: 1 scans still expected; scan 8 expects pair 18 next``

``ERROR: round 0, 7 one-beat scans: DROP_Y 48, expected 0``

and with the drain's assertion in place the first line of the failing run is
``ERROR: .../rtl/drain.sv:131: drain scan numbers wrap``. Four rounds of N = 8 passed on that RTL, and
rounds of 15 or 23 failed as the first does. The two-lane run passes on both RTLs.

On the mended RTL: ``make bench-defects`` and ``make bench-defects-verilator`` 10 of 10 runs, ``make
bench-defects-faults`` all four defects caught (dropped_scans.patch on the one-lane level alone, where
it fails only its own run), ``make bench-one-lane`` and ``make bench-one-lane-verilator`` 12 of 12,
``make bench-periods`` 34 of 34, ``make unit-unpacker`` and ``make unit-unpacker-mutant`` PASS, and
``make bench-one-lane-mutant99`` PASS. The mended unpacker moved the head's load to line 127, which the
two mutant targets now edit; bench-one-lane-mutant99's first mismatch is now at row 28 of scan 0 (row 13
of scan 22 before). The workload's cycles are unchanged (9,798 and 10,789).

Layout
------

``make final DESIGN=bia_slice_one_lane THREADS=8`` at 40a2355, from synthesis on release 3.1's outline,
pins and grid, took about three minutes. Slacks are the flow's after the eco and the threshold swap
(open timer, router's SPEF).

======================== ============================== ============================== ====================
Figure                   run 22 (release 3.3)           run 21 (release 3.2)           Source
======================== ============================== ============================== ====================
final DEF SHA-256        dbc1bd99...                    93f9d356...                    ``make final``
synthesized cells        35,235                         35,182                         size
placed cells             38,858                         38,789                         swap report
cell area                6,717.1 um2                    6,707.7 um2                    swap report
hold buffers             827 (0.80%)                    952 (0.91%)                    swap report
SLVT share               4.0%                           4.1%                           swap report
setup, func SS (flow)    +47.4 ps after the eco,        +41.2 ps, +20.0 ps             eco and swap reports
                         +20.0 ps after the swap
hold, FF (flow)          +9.1 ps                        +7.9 ps                        swap report
router violations        0                              0                              route and eco logs
======================== ============================== ============================== ====================

Sign-off
--------

SO-15, ``signoff run signoff/bia_slice_one_lane.toml --record -j 8`` at commit 24ae8ab on run 22's
layout, ended SIGNOFF PASS with 29 checks in 12 min 7 s (runs/signoff_excerpt_one_lane_3.3.txt).

======================================= ========================== ========================== ================
Figure                                  SO-15 (run 22)             SO-14 (run 21)             Check
======================================= ========================== ========================== ================
Setup, func SS                          +24.0 ps                   +22.9 ps                   slack
Hold, FF                                +8.8 ps                    +7.7 ps                    slack
Power on the workload, TT               49.86 mW, 51.04 pJ a pixel 49.87 mW, 51.04 pJ a pixel power, goals
Static IR drop at the bump offset       1.325% (9.3 mV), VSS       1.394% (9.8 mV), VSS       ir
Coverage, lines and branches            99.4%, 98.1%               99.4%, 98.1%               coverage
Mutants, all and control                29 of 30, 16 of 20         29 of 30, 16 of 20         mutants
Faults                                  17 of 17                   16 of 16                   faults
Goals                                   9 of 9                     9 of 9                     goals
======================================= ========================== ========================== ================

The survivors are those of SO-14 under the same numbers (3, 92, 103, 107 and 108). The project's own
checks on run 22 passed: clocks (worst insertion 265.4 ps, clk_scan in shift SS; skew among unscheduled
sinks 27.6 ps; scheduled sinks within 14.8 ps of plan, bank_read in func SS), check-shares,
check-floorplan, scan-shift, flat-timing (setup +20.2 ps func SS, hold +9.1 ps FF), xcheck, handoff,
release-def and check-vt-swap, with check-trims not applicable (``make own-checks``, 13 min 45 s).
Leakage at SS reads 1.546 mW (``make leakage-ss``), under release 3.0's 1.79 mW. The hand-off LEF is
byte-identical with release 3.2's.

The two-lane configuration runs dropped_scans in its extra bench. SO-16, ``signoff run
signoff/bia_slice.toml --record -j 8`` at commit c5989d6 on release 2.1's layout, ended SIGNOFF PASS with
29 checks in 20 min 10 s, with every figure of SO-13: setup +20.5 ps, hold +7.3 ps, 100.25 mW, coverage
99.4% and 98.6%, mutants 29 of 30 and 18 of 20 with the survivors 29, 98 and 102, faults 13 of 13, IR
2.748% (runs/signoff_excerpt_2.1_main.txt). Its record left runs/signoff.csv unchanged.

Not run
-------

The bound of 3 x LANES waiting runs is argued above and asserted in every simulation of the drain, not
proved formally. The IR studies over all bump offsets and the derivative's shift-mode power were not
repeated on run 22.
dropped_scans ran with seed 1 alone and was not run on a netlist. Sign-off's bench check runs the locked
bench alone, so dropped_scans runs in sign-off as an extra bench and as the command of the fault, not in
the bench check.
