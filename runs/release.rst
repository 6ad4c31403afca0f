Release 3.3 from a clean clone
==============================

Release 3.3 (bia_slice_one_lane) is commit abd0787, and main's two-lane level stays release 2.1. The
derivative's layout is that of run 22 (final DEF SHA-256 dbc1bd99...), judged by SO-15, the whole
sign-off run with ``--record`` on the development build at commit 24ae8ab, whose RTL, bench,
constraints, flow and sign-off configuration are those of the release commit; the commits between them
add the release checksum, the runs' records and a comment of tests/tests.mk. A clean clone of the release
commit was made beside the project's locked limits with an empty build folder, and every step below ran
there. The two levels' own checks ran side by side.

=============================================== ============ ==================================================
Step                                            Time         Result
=============================================== ============ ==================================================
``make final DESIGN=bia_slice_one_lane``        2 min 23 s   the derivative from synthesis to GDS, final DEF
                                                             byte-identical (dbc1bd99...), ``make
                                                             release-def`` PASS against releases/3.3
``make final THREADS=8``                        3 min 13 s   bia_slice, final DEF byte-identical with release
                                                             2.1's (713d9c35...), ``make release-def`` PASS
``make own-checks DESIGN=bia_slice_one_lane``   18 min 57 s  9 passed (check-vt-swap too), check-trims NOT
                                                             APPLICABLE
``make own-checks THREADS=8``                   25 min 39 s  9 passed
``signoff run ... --release -j 8`` (3.3)        12 min 20 s  SIGNOFF PASS, 30 checks, release true, record
                                                             20 of 20, goals 9 of 9, faults 17 of 17,
                                                             nothing pending
``signoff run ... --release -j 8`` (2.1)        19 min 3 s   SIGNOFF PASS, 30 checks, release true, record
                                                             20 of 20, goals 3 of 3, faults 13 of 13,
                                                             nothing pending
=============================================== ============ ==================================================

The hand-off views of the clean clone (manifest.txt, commit abd0787) are byte-identical with those of the
development build but for the GDS, whose header holds its date. Release 3.2 still builds from its release
commit: ``make final DESIGN=bia_slice_one_lane THREADS=8`` in a clean clone of 16781cc gave its final
DEF (93f9d356...) in 3 min 21 s.

``make equivalence-release DESIGN=bia_slice_one_lane`` proved main's synthesized derivative equal to the
RTL of abd0787 (EQUIVALENT, 12 s), and ``make equivalence-release`` bia_slice's equal to release 2.1's
(15 s). Against release 3.2's RTL the derivative's check fails, as it must: the checker found no relation
between the registers and ended INCONCLUSIVE when its budget ran out after 862 s.

Continuous integration (``.ci/run`` with an empty HOME) on a clean clone of the release commit ended
35 passed, 0 failed in 6 min 51 s.

Releases 2.1 and 3.2 from a clean clone
=======================================

Releases 2.1 (bia_slice) and 3.2 (bia_slice_one_lane) are commit 16781cc. Their layouts are those of
runs 20 and 21 (final DEF SHA-256 713d9c35... and 93f9d356...), judged by SO-13 and SO-14, the whole
sign-off runs with ``--record`` on the development builds at commit acfe000, whose RTL, bench,
constraints, flow and sign-off configuration are those of the release commit, which adds documents and
the runs' records only. A clean clone of acfe000 was made
beside the project's locked limits with an empty build folder. ``make final`` built both levels and
``make own-checks`` judged them there; the clone was then moved to the release commit, where no stage had
anything to rebuild, and ``signoff run ... --release`` ran for each level. The machine ran other jobs
beside the first steps.

=============================================== ============ ==================================================
Step                                            Time         Result
=============================================== ============ ==================================================
``make final THREADS=8``                        4 min 54 s   bia_slice from synthesis to GDS, final DEF
                                                             byte-identical (713d9c35...), ``make
                                                             release-def`` PASS
``make final DESIGN=bia_slice_one_lane``        3 min 8 s    the derivative, final DEF byte-identical
                                                             (93f9d356...), ``make release-def`` PASS
``make own-checks THREADS=8``                   28 min 1 s   9 passed: clocks, check-shares, check-floorplan,
                                                             scan-shift, flat-timing, xcheck, check-trims,
                                                             handoff, release-def
``make own-checks DESIGN=bia_slice_one_lane``   20 min 47 s  9 passed (check-vt-swap too), check-trims NOT
                                                             APPLICABLE
``signoff run ... --release -j 8`` (2.1)        24 min 46 s  SIGNOFF PASS, 30 checks, release true, record
                                                             20 of 20, goals 3 of 3, faults 13 of 13,
                                                             nothing pending
``signoff run ... --release -j 8`` (3.2)        15 min 21 s  SIGNOFF PASS, 30 checks, release true, record
                                                             20 of 20, goals 9 of 9, faults 16 of 16,
                                                             nothing pending
=============================================== ============ ==================================================

Releases 2.0 and 3.1 still build from their release commits: ``make final THREADS=8`` in a clean clone
of b20e509 gave release 2.0's final DEF (005d7ee5...) in 4 min 11 s, and ``make final
DESIGN=bia_slice_one_lane THREADS=8`` in a clean clone of 4a32962 gave release 3.1's (0b1af80c...) in
5 min 37 s. The locked bench files of those clones are today's, which no layout step reads.

``make equivalence-release`` ran at the release commit on the development builds, whose synthesized
netlists are byte-identical with the clean clone's: each level's netlist is equal to the release's RTL
(13 s and 10 s). With ``RELEASE_REVISION=b20e509`` the two-lane netlist is NOT-EQUIVALENT to release
2.0's RTL, as it must be. The hand-off views of the clean clone (manifest.txt at 16781cc) are
byte-identical with the development builds' but for the GDS, whose header dates differ.

Continuous integration (``.ci/run`` with an empty HOME) on a clean clone of the release commit ended
``35 passed, 0 failed`` in 9 min 52 s.

Release 3.1 from a clean clone
==============================

Release 3.1 is commit 4a32962, the one-lane derivative with the power recovery. Its layout is that of
run 19 (final DEF SHA-256 0b1af80c...), judged by SO-9, the whole sign-off run with ``--record`` on the
development build at commit 8fb612b (runs/signoff_excerpt_one_lane_3.1.txt). The bump file took the worst
offset of the IR study afterwards, at commit 10a7dfe, whose RTL, bench, constraints, flow and sign-off
configuration are those of the release commit (the release commit adds documents only). A clean clone of
10a7dfe was made beside the project's locked limits with an empty build folder and run with ``make
signoff DESIGN=bia_slice_one_lane``. The clone was then moved to the release commit, ``make handoff
DESIGN=bia_slice_one_lane`` wrote the manifest, and ``signoff run signoff/bia_slice_one_lane.toml
--release -j 12`` ran. The machine ran other jobs beside the first step.

=============================================== ============ ==================================================
Step                                            Time         Result
=============================================== ============ ==================================================
``signoff run ... --record -j 6`` (SO-9)        34 min 39 s  SIGNOFF PASS, 29 checks, goals 9 of 9 (power
                                                             49.76 mW, cycles and steady window of release
                                                             3.0), faults 13 of 13, 18 figures recorded
``make ir-study``, then ``make bumps``          105 min      56 offsets, all pass, worst 1.434% (VSS) at 65 x
                                                             30 um, which the bump file takes
``make signoff DESIGN=bia_slice_one_lane``      55 min 46 s  the layout from synthesis to GDS, final DEF
                                                             byte-identical (0b1af80c...); every project check
                                                             passed (clocks, check-shares, check-floorplan,
                                                             scan-shift, flat-timing, xcheck, handoff,
                                                             check-vt-swap), check-trims NOT APPLICABLE;
                                                             SIGNOFF PASS, 30 checks, ir at 65 x 30 um, record
                                                             20 of 20
``make handoff`` at the release commit          a few s      every view up to date; manifest.txt written
``signoff run ... --release -j 12``             17 min 57 s  SIGNOFF PASS, 30 checks, release true, record
                                                             20 of 20, goals 9 of 9, nothing pending
=============================================== ============ ==================================================

Every view of the clean build but the GDS is byte-identical with the development build's, and the GDS
differs only in the dates of its library and cell headers (identical record by record with those left
out). The abstract equals releases/3.0/bia_slice_one_lane.lef in outline, 363 signal pins, 82 supply
shapes and 136 bump sites, and line for line but for the writer's first line.

Main's two-lane build was checked as well: ``make final THREADS=8`` in a clean clone of commit 0e746a2,
which holds release 3.1's RTL and the derivative's flow settings, gave release 2.0's final DEF (SHA-256
005d7ee5...) in 6 min 49 s, and at the release commit the same clone had nothing to rebuild, since no
stage's inputs changed. ``make own-checks`` on that layout passed all eight checks, check-trims with
release 2.0's 19 trims.

Continuous integration (``.ci/run`` with an empty HOME) on a clean clone of the release commit ended
``33 passed, 0 failed`` in 10 min 45 s.

Release 3.0 from a clean clone
==============================

Release 3.0 is commit 9d85e6a, the one-lane derivative bia_slice_one_lane. Its layout is that of run 14
(final DEF SHA-256 eec63d66...), judged by SO-8, the whole sign-off run with ``--record`` on the
development build at commit f27a714 (runs/signoff_excerpt_one_lane_3.0.txt). A clean clone of commit
0716eed, whose RTL, bench, constraints, flow and sign-off configuration are those of the release commit
(the commits after it change documents and add the hand-off manifest), was made beside the project's
locked limits with an empty build folder and run with ``make signoff DESIGN=bia_slice_one_lane``. The
clone was then moved to the release commit, ``make handoff DESIGN=bia_slice_one_lane`` wrote the
manifest, and ``signoff run signoff/bia_slice_one_lane.toml --release -j 8`` ran. The machine ran other
jobs beside each step.

=============================================== ============ ==================================================
Step                                            Time         Result
=============================================== ============ ==================================================
``signoff run ... --record -j 8`` (SO-8)        31 min 43 s  SIGNOFF PASS, 29 checks, goals 2 of 2 (workload
                                                             0.977, die 15,942 um2), 17 figures recorded,
                                                             equal to SO-7's
``make signoff DESIGN=bia_slice_one_lane``      56 min 13 s  the layout from synthesis to GDS, final DEF
                                                             byte-identical (eec63d66...); every project check
                                                             passed (clocks, check-shares, check-floorplan,
                                                             scan-shift, flat-timing, xcheck, check-trims,
                                                             handoff); SIGNOFF PASS, 30 checks, record 19 of 19
``make handoff`` at the release commit          a few s      every view up to date; manifest.txt written
``signoff run ... --release -j 8``              23 min 21 s  SIGNOFF PASS, 30 checks, release true, record
                                                             19 of 19, nothing pending
=============================================== ============ ==================================================

check-trims printed NOT APPLICABLE, since the layout holds no trim, and exited 0. The hand-off checks of
the clean build passed 20 items for the views, 24 for the plain constraints (701 boundary slacks in mode
func and 71 in shift, each within 0.000 ps of the project's constraints) and 96 for the abstract, the
largest difference 3.30 ps at scan_in[15] against the 8 ps allowed on the long scan inputs. The abstract
equals releases/3.0/bia_slice_one_lane.lef in outline, 363 signal pins, 82 supply shapes and 136 bump
sites, and abstract_summary.csv equals that of the development build to the byte. Every view but the GDS
is byte-identical with the development build's; the GDS differs only in the dates of its 224 library and
cell headers, and is identical with those zeroed. The skew schedule keeps every group within 10.0 ps of
its plan (bank_loop, shift SS).

Main's two-lane build was checked as well: ``make final THREADS=8`` in a clean clone of commit e2d759e,
with the derivative's flow changes in, gave release 2.0's final DEF (SHA-256 005d7ee5...) in 7 min 47 s,
so release 2.0 is not signed off again.

Lines from the --release run:

``PASS  goals        2 of 2 items passed, 0 s``

``PASS  faults       10 of 10 items passed, 248 s``

``PASS  record       19 of 19 items passed, 0 s``

``SIGNOFF PASS bia_slice_one_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels``

Continuous integration (``.ci/run`` with an empty HOME) on a clean clone of the release commit ended
``28 passed, 0 failed`` in 11 min 38 s.

Release 2.0 from a clean clone
==============================

Release 2.0 is commit b20e509; the commits after it change documents only. The layout was built in a
clean clone of commit 4d13bf8, whose RTL, bench, constraints, flow and sign-off configuration are those of
the release commit, beside the project's locked limits with an empty build folder, and run in this order:
``make final``, ``signoff run signoff/bia_slice.toml --record -j 8`` (SO-6), then, with the clone moved to
the release commit (which adds runs/signoff.csv and documents), ``signoff run signoff/bia_slice.toml
--release -j 8``. The project's checks and ``make ir-final`` ran in a second folder built from the same
commit, whose final DEF is byte-identical (SHA-256 005d7ee5...). The machine ran other jobs beside each
step, so the times are long.

======================================== ============ ==========================================================
Step                                     Time         Result
======================================== ============ ==========================================================
``make final THREADS=8``                 about 20 min final DEF byte-identical with the second folder's
``signoff run ... --record -j 8``        48 min       SIGNOFF PASS, 29 checks, 18 figures recorded
``signoff run ... --release -j 8``       51 min       SIGNOFF PASS, 30 checks, record 20 of 20, nothing pending
``make own-checks`` (second folder)      about 60 min clocks, shares, floorplan, scan shift, flat timing, xcheck,
                                                      handoff with the abstract against release 1.2's: all pass
======================================== ============ ==========================================================

Lines from the --release run:

``PASS  slack        42 of 42 items passed, 1501 s``

``PASS  goals        3 of 3 items passed, 0 s``

``PASS  faults       10 of 10 items passed, 263 s``

``PASS  record       20 of 20 items passed, 0 s``

``SIGNOFF PASS bia_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels``

Continuous integration (``.ci/run`` with an empty HOME) on a clean clone of the release commit ended
``15 passed, 0 failed`` in about 15 minutes.

Release 1.2 from a clean clone
==============================

Release 1.2 is commit 7559243. It was cloned into a folder beside the project's locked limits with an
empty build folder, and run in this order: ``make signoff``, which builds release 1.1's layout and its
checks and sign-off and then release 1.2's ECO, its checks and its sign-off, then ``signoff run
signoff/bia_slice_eco1.toml --release``, then ``make handoff``. Sign-off's lock check ran and passed in
every run.

======================================== ============ ==========================================================
Step                                     Time         Result
======================================== ============ ==========================================================
``make signoff``                         105 min 39 s release 1.1: every project check passed, SIGNOFF PASS, 29
                                                      checks, record 20 of 20; release 1.2: every project check
                                                      passed (eco-unit, eco-unit-faults, eco-bench-faults,
                                                      clocks, shares, scan shift and its selftest, flat timing,
                                                      xcheck, handoff), SIGNOFF PASS, 31 checks, record 20 of 20
``signoff run ... --release -j 8``       24 min 17 s  SIGNOFF PASS, 31 checks, release true, nothing pending
``make handoff``                         2 s          every view of both releases up to date from ``make
                                                      signoff``, which built and checked them
======================================== ============ ==========================================================

Release 1.1's final DEF of the clean build is byte-identical to the one that SO-4 judged (SHA-256
8c99baa3...), and release 1.2's to the one that SO-5 judged (SHA-256 46ac64ac...). Release 1.2's
hand-off checks passed 17 items for the views, 24 for the plain constraints and 96 for the abstract, and
its abstract summary equals that of run 9 to the byte; its spare_cells.csv lists 870 cells, 16 of them in
use. Lines from the --release run:

``PASS  frozen       13 of 13 items passed, 198 s``

``PASS  faults       10 of 10 items passed, 257 s``

``PASS  record       20 of 20 items passed, 0 s``

``SIGNOFF PASS bia_slice-eco1: 31 passed; not applicable: antenna, rebuilt, levels``

Continuous integration (``.ci/run`` with an empty HOME) on a clean clone of commit 34593c8, which adds
these records to the release commit, ended ``13 passed, 0 failed`` in 443 s, the function checks of
release 1.2's configuration on the patched copy among them.

Release 1.1 from a clean clone
==============================

Release 1.1 is commit 3c17bfc. It was cloned into a folder beside the project's locked limits with an
empty build folder, and run in the same order as release 1.0: ``make signoff``, then ``signoff run
signoff/bia_slice.toml --release``, then ``make handoff``. Sign-off's lock check ran and passed in both
runs.

======================================== ============ ==========================================================
Step                                     Time         Result
======================================== ============ ==========================================================
``make signoff``                         45 min 24 s  every project check passed (clocks, check-shares,
                                                      check-floorplan, scan-shift, flat-timing, xcheck, handoff);
                                                      SIGNOFF PASS, 29 checks, record 20 of 20 within their
                                                      bounds of SO-4
``signoff run ... --release -j 8``       16 min 57 s  SIGNOFF PASS, 29 checks, release true, nothing pending
``make handoff``                         1 s          every view up to date from the handoff check of
                                                      ``make signoff``, which built and checked them
======================================== ============ ==========================================================

The final DEF of the clean build is byte-identical to the one that SO-4 judged (SHA-256 8c99baa3...), and
the hand-off views' abstract comparison equals that of run 8 to the byte (``abstract_summary.csv``). The
hand-off checks of that build: the view check passed 17 items; the six plain constraint files passed 24
items, their 701 (func) and 63 (shift) boundary slacks within 0.000 ps of the project's constraints; the
abstract check passed 96 items, the largest difference 1.15 ps (scan_in[14]) against a tolerance of 2 ps,
and 6.2 ps on the five long scan inputs, which are allowed 8 ps (doc/integration.rst); the skew schedule
summary has every group within 9.0 ps of its plan at SS, TT and FF; spare_cells.csv lists 870 cells.
Lines from the --release run:

``PASS  lock         3 of 3 items passed, 0 s``

``PASS  ir           2 of 2 items passed, 814 s``

``PASS  record       20 of 20 items passed, 0 s``

``SIGNOFF PASS bia_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``

Continuous integration (``.ci/run`` with an empty HOME) on a clean clone of commit ea8c59c, which adds
the IR record and these records to the release commit, ended ``12 passed, 0 failed`` in 191 s.

Release 1.0 from a clean clone
==============================

The release is run from a clean clone of the release commit with an empty build folder, in this order:
``make signoff`` (the layout from synthesis to GDS, the project's own checks and the whole sign-off run),
``signoff run signoff/bia_slice.toml --release`` (the release bars, with nothing pending), and
``make handoff`` (every hand-off view and its checks).

Release commit 361d484 was cloned into a folder of its own, away from the project's locked limits, so
sign-off's lock check read not applicable in both runs; it passed in SO-3 (runs/signoff_excerpt.txt).

======================================== ============ ==========================================================
Step                                     Time         Result
======================================== ============ ==========================================================
``make signoff``                         48 min 28 s  every project check passed (clocks, check-shares,
                                                      check-floorplan, scan-shift, xcheck, handoff); SIGNOFF PASS,
                                                      28 checks, record 20 of 20 within their bounds
``signoff run ... --release -j 8``       19 min 23 s  SIGNOFF PASS, 28 checks, release true, nothing pending
``make handoff``                         0 s          every view up to date from the handoff check of
                                                      ``make signoff``, which built and checked them
======================================== ============ ==========================================================

The final DEF of the clean build is byte-identical to the one that SO-3 judged (SHA-256 293f18b6...).
Both sign-off runs gave the figures of SO-3: setup +23.4 ps, hold +6.0 ps, 87.2 mW, 2.91% of IR drop at
the worst bump offset, 1.777 pixels a cycle. Lines from the --release run:

``PASS  ir           2 of 2 items passed``

``PASS  record       20 of 20 items passed, 0 s``

``SIGNOFF PASS bia_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``

The hand-off checks of that build: the view check (lef, SS, TT, FF) passed every item; the six plain
constraint files passed 24 items, their 701 (func) and 59 (shift) boundary slacks within 0.000 ps of the
project's constraints; the abstract check passed 96 items, the largest difference 1.8 ps (scan_out[13])
against a tolerance of 2 ps, and 6.1 ps on the four long scan inputs, which are allowed 8 ps
(doc/integration.rst); the skew schedule summary has
every group within 8 ps of its plan at SS, TT and FF; spare_cells.csv lists 870 cells.

Continuous integration (``.ci/run`` with an empty HOME) on a clean clone of commit 27bc8d0, which adds
the fill-flag proof and documents to the release commit, ended ``12 passed, 0 failed`` in 285 s.
