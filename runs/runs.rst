Runs
====

One row for each run of the flow that decided something. Slacks are in ps: setup at SS and hold at the
worst of SS and FF in both modes, with 5% OCV and the clock uncertainties. Before the clock tree hold
is with ideal clocks. Area is standard-cell area in um2 without macros, and cells count every placed
instance but macros. Each row names its record and the commit whose files it ran.

=== ========================= ============ ====== ===== ====== ======== ========= ====== ======= =======
Run Record                    Stage        WNS    TNS   Hold   Overflow DRC count Area   Cells   Commit
=== ========================= ============ ====== ===== ====== ======== ========= ====== ======= =======
1   first_synthesis.rst       placement    +21.0  0     -4.6   n/a      n/a       9018   50,756  fcd2a08
2   first_route.rst           routing      +9.0   0     +1.7   0        0         9376   55,349  738e1c9
2   first_route.rst           sign-off     +14.5  0     -2.5   0        0         9376   55,349  738e1c9
3   hold_margin.rst           routing      +14.9  0     +11.6  0        0         9668   59,046  537a265
3   hold_margin.rst           sign-off     +22.0  0     +12.3  0        0         9668   59,046  eb56e37
4   clock_eco.rst             eco          +14.9  0     +6.6   0        0         9671   59,055  b2f9788
4   clock_eco.rst             sign-off     +22.0  0     +9.3   0        0         9671   59,055  b2f9788
5   spares.rst                eco          +13.8  0     +8.3   0        0         9810   60,098  3b91eaf
5   spares.rst                sign-off     +18.5  0     +10.3  0        0         9810   60,098  3b91eaf
6   reclose.rst               eco          +11.2  0     +5.2   0        0         9812   60,008  cd80105
6   reclose.rst               sign-off     +23.4  0     +6.0   0        0         9812   60,008  5b635b1
7   hold_census.rst           eco          +13.5  0     +6.4   0        0         9426   54,606  64c3760
7   hold_census.rst           sign-off     +25.4  0     +6.4   0        0         9426   54,606  64c3760
8   hold_census.rst           eco          +14.1  0     +7.0   0        0         9356   54,282  d12b587
8   hold_census.rst           sign-off     +22.8  0     +6.9   0        0         9356   54,282  d12b587
9   eco1.rst                  eco1         +14.1  0     +7.0   0        0         9356   54,282  5c91f3e
9   eco1.rst                  sign-off     +22.8  0     +6.9   0        0         9356   54,282  5c91f3e
10  grade_trial.rst           placement    +13.6  0     +24.3  n/a      n/a       9277   54,364  0c4e7de
10  grade_trial.rst           trial tree   -8.7   -70.3 -35.4  n/a      n/a       9476   55,357  0c4e7de
11  grade_trial.rst           placement    +10.0  0     +23.4  n/a      n/a       9300   54,399  ac5cd07
11  grade_trial.rst           trial tree   -14.7  -320  -45.6  n/a      n/a       9479   55,285  ac5cd07
11  grade_trial.rst           tree stage   +14.4  0     +6.1   n/a      n/a       9542   55,888  ac5cd07
12  grade_retiming.rst        placement    +52.8  0     +23.4  n/a      n/a       9476   54,610  41499a1
12  grade_retiming.rst        trial tree   +35.8  0     -19.4  n/a      n/a       9679   55,683  41499a1
12  grade_route.rst           eco          +15.6  0     +7.9   0        0         9810   57,686  94e8354
12  signoff_2.0.rst           sign-off     +23.9  0     +7.9   0        0         9810   57,686  4d13bf8
13  one_lane_trial.rst        placement    +91.7  0     +23.8  0        n/a       6531   39,118  a9a2994
13  one_lane_trial.rst        trial tree   +76.3  0     -39.2  n/a      n/a       6660   39,778  a9a2994
14  one_lane_pass1.rst        eco          +29.5  0     +8.8   0        0         6642   38,114  a225113
14  one_lane_pass1.rst        sign-off     +39.5  0     +8.8   0        0         6642   38,114  a225113
14  one_lane_pass1.rst        SO-7         +39.5  0     +8.8   0        0         6642   38,114  a225113
14  release.rst               SO-8         +39.5  0     +8.8   0        0         6642   38,114  f27a714
15  vt_swap_one_lane.rst      swap         +20.0  0     +8.6   0        0         6642   38,114  1a7cae5
15  vt_swap_one_lane.rst      sign-off     +21.2  0     +8.6   0        n/a       6642   38,114  1a7cae5
16  clock_power_one_lane.rst  tree stage   +23.9  0     +7.8   n/a      n/a       6576   37,492  ed4a279
16  clock_power_one_lane.rst  eco          +11.1  0     +8.2   0        0         6596   37,856  ed4a279
17  power_recovery.rst        eco          +32.3  0     +10.1  0        0         6696   38,371  5200d28
18  power_recovery.rst        swap         +20.0  0     +10.1  0        0         6696   38,371  4fae241
19  power_recovery.rst        eco          +41.1  0     +8.5   0        0         6662   38,532  0e746a2
19  power_recovery.rst        swap         +20.0  0     +8.4   0        0         6662   38,532  0e746a2
19  power_recovery.rst        SO-9         +21.9  0     +8.2   0        0         6662   38,532  8fb612b
20  defects.rst               eco          +14.4  0     +7.6   0        0         9795   56,930  c254678
20  defects.rst               SO-10        +20.5  0     +7.3   0        0         9795   56,930  ad14c3a
21  defects.rst               eco          +41.2  0     +8.0   0        0         6708   38,789  c254678
21  defects.rst               swap         +20.0  0     +7.9   0        0         6708   38,789  c254678
21  defects.rst               SO-11        +22.9  0     +7.7   0        0         6708   38,789  f217dda
20  defects.rst               SO-12        +20.5  0     +7.3   0        0         9795   56,930  6f342e3
20  defects.rst               SO-13        +20.5  0     +7.3   0        0         9795   56,930  acfe000
21  defects.rst               SO-14        +22.9  0     +7.7   0        0         6708   38,789  acfe000
22  scan_numbers.rst          eco          +47.4  0     +9.2   0        0         6717   38,858  40a2355
22  scan_numbers.rst          swap         +20.0  0     +9.1   0        0         6717   38,858  40a2355
22  scan_numbers.rst          SO-15        +24.0  0     +8.8   0        0         6717   38,858  24ae8ab
20  scan_numbers.rst          SO-16        +20.5  0     +7.3   0        0         9795   56,930  c5989d6
=== ========================= ============ ====== ===== ====== ======== ========= ====== ======= =======

The whole sign-off run of row 3 (commit eb56e37, layout of commit 537a265) ended SIGNOFF PASS with 28
checks passed, while the project's clock schedule check still failed. The whole run of row 4 (commit
b2f9788, SO-2) ended SIGNOFF PASS with 28 checks passed and every project check passing, and
runs/signoff.csv and runs/signoff_excerpt.txt held its figures and summary lines until SO-3.
Row 5 adds the spare cells. Its sign-off row is a run of the twelve checks that spares can
disturb (SIGNOFF PARTIAL, all passed), not a whole run. Row 6 is the re-closed layout: the macro port
clock gates, the wider grid and the spare cells, from synthesis on. Its whole sign-off run SO-3 (commit
5b635b1, with the feed points of the worst bump offset of runs/ir_alignment.rst) ended SIGNOFF PASS with
28 checks passed, and every project check passed on the same layout. runs/signoff.csv holds its
figures and runs/signoff_excerpt.txt its summary lines. runs/ir_alignment.rst records the IR drop over
the bump offsets: the first-pass study, the power split, the grid trials and the offset study of row 6.

Rows 7 and 8 are the hold recovery of release 1.1 (runs/hold_census.rst): row 7 re-stitches the scan
chains along the clock tree and repairs hold with the margins of the correlation; row 8 adds the kit's
hold cells, a hold ECO on the extracted wires and the setup aim of -4 ps. Each sign-off row is a whole
run (SIGNOFF PASS, 28 checks); that of row 8 is SO-4, whose figures runs/signoff.csv and
runs/signoff_excerpt.txt now hold, and every project check passed on its layout. runs/worst_paths.rst
gives the worst paths of rows 6 and 8.

Row 9 is release 1.2, the metal-only ECO of STATUS.dropped on the layout of row 8 (runs/eco1.rst). Its
eco1 row is the ECO stage's own timing on its extraction, and its sign-off row the whole run SO-5 of
signoff/bia_slice_eco1.toml (SIGNOFF PASS, 30 checks), whose figures runs/signoff.csv holds under
bia_slice-eco1 and whose summary lines are in runs/signoff_excerpt_eco1.txt.

Rows 10 and 11 are the trials of the 1.2 GHz grade (runs/grade_trial.rst): the RTL with release 1.2's
function at 833 ps through synthesis, placement, the spare cells and the trial clock tree, with no
retiming. Row 10 let the floorplan size the die from the netlist; row 11 holds release 1.2's outline and
pins, and adds the tree stage with its repair. A placement row has ideal clocks and its hold the func SS
scene; a trial tree row has propagated clocks before any repair, and its hold is the worst scene (shift
SS). Row 11's TNS is -320.2 ps. No sign-off check ran on either.

Row 12 is release 2.0, the 1.2 GHz grade: the retimed RTL of runs/grade_retiming.rst (its last step,
with the lanes' next-head register) at placement and on the trial tree, and run D of runs/grade_route.rst
through the tree, routing and the eco stage under the grade's grid. Placement and trial tree rows are
read as those of row 11. Its sign-off row is SO-6, the whole run on the layout that a clean clone of
the commit named built (runs/signoff_2.0.rst); runs/signoff.csv holds its figures under bia_slice.

Row 13 is the one-lane derivative bia_slice_one_lane at 1.0 ns (runs/one_lane_trial.rst), with its
configuration sized to 16 beamlets, on an outline that the floorplan derives from its netlist. Its
placement row's overflow is that of the global routes of ``make congestion``, and its rows are read as
those of row 11. No sign-off check but the early run ran on it.

Row 14 is the derivative's first full pass (runs/one_lane_pass1.rst) and its whole sign-off runs SO-7
and SO-8. Release 3.0 fixes its outline and pins in files that the floorplan places, and ``make final``
at commit 6cd4b4e rebuilt the same final DEF (SHA-256 eec63d66...), so its SO-8 row, the whole run at
commit f27a714 with the locked outline goal and the bumps at 25 x 32.5 um, judges the same layout
(runs/release.rst).

Row 15 is the threshold swap on row 14's routed database (runs/vt_swap_one_lane.rst). Its sign-off row
is sign-off's slack, electrical and clocks checks alone (``--only``, SIGNOFF PARTIAL, all passed), not a
whole run.

Row 16 is a trial of the trees' roots sized by their load (TREE_ROOT_SIZED=1) on row 14's placement
(runs/clock_power_one_lane.rst), with the flow of that commit and the setting given to make.

Rows 17 to 19 are release 3.1, the derivative's power recovery on release 3.0's outline, pins and grid
(runs/power_recovery.rst): row 17 the RTL with LOW_POWER = 1 through release 3.0's flow, row 18 with the
threshold swap after the eco, and row 19 with each tree's root sized by its load as well, whose layout
(final DEF SHA-256 0b1af80c...) ``make final DESIGN=bia_slice_one_lane`` rebuilds at commit 89ad3ee. SO-9
is the whole sign-off run with --record on row 19's layout.

Rows 20 and 21 are releases 2.1 and 3.2: the two levels laid out anew from the RTL with three defects
mended, by the flow of releases 2.0 and 3.1 (runs/defects.rst). SO-10 to SO-14 are whole sign-off runs
with --record on them; the defect bench changed after SO-10, SO-11 and SO-12 to catch survivors of their
mutant draws, and SO-13 and SO-14 are the releases' runs.

Row 22 is release 3.3: the derivative laid out anew from the RTL with the unpacker's scan end mended, by
the same flow on release 3.1's outline, pins and grid (runs/scan_numbers.rst). SO-15 is the whole
sign-off run with --record on its layout. SO-16 is the two-lane configuration's whole run, with the new
defect-bench run, on row 20's layout, which main still builds.

On the first layout, ``make signoff`` from a clean clone of commit 21890e6 rebuilt the layout in about
four minutes to a final DEF byte-identical with that of row 4, passed every project check (clocks,
shares, floorplan, scan shift, four-state, hand-off views) and ended SIGNOFF PASS with the record check
passing against the SO-2 figures of runs/signoff.csv, in 20 min 48 s on this machine. The lock check read not applicable there, because that clone had no
locked limits beside it; it passed in the runs of rows 3 and 4.

On the re-closed layout, ``make signoff`` from a clean clone of the release commit 361d484 rebuilt a final
DEF byte-identical with that of row 6, passed every project check and ended SIGNOFF PASS with the record
check passing against the SO-3 figures, in 48 min 28 s; ``signoff run --release`` then ended SIGNOFF PASS
with nothing pending (runs/release.rst).
