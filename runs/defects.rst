Three RTL defects and the hand-off period, mended in both levels
================================================================

Releases 2.0 and 3.1 share three defects of the RTL that both levels build, and the hand-off constraints
of both carried clk_core's period as an expression on the environment. The RTL was mended at commit
8d44617, the hand-off writer and its check at c254678, and both levels were laid out anew from
synthesis by the unchanged flow (runs 20 and 21). Their whole sign-off runs with --record are SO-13
(two-lane) and SO-14 (one-lane) at commit acfe000, after SO-10 to SO-12 had left survivors in the new logic
that the bench then learned to catch.

Defects and mends
-----------------

Stale newest line in the retire bound. The drain loaded newest_line with the scan's first line when
the window opened and followed only the pushes made while it was open. A scan whose last beats were
popped while the previous scan drained therefore opened with v_pop at its first line, R stayed below the
rows that its waiting run needed, and the scan hung. rtl/drain.sv now keeps the line popped last for
each of the eight scan numbers and opens the window with the entry of the opening scan.

Torn table word across rst_core_n. The lane's staging register of a half-0 table write was cleared by
rst_core_n, while the ring side holds a half-1 write across the reset and the core performs it after the
release, a second time if it had completed it before. The word's low half then read zero. The staging
register in rtl/cfg_regs.sv now has no reset, as the held address, data and read data of the handshake.

line_step 0 at the legal range's limit. The issue gate admitted a run only when yhi < B + 32. With
line_step 0 and an odd R the base stands one row below R, so a run of 2D + 2 = 32 rows waited for a pair
that could not retire while it was in flight, and the scan hung. While the magnitude of dy stays below D no footprint reaches
yhi, so rtl/warp_lane.sv now admits yhi <= B + 32 and drops a footprint at yhi where yhi = B + 32 at
the run's issue, which only a broken distortion rule can bring. With the rule met, the oldest waiting
run of a scan then always issues once the pairs below R have drained (specification, section Window,
retire and issue).

Hand-off period. The hand-off writer evaluated a variable only where its text called a procedure of
the sign-off install, and copied the text of any other, so create_clock and the five core-period
bounds read ``[expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 833}]``. Its check read
the files back inside the make run that exports CORE_PERIOD, so it could not see the dependence. The
writer now writes every variable as its value, and the check fails a command that reads a variable or
the environment and reads the files with the environment emptied.

Tests
-----

tb/bia_defects_tb.sv carries one run for each RTL defect on either level (doc/verification.rst, section
Defect bench). On the RTL of release 3.1 every run failed on both levels in both simulators; on the
mended RTL all six pass, the locked benches of both levels pass unchanged (18 of 18 items each in
sign-off's bench check), and the workload's cycles are those of releases 2.0 and 3.1 (10,789 and 9,798).
Lines from the runs on release 3.1's RTL:

``ERROR: frame-store rows missing: ... scan 1 expects pair 142 next`` (stale_newest)

``lane 0 word 42, rst_core_n 0.5 ring cycles after byte 0 of half 1: word reads 5a5a020200000000, expected 5a5a020212360002`` (staging_reset)

``ERROR: one beat at origin_y 32: rows 16 to 49 missing`` (step_zero)

Each defect, put back in a copy of rtl/ by tests/cases/defects, fails its own run on both levels (``make
bench-defects-faults``), and sign-off's faults check plants the three as faults. The step_zero defect
also fails top_row, whose run then waits for B = 58 and writes row 88.

Two whole sign-off runs left a survivor in the new logic, and each got a better test:

- SO-10 (two-lane, at ad14c3a): mutant 101, the scan-number compare of the popped-line registers
  inverted. Each register then holds the line popped last by another scan, which for scan C was B's
  line 12, and a bound from line 12 still freed pair 142 for C's line 13. Commit b2e8fae moved that line
  to 15, which needs pair 156 freed, and stale_newest then fails on a copy with the mutant (scan C stops
  at pair 152).
- SO-11 (one-lane, at f217dda): mutant 106, the load of the top-row flag taken in every cycle but the
  issue, so that a run's later pixels see the base of the current cycle. It changes an output only where
  a footprint reaches yhi, which a broken distortion rule brings, and the base moves while the run issues.
  The run top_row (commit 1493fec) builds that case: beamlet 0's grid puts every pixel half on y + 4 and
  half on yhi (dy = 4.5 rows, D = 4), a pacing run of beamlet 2 on the same line makes beamlet 0 issue
  with yhi = B + 32, and B moves on four cycles later. The RTL drops all 16 footprints at yhi (DROP_Y 16),
  and a copy with the mutant writes 15 of them (DROP_Y 1) on both levels, in both simulators.
- SO-12 (two-lane, at 6f342e3): mutant 101 again. The draw mutates the generate loop as synthesis reads
  it, so the compare is inverted for the register of one scan number alone, here number 3, and scan C of
  the single round was scan 2. stale_newest now runs eight rounds of three scans (commit acfe000), which
  give C every scan number, and each of the eight single-entry forms fails it on both levels. A one-lane
  run at 6f342e3 was stopped for this change before it ended.

The old writer, run on release 2.0's layout and on run 21's, gives files that the new check fails:

``FAIL sdc_plain: no command of func_SS.sdc reads a variable, wrong: {line 5} {line 58} {line 62} {line 66} {line 72} {line 78}``

and for the derivative, read with the environment emptied, the period of 833 ps:

``FAIL sdc_clocks: ... clk_core: 833.000000 {0.000 416.500} ..., project 1000.000000 {0.000 500.000}``

``FAIL sdc_timing: ... worst difference 167.000 ps, wrong: {design max: -146.886, project 20.114} ...``

The new writer's files pass on both levels (sdc_timing within 0.000 ps of the project's), and
``make handoff-sdc-selftest`` adds a copy whose clock period reads the environment, which must fail.

Layouts
-------

Both levels were built with ``make final THREADS=8`` from an empty build folder in clones of c254678,
on the fixed outlines, pins and grids of their releases, and no stage changed afterwards. Slacks below are
the flow's after its last routed stage (open timer, router's SPEF).

======================== ============================== ============================== ====================
Figure                   bia_slice, run 20              release 2.0 (run 12, SO-6)     Source
======================== ============================== ============================== ====================
final DEF SHA-256        713d9c35...                    005d7ee5...                    ``make final``
synthesized cells        51,313                         50,982                         size
placed cells             56,930                         57,686                         eco report
cell area                9,794.9 um2                    9,809.7 um2                    eco report
hold buffers             1,242 (0.79%)                  1,689 (1.10%)                  eco report
SLVT share               10.5%                          14.1%                          eco report
setup, func SS (flow)    +14.4 ps                       +15.6 ps                       eco report
======================== ============================== ============================== ====================

======================== ============================== ============================== ====================
Figure                   bia_slice_one_lane, run 21     release 3.1 (run 19, SO-9)     Source
======================== ============================== ============================== ====================
final DEF SHA-256        93f9d356...                    0b1af80c...                    ``make final``
placed cells             38,789                         38,532                         swap report
cell area                6,707.7 um2                    6,662.0 um2                    swap report
hold buffers             952 (0.91%)                    1,034 (1.00%)                  swap report
SLVT share               4.1%                           4.5%                           swap report
setup, func SS (flow)    +41.2 ps after the eco,        +41.1 ps, +20.0 ps             eco and swap reports
                         +20.0 ps after the swap
======================== ============================== ============================== ====================
