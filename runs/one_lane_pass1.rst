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
the bump offset study. This first run ended SIGNOFF FAIL with 29 checks passed and one failed: the record check,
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

The record check was the only miss. After the bump offset study below, the bump file took its worst
offset, 65 x 30 um, and a second whole run on the same layout with ``--record`` (SO-7,
``signoff run signoff/bia_slice_one_lane.toml --record -j 8``, 47 minutes) ended SIGNOFF PASS with 29
checks passed and wrote the derivative's rows of runs/signoff.csv; frozen, antenna, rebuilt, levels and
record did not apply. Its figures equal those of the first run but for the IR drop, 1.717% (12.0 mV) on
VSS and 0.994% on VDD at that offset. runs/signoff_excerpt_one_lane.txt holds its verdict lines.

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
                    group within 10.0 ps of its plan (bank_loop, shift SS) at SS, TT and FF in both
                    modes (9.3 ps in func)
check-shares        outline 149.472 x 106.656 um, ratio 1.401; 922 hold buffers, 0.91% of the
                    standard-cell area (target under 8%, aim under 2%); SLVT 14.3% of the cells
check-floorplan     134 checks passed, none failed
scan-shift          16 chains, 10,143 flip-flops, each chain's pattern after its length
flat-timing         every mode and corner with the clock gates opened: setup +29.7 ps (func SS),
                    hold +8.8 ps (FF)
xcheck              no control output unknown after reset (and ``make xcheck-selftest`` fails on an
                    fs_valid without reset, as it must)
check-trims         FAIL at this pass: the check found no trim on the layout and refused to pass with
                    nothing to judge. The tree stage left every group within tolerance, so no trim was
                    put in. The check now reads the tree stage's log, the eco stage's report and the
                    final DEF, and on this layout prints NOT APPLICABLE (section Cell counts and trims)
=================== ===============================================================================

Bump offset study
-----------------

``make ir-study DESIGN=bia_slice_one_lane`` runs sign-off's ir check of the derivative's configuration
(3 mW a bank, 1 mW the table, the logic's power on the derivative's workload) once for each offset of
the assumed 40 um bump grid, with VDD and VSS alternating, on the final layout of this run. A shift of
40 um swaps the nets, so offsets of 0 to 70 um in x and 0 to 30 um in y on a 10 um grid cover the whole
80 x 80 um range, and 8 more offsets refine the two worst points of that grid (30 and 70 um by 30 um) by
5 um. All 40 runs pass, the worst being 1.717% (12.0 mV) on VSS at 65 x 30 um and 1.615% on VDD at 70 x
30 um, against the limit of 3%. The drop moves by up to 0.8 points between neighbouring offsets 5 um
apart, where a bump row or column starts or stops feeding the straps along the block's edges, and the
offsets between the samples were not run. The bump file of the sign-off configuration now takes 65 x 30
um (signoff/bia_slice_one_lane.bumps.toml, written by scripts/bump_sources.py).

The runs shared the machine with the sign-off run. Fifteen of them were run again, because a full disk
had left their reports empty or stopped their compile, or because two runs had met in one folder. The
table below is printed by scripts/ir_table.py from the 40 reports::

   dx um  dy um  drop %  drop mV  ir     VDD %   VSS %  worst node
       0      0   1.062     7.43  pass   1.062   0.806  u_slice.g_bank[3].u_bank.u_ram.u_macro, VDD
       0     10   0.907     6.35  pass   0.907   0.758  u_slice.g_bank[3].u_bank.u_ram.u_macro, VDD
       0     20   1.067     7.47  pass   1.067   0.808  u_slice.g_bank[7].u_bank.u_ram.u_macro, VDD
       0     30   1.332     9.32  pass   1.318   1.332  clkbuf_0__10871_, VSS
      10      0   0.855     5.99  pass   0.855   0.745  u_slice.g_bank[3].u_bank.u_ram.u_macro, VDD
      10     10   0.748     5.23  pass   0.748   0.692  u_slice.g_bank[3].u_bank.u_ram.u_macro, VDD
      10     20   0.868     6.08  pass   0.868   0.741  u_slice.g_bank[7].u_bank.u_ram.u_macro, VDD
      10     30   1.133     7.93  pass   1.063   1.133  clkbuf_0__10871_, VSS
      20      0   0.810     5.67  pass   0.810   0.759  clkbuf_leaf_31__10727_, VDD
      20     10   0.762     5.33  pass   0.762   0.689  clkbuf_leaf_31__10727_, VDD
      20     20   0.763     5.34  pass   0.763   0.756  _52782_, VDD
      20     30   0.920     6.44  pass   0.920   0.919  u_slice.g_bank[7].u_bank.u_ram.u_macro, VDD
      25     30   1.667    11.67  pass   0.864   1.667  u_slice.g_bank[7].u_bank.u_ram.u_macro, VSS
      30      0   1.375     9.63  pass   0.876   1.375  clkbuf_0__10871_, VSS
      30     10   1.231     8.61  pass   0.807   1.231  clkbuf_0__10871_, VSS
      30     20   1.365     9.55  pass   0.799   1.365  u_slice.g_bank[7].u_bank.u_ram.u_macro, VSS
      30     25   1.382     9.68  pass   0.897   1.382  u_slice.g_bank[7].u_bank.u_ram.u_macro, VSS
      30     30   1.584    11.09  pass   1.584   1.511  u_slice.g_bank[3].u_bank.u_ram.u_macro, VDD
      30     35   1.427     9.99  pass   1.427   0.847  u_slice.g_bank[3].u_bank.u_ram.u_macro, VDD
      35     30   1.489    10.42  pass   1.439   1.489  u_slice.g_bank[7].u_bank.u_ram.u_macro, VSS
      40      0   1.140     7.98  pass   0.924   1.140  clkbuf_0__10871_, VSS
      40     10   1.041     7.29  pass   0.848   1.041  clkbuf_0__10871_, VSS
      40     20   1.130     7.91  pass   0.768   1.130  u_slice.g_bank[7].u_bank.u_ram.u_macro, VSS
      40     30   1.301     9.11  pass   1.301   1.296  u_slice.g_bank[3].u_bank.u_ram.u_macro, VDD
      50      0   0.961     6.73  pass   0.820   0.961  clkbuf_0__10871_, VSS
      50     10   0.868     6.08  pass   0.784   0.868  clkbuf_0__10871_, VSS
      50     20   0.946     6.62  pass   0.752   0.946  u_slice.g_bank[7].u_bank.u_ram.u_macro, VSS
      50     30   1.103     7.72  pass   1.046   1.103  u_slice.g_bank[7].u_bank.u_ram.u_macro, VSS
      60      0   0.782     5.48  pass   0.678   0.782  u_slice.g_bank[3].u_bank.u_ram.u_macro, VSS
      60     10   0.724     5.07  pass   0.663   0.724  u_slice.g_bank[3].u_bank.u_ram.u_macro, VSS
      60     20   0.789     5.52  pass   0.715   0.789  u_slice.g_bank[7].u_bank.u_ram.u_macro, VSS
      60     30   0.930     6.51  pass   0.930   0.922  clkbuf_leaf_31__10727_, VDD
      65     30   1.717    12.02  pass   0.994   1.717  clkbuf_0__10871_, VSS
      70      0   1.364     9.54  pass   1.364   0.770  u_slice.g_bank[3].u_bank.u_ram.u_macro, VDD
      70     10   1.211     8.48  pass   1.211   0.728  u_slice.g_bank[3].u_bank.u_ram.u_macro, VDD
      70     20   1.376     9.63  pass   1.376   0.773  u_slice.g_bank[7].u_bank.u_ram.u_macro, VDD
      70     25   1.487    10.41  pass   1.487   0.856  u_slice.g_bank[7].u_bank.u_ram.u_macro, VDD
      70     30   1.615    11.31  pass   1.615   1.575  u_slice.g_bank[7].u_bank.u_ram.u_macro, VDD
      70     35   1.444    10.11  pass   1.031   1.444  clkbuf_0__10871_, VSS
      75     30   1.535    10.74  pass   1.463   1.535  clkbuf_0__10871_, VSS
  rail VDD at 70 30: 1.615
  rail VSS at 65 30: 1.717
  worst 65 30 1.717 12.02

Cell counts and trims
---------------------

Two cell counts of the same netlist appear in the records. Synthesis reports 34,468 cells
(build/bia_slice_one_lane/synth/results.rpt), which counts every instance of the netlist, the nine SRAM
macros included (eight fakeregfile_128x64 banks and one fakeram_256x64 table). Sign-off's figure
synth_cells, 34,459 in SO-7, is nine fewer, the count of standard cells alone. The same difference of one
a macro holds for release 2.0, with 50,992 instances against sign-off's 50,982 and ten macros. Sign-off's
size item prints a third count, 34,441 cells "buffers and ties aside" (figure logic_cells, not
recorded), which leaves out the netlist's 16 BUFx2 and its two tie cells. The README and the release
notes use synth_cells, synthesized standard cells without the macros.

``make check-trims DESIGN=bia_slice_one_lane`` on this layout prints::

   NOT APPLICABLE: no clock trim in build/bia_slice_one_lane/logs/cts.log, build/bia_slice_one_lane/reports/eco.txt and build/bia_slice_one_lane/final/bia_slice_one_lane.def, so no trim slew is judged

and exits 0. ``make check-trims-selftest DESIGN=bia_slice_one_lane`` fails the check on a tree log cut
before its slack report, on a DEF with a buffer renamed trim_0_99, on a log that names trim_0_98, and on
an RVT BUFx2 inserted ahead of bank 0's read clock under a clock-path limit of 20 ps (136.4 ps of slew).
On release 2.0's layout the check passes its 19 SLVT trims, 12 from the tree and 7 from the eco, and the
selftest fails on the same cases and on a loop trim swapped to an RVT hold cell.

Offsets between the samples
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 10 um grid and its 5 um refinement left the offsets between samples unrun, while the drop moved by up
to 0.8 points between neighbours 5 um apart. ``make ir-study`` now adds 16 offsets 2.5 um around the two
worst samples, 65 x 30 um and 25 x 30 um (flow/ir.mk), and all 56 runs pass on the same layout (the 40
earlier reports and 16 new ones, on a second build folder whose final DEF is the same, SHA-256
eec63d66...). The worst is now 1.765% (12.4 mV) on VSS at 25 x 32.5 um, under bank 7, and VDD stays
at 1.615% at 70 x 30 um. The new points, from the table of scripts/ir_table.py::

    dx um  dy um  drop %  drop mV  ir     VDD %   VSS %  worst node
     22.5   27.5   0.798     5.58  pass   0.798   0.797  _52782_, VDD
     22.5     30   0.938     6.57  pass   0.880   0.938  u_slice.g_bank[3].u_bank.u_ram.u_macro, VSS
     22.5   32.5   0.921     6.45  pass   0.847   0.921  u_slice.g_bank[3].u_bank.u_ram.u_macro, VSS
       25   27.5   1.639    11.47  pass   0.829   1.639  u_slice.g_bank[7].u_bank.u_ram.u_macro, VSS
       25     30   1.667    11.67  pass   0.864   1.667  u_slice.g_bank[7].u_bank.u_ram.u_macro, VSS
       25   32.5   1.765    12.36  pass   0.870   1.765  u_slice.g_bank[7].u_bank.u_ram.u_macro, VSS
     27.5   27.5   1.613    11.29  pass   0.886   1.613  u_slice.g_bank[7].u_bank.u_ram.u_macro, VSS
     27.5     30   1.649    11.54  pass   1.568   1.649  u_slice.g_bank[7].u_bank.u_ram.u_macro, VSS
     27.5   32.5   1.733    12.13  pass   1.466   1.733  u_slice.g_bank[7].u_bank.u_ram.u_macro, VSS
     62.5   27.5   0.875     6.12  pass   0.817   0.875  u_slice.g_bank[7].u_bank.u_ram.u_macro, VSS
     62.5     30   0.944     6.61  pass   0.916   0.944  u_slice.g_bank[7].u_bank.u_ram.u_macro, VSS
     62.5   32.5   0.968     6.78  pass   0.883   0.968  u_slice.g_bank[7].u_bank.u_ram.u_macro, VSS
       65   27.5   1.254     8.78  pass   0.792   1.254  u_slice.g_bank[3].u_bank.u_ram.u_macro, VSS
       65     30   1.717    12.02  pass   0.994   1.717  clkbuf_0__10871_, VSS
       65   32.5   1.702    11.91  pass   0.953   1.702  clkbuf_0__10871_, VSS
     67.5   27.5   1.495    10.46  pass   1.495   1.313  u_slice.g_bank[7].u_bank.u_ram.u_macro, VDD
     67.5     30   1.688    11.82  pass   1.604   1.688  clkbuf_0__10871_, VSS
     67.5   32.5   1.674    11.72  pass   1.600   1.674  clkbuf_0__10871_, VSS
     rail VDD at 70 30: 1.615
     rail VSS at 25 32.5: 1.765
     worst 25 32.5 1.765 12.36

The largest step between neighbouring samples of the whole study, at any spacing, is 0.84 points
(0.921% at 22.5 x 32.5 um against 1.765% at 25 x 32.5 um), where a bump column starts to feed the straps
west of bank 7. The drop at an offset between samples is therefore taken as at most the worst sample
plus that step, 1.765 + 0.84 = 2.61%, under the limit of 3%. The bound rests on the steps seen, not on a
proof that the drop moves no faster between samples than across them. The bump file of the sign-off configuration takes the new worst
offset, 25 x 32.5 um (``make bumps``).

Survivors of the mutant draw
----------------------------

The draw left seven survivors. runs/one_lane_bench.rst gives each its run or its argument.

Not run
-------

- Hand-off views of the derivative (Liberty, abstract, SDC per mode); they come with its release.
- Sign-off's DRC beyond its 36 sampled windows; the router's own check covered the whole block.
- Other seeds of the mutant draw.
