Grid for the 1.2 GHz grade
==========================

The 1.2 GHz grade runs clk_core at 833 ps on release 1.2's layout. Its supply grid is the one that release
1.0 took from the grid trials of runs/ir_alignment.rst (trial v5): M7 0.544 um every 4.32 um, M8 and M9
2.0 um every 6.0 um, core M5 and M6 every 5.376 um, and over each macro M5 0.12 um every 2.16 um and M6
0.288 um every 2.688 um. The bump pattern (40 um pitch, VDD and VSS alternating) and the M8 and M9 mesh are
fixed by the released layouts, and the limit is 3% of 0.7 V (21.0 mV) on each rail. The grade's target is
3% at the worst bump offset, 50 um by 33.1 um, and at its 13 neighbours of runs/ir_alignment.rst (Release
1.1: the worst offset and its neighbours) with the macro figures scaled to the clock, and sign-off's own
check with the locked macro figures must pass too.

This record measures release 1.2 at the grade's period, follows the drop by grid trials, and gives the grid
that meets the target. Every figure is sign-off's ir check (``signoff run ... --only ir``), each run with
its own --out, on the bench's workload at design.json's period of 0.833 ns, steady traffic, corner TT.

Macro figures
-------------

The locked limits (signoff/bia_slice.limits.toml, [power] macro_mw) add 3 mW to each tile bank and 1 mW to
each table, and a configuration that includes them can't change them. The scaled figures, 3.6 mW and
1.2 mW, are run from a study configuration that ``scripts/ir_grade_config.py --scale 1.2`` writes into the
build folder: a copy of the locked limits with every macro_mw entry multiplied by 1.2, and the rest of
signoff/bia_slice.toml up to its faults. It includes no locked limits, so its lock check fails and no run
of it can be a sign-off. It is named bia_slice-grade-ir and was run with ``--only ir`` alone. A generated
file was chosen over a committed one so that the IR limit, corner and feed points stay those of the
sign-off configuration, whatever changes in it later.

Release 1.2 at 833 ps
---------------------

Release 1.2's routed block (commit 7559243, its final DEF and the synthesized netlist of its build) at the
worst offset:

==================== ========= ========= ====================== ======================
Macro figures        Power     VDD       VSS                    Estimate
==================== ========= ========= ====================== ======================
locked (3.0, 1.0 mW) 99.1 mW   1.928%    3.298% (23.1 mV), fail 98.8 mW, about 3.3%
scaled (3.6, 1.2 mW) 104 mW    2.042%    3.488% (24.4 mV), fail 104 mW, about 3.5%
==================== ========= ========= ====================== ======================

The power is the solver's total (``Total power : 9.91e-02 W`` and ``1.04e-01 W`` in ir/VSS.log). Without
the adders power/instances.tsv sums to 73.1 mW, of which the bank views draw 6.4 to 6.6 mW each and the
tables 0.86 mW, so a bank draws 10.2 mW at the scaled figures. Both runs agree with the estimates.

::

  fail drop/VSS: 3.4881 % (at most 3), 24.4 mV at g_bank[7].u_bank.u_ram.u_macro (167.3, 18.72)

Where the drop lies
-------------------

The worst node is the supply node of bank 7 at the south-east corner, on VSS, as at 1 GHz. At this offset
the nearest VSS bumps stand at about (96.8, 35.1) um and (136.8, 75.1) um, 72 and 64 um from the bank, and
the VSS column at x = 176.8 um lies off the die, where its pad covers no VSS strap (the east VSS strap of
M9 is at 166.16 um). Bank 7's return current therefore crosses 64 um of the grid or more.

``scripts/ir_split.py`` divides the drop at a macro's node in two. The cells in a ring 3 um wide around
the macro hang on the same M7 straps and draw little current each, so their mean drop stands for the grid
at the macro's edge (the mesh, M7 and the cells' stacks), and the rest is the drop inside the macro's grid
(M6, M5, the V4 to V6 arrays and the M4 pins). On release 1.2 at the scaled figures bank 7 reads 24.4 mV
on VSS: 19.2 mV at its edge (ring of 967 cells, 16.1 to 21.2 mV) and 5.2 mV inside. On VDD it reads
14.3 mV, 8.4 mV at the edge and 5.9 mV inside. ``scripts/ir_map.py`` ranks bank 7 (24.4 mV), the top-level
cells beside it (21.8 mV), bank 7's own cells (21.6 mV), the drain (21.0 mV) and bank 6 (20.2 mV) worst,
all in the south-east of the die.

Grid trials
-----------

Each trial rebuilds the supply straps of release 1.2's routed database with ``flow/grid_trial.tcl`` (the
sizes from the environment) and runs the study configuration on the DEF, which keeps the signal wires as
they are. With no size given the script writes release 1.2's final DEF byte for byte (SHA-256
46ac64ac...). M8 and M9 stay as released. The table gives both rails at the worst offset with the scaled
figures, VSS at bank 7 split as above, and the share of the routing tracks that the straps take over the
banks and elsewhere (``scripts/ir_tracks.py``; a track is taken where a strap, widened by the wide-metal
spacing of 0.072 um and half a minimum wire, covers it).

===== ============================================= ====== ====== ============= =========== =========== ===========
Trial Grid (change from release 1.2)                VDD    VSS    VSS edge,     M5 tracks   M6 tracks   M7 tracks
                                                                  inside mV     banks/else  banks/else  banks/else
===== ============================================= ====== ====== ============= =========== =========== ===========
v5    release 1.2                                   2.042% 3.488% 19.2, 5.2     27% / 11%   28% / 15%   33% / 30%
v6    M7 every 2.16 um                              1.750% 3.020% 16.7, 4.5     27% / 11%   30% / 16%   64% / 61%
v7    core M6 0.544 um every 2.688 um               1.883% 3.226% 17.5, 5.0     27% / 11%   28% / 42%   33% / 31%
v8    macro M5 every 1.08 um, macro M6 0.544 um     1.808% 3.305% 19.0, 4.2     50% / 12%   47% / 16%   33% / 30%
v9    v6, v7 and v8                                 1.426% 2.597% 14.8, 3.4     50% / 13%   49% / 45%   65% / 61%
v10   v6 and v8                                     1.555% 2.855% 16.4, 3.6     50% / 12%   49% / 17%   65% / 61%
v11   v8, M7 every 2.88 um                          1.580% 3.075% 17.3, 4.3     50% / 12%   47% / 17%   48% / 45%
v12   v7 and v8, M7 every 2.88 um                   1.447% 2.813% 15.6, 4.1     50% / 13%   47% / 44%   48% / 45%
v13   v6, macro M6 0.544 um (macro M5 as released)  1.707% 2.979% 16.5, 4.3     27% / 11%   46% / 17%   65% / 61%
===== ============================================= ====== ====== ============= =========== =========== ===========

Four fifths of the drop lies above the bank, so the first round changed the three layers that carry the
current there and below. Doubling M7 (v6) took 2.5 mV off the edge and 0.7 mV inside: M7 runs north and
south like M9, and at 2.16 um it raises the north-south conductance of M7 and M9 together by about a
quarter, while over the bank it halves the length over which the macro's M6 straps carry current to an M7
strap. Wider core M6 (v7) adds to M8 in the east-west direction and took 1.7 mV off the edge. The macro
grid (v8) took 1.0 mV off the inside, through twice as many V4 and V5 arrays and wider M6, and little off
the edge. The three together (v9) take 6.2 mV off bank 7, against 6.4 mV for the sum of their parts, and
reach 2.60%.

The second round looked for the least costly pair that meets 3% with margin. M7 every 2.88 um (v11) with
the macro grid misses by 0.08 points, and needs the core M6 of v7 as well to pass (v12). M7 every 2.16 um
with the macro grid (v10) passes by 0.15 points and leaves core M6 as released. Keeping the macro M5 as
released (v13) passes by 0.02 points only, too little for a layout whose signal wires must still be
routed anew under the straps.

Even with every change of v9 the edge of bank 7 stays at 14.8 mV. That part is carried by the M8 and M9
mesh, which is already at the widest strap that the kit allows (2.0 um, MAXWIDTH of M8 and M9) at the 1.0
um spacing of wide metal, so 6.0 um is the tightest pitch for the two nets, and by the 64 um or more from
bank 7 to the nearest VSS bump at this offset.

Routing tracks
--------------

Release 1.2's signal wires use 55.1 mm on M5, 27.5 mm on M6 and 18.6 mm on M7 (sign-off's wire lengths of
SO-5), which is 12.3%, 8.2% and 5.5% of each layer's tracks. Over the banks they use 2.7% (1,277 um),
6.1% (2,151 um) and 0.7% (260 um). The trial DEFs keep release 1.2's wires, so ``scripts/ir_tracks.py``
also gives the length of them that lies on tracks a trial takes, which a routing under that grid must move:

===== ========= ========= =========
Trial M5        M6        M7
===== ========= ========= =========
v6    0 um      105 um    8,425 um
v7    8 um      9,739 um  0 um
v8    916 um    1,043 um  0 um
v9    924 um    11,098 um 8,436 um
v10   916 um    1,198 um  8,425 um
v11   916 um    1,065 um  8,880 um
v12   924 um    10,823 um 8,885 um
v13   0 um      1,149 um  8,425 um
===== ========= ========= =========

The grade's grid (v10) takes 61% of the M7 tracks away from the banks, against 30% in release 1.2, which
leaves 39% for a signal use of 5.5%, and M7 over the banks carries almost no signal wire. Most of M7's
signal wires today run in the gaps of the 4.32 um pitch, so 8.4 mm of them must be rerouted. The macro M5
at 1.08 um is the costly part: 916 um of the 1,277 um of M5 wire over the banks, the approach to the
banks' M4 pins, lies on tracks that it takes.

First choice
------------

The first round chose trial v10: M7 0.544 um every 2.16 um, and over each macro, tables and banks alike,
M5 0.12 um every 1.08 um and M6 0.544 um every 2.688 um, with the rest as released. The trial script then
held it as a named set; section After the review replaces it.

The record first said that at M7 every 2.16 um pdngen leaves out 24 M6 to M7 arrays at x = 84.888 um. The
grid generator's log of v10, rebuilt after the review, gives 12 arrays at x = 84.888 um and 12 at
x = 117.288 um, all on VDD (PDN-0110), where the edge of an M7 strap overlaps the ends of the core M6
straps west of banks 0 and 1 by 8 and 24 nm. They are left out of v6, v9, v10 and v13 alike, so the
figures of those trials, and the offsets below, were read on a grid with those VDD straps unconnected
there.

Offsets of the first choice
---------------------------

``make grade-ir grade-ir-locked BUILD_DIR=build/h4/rel12 IR_JOBS=1`` rebuilt the grade's grid on release
1.2's database and ran the 14 offsets with the scaled figures, and the worst offset with the locked figures
and sign-off's own bump file, four runs at a time on one thread each. Each offset's feed points come from
``scripts/bump_sources.py`` on the grade's DEF; at 50 um by 33.1 um they equal
signoff/bia_slice.bumps.toml, since M9 is unchanged.

============ ======= ======= ===================== =============
Offset um    VDD     VSS     Worst node            Release 1.1,
                                                   VDD and VSS
============ ======= ======= ===================== =============
45, 30       1.40%   1.38%   bank 7, VDD           1.52%, 1.50%
45, 33.1     1.50%   1.41%   bank 7, VDD           1.66%, 1.52%
45, 35       1.17%   0.95%   clock buffer, VDD     1.05%, 1.00%
47.4, 30     1.40%   2.71%   bank 7, VSS           1.52%, 2.76%
47.4, 33.1   1.50%   2.84%   bank 7, VSS           1.66%, 2.88%
48.5, 33.1   1.56%   2.84%   bank 7, VSS           1.70%, 2.88%
50, 30       1.43%   2.73%   bank 7, VSS           1.55%, 2.78%
50, 33.1     1.56%   2.85%   bank 7, VSS           1.70%, 2.90%
50, 35       1.19%   1.75%   bank 3, VSS           1.09%, 1.81%
51.5, 33.1   1.47%   2.77%   bank 7, VSS           1.60%, 2.81%
53, 33.1     1.47%   2.77%   bank 7, VSS           1.60%, 2.81%
55, 30       1.40%   2.47%   bank 7, VSS           1.50%, 2.55%
55, 33.1     1.56%   2.59%   bank 7, VSS           1.68%, 2.67%
55, 35       1.50%   1.54%   bank 3, VSS           1.61%, 1.62%
============ ======= ======= ===================== =============

Every offset passes. The worst is again 50 um by 33.1 um, 2.855% (20.0 mV) on VSS at bank 7, the same
figure as trial v10, with 0.145 points of margin; build/h4/rel12/grid_grade/study.txt holds the table of
``scripts/ir_table.py``. The last column gives release 1.1's grid at 1 GHz with the locked figures
(runs/ir_alignment.rst). At 833 ps with the scaled figures, the grade's grid reads 0.04 to 0.08 points
less on VSS than release 1.1 did at every offset.

With the locked figures and signoff/bia_slice.bumps.toml, sign-off's own configuration passes at 99.1 mW:

::

  PASS  ir           2 of 2 items passed, 856 s
  drop/VDD 1.5026 % (at most 3), 10.5 mV at hold5387 (160.812, 18.63)
  drop/VSS 2.6996 % (at most 3), 18.9 mV at g_bank[7].u_bank.u_ram.u_macro (167.3, 18.72)

One run outside the 14 took the free thread of the last round: the worst VDD offset of the study, 10.4 um
by 33.1 um, with the scaled figures on the grade's grid, read 2.777% (19.4 mV) on VDD at a hold buffer
beside bank 7 (hold5387 at 160.8, 18.6 um) and 1.46% on VSS, against 2.79% on VDD for release 1.0 at
1 GHz. It passes, with 0.22 points of margin.

After the review
----------------

A review of the grid (doc/design_review.rst, rows W1 to W8) found that v10's figures were read with 24 VDD
arrays left out (above), that its macro grid took tracks over the tables for nothing, since the worst node
lies at bank 7, that M7 every 2.16 um left too little M7 beside the tables, and that VDD is worst at an
offset outside the 14 of the target. This round answers those rows.

Release 1.2 was rebuilt from commit 7559243 in a fresh build folder (``make eco``), and its final DEF came
out byte for byte as before (SHA-256 46ac64ac...). ``flow/grid_trial.tcl`` with no size and with v10's sizes
wrote the DEFs of release 1.2 and of v10 byte for byte again (46ac64ac... and f00ee214...). The named sets
now stand in flow/pdn_grid.tcl, which the trial script and the flow both source, and the tables and the
banks get macro grids of their own, so that each can keep or change its sizes. Every trial of this round
keeps the released M7 pitch west of x = 79.2 um and the released macro grid over the tables, and puts M7
every 2.16 um from there east, at an offset where each VDD strap lies wholly over the ends of the core M6
straps west of banks 0 and 1; the grid generator left out no array in any of them.

===== ================================================== ======== ======== ============= ==================
Trial Grid (change from release 1.2)                     VSS at   VDD at   VSS edge,     M5 tracks at banks,
                                                         50, 33.1 10.4,    inside mV     M5 wire displaced
                                                                  33.1
===== ================================================== ======== ======== ============= ==================
v14   M7 every 2.16 um east; bank M5 every 1.08 um,       2.838%   2.777%   16.5, 3.4     50%, 369 um
      bank M6 0.544 um
v15   M7 every 2.16 um east; bank M5 0.216 um every       2.832%   2.770%   16.5, 3.4     36%, 202 um
      2.16 um, bank M6 0.544 um
v16   M7 every 2.16 um east                               2.994%   2.861%   16.7, 4.2     27%, 0 um
v17   as v15 with bank M5 0.312 um                        2.843%   2.768%   16.5, 3.4     45%, 368 um
===== ================================================== ======== ======== ============= ==================

The figures are the scaled ones at the worst VSS offset (50 um by 33.1 um) and at the worst VDD offset
(10.4 um by 33.1 um); at each the other rail reads 1.43 to 1.69%. v14 is v10 with the tables' grid and the
west's M7 as released: it reads 0.017 points below v10 on VSS, so the tables' dense grid and the west's M7
gave nothing at the worst node. Over the banks a wider M5 at the released pitch (v15) reads as well as a
halved pitch (v14), with 36% of the M5 tracks over the banks taken instead of 50% and 202 um of M5 wire
displaced instead of 369 um, since the V4 and V5 arrays gain cuts either way; a still wider M5 (v17) adds
nothing. M7 alone (v16) passes by 0.006 points only.

Tracks taken by the straps, over the banks, over the tables and elsewhere, and release 1.2's signal wire
that lies on them (``scripts/ir_tracks.py``):

======== =================== =================== =================== ========= ========= =========
Trial    M5 banks/tables/    M6 banks/tables/    M7 banks/tables/    M5 wire   M6 wire   M7 wire
         else                else                else                displaced displaced displaced
======== =================== =================== =================== ========= ========= =========
release  27% / 26% / 9%      28% / 30% / 14%     33% / 33% / 30%     0 um      0 um      0 um
v10      50% / 51% / 9%      49% / 50% / 14%     65% / 67% / 61%     916 um    1,198 um  8,425 um
v14      50% / 26% / 9%      48% / 30% / 14%     66% / 33% / 46%     369 um    720 um    4,673 um
v15      36% / 26% / 9%      47% / 30% / 14%     66% / 33% / 46%     202 um    736 um    4,673 um
v16      27% / 26% / 9%      30% / 30% / 14%     66% / 33% / 46%     0 um      57 um     4,673 um
v17      45% / 26% / 9%      47% / 30% / 14%     66% / 33% / 46%     368 um    741 um    4,673 um
======== =================== =================== =================== ========= ========= =========

``scripts/ir_tracks.py --bins`` divides release 1.2's M7 signal wire in each 10 um bin by the M7 track that
a grid leaves free there. With release 1.2's grid the worst bin, x = 30 to 40 um and y = 60 to 70 um beside
the tables, asks 61%; with v10 the bins from y = 50 to 80 um there ask 119 to 129%, more than the free
track; with v15 they ask what they did in release 1.2 (61% at worst), and the worst bin east of x = 79.2 um
asks 41% (x = 80 to 90 um, y = 70 to 80 um).

Release 1.2 routes 3,539 um of clock wire on M7. Of it 1,258 um lies on tracks that v10's straps take, and
995 um on those of v15, so the grade's tree wires must move, and the grade's first routed run is judged on
the clock report too (specification, section Power grid of the grade).

The grade's grid is v15, the set ``grade`` of flow/pdn_grid.tcl:

::

  GRID_M7_EAST_OFFSET=79.196 GRID_M7_EAST_PITCH=2.16 GRID_BANK_M5_WIDTH=0.216 GRID_BANK_M6_WIDTH=0.544

A size given in the environment still wins over the set, and an unknown set stops the script. make's
GRID_SET (release by default) picks the set for the flow, and it and any ``GRID_`` size in the environment
enter every stage's input sum. The flow's grid stage and ``make grade-grid`` fail on any array that the
grid generator leaves out, and remove their output: with M7 every 2.16 um over the whole die
(GRID_M7_EAST_OFFSET=0 GRID_M7_PITCH=2.16) each stopped with "24 via arrays left out of grid set grade".
On main's floorplan of the grade (synthesis at 833 ps, release 1.2's outline and pins), ``make pdn
GRID_SET=grade BUILD_DIR=build/gg THREADS=4`` built the grade's grid with no array left out.

Offsets of the grade's grid
---------------------------

``make -j 13 grade-ir grade-ir-locked BUILD_DIR=build/rel12 IR_JOBS=1`` rebuilt the set ``grade`` on
release 1.2's rebuilt database (the same DEF as trial v15, SHA-256 5af15200...) and ran sign-off's ir check
with the scaled figures at 25 offsets, the 14 of the target around the worst VSS offset and 11 around the
worst VDD offset, and with the locked figures and sign-off's own bump file, 13 runs at a time on one thread
each (about 25 minutes a run). The table is the output of ``scripts/ir_table.py`` as written into
build/rel12/grid_grade/study.txt:

::

   dx um  dy um  drop %  drop mV  ir     VDD %   VSS %  worst node
    10.4    6.8   2.775    19.43  pass   2.775   1.538  clkbuf_0__014329_, VDD
    10.4     10   2.688    18.82  pass   2.688   1.454  clkbuf_0__014329_, VDD
    10.4     30   2.726    19.08  pass   2.726   1.441  hold5387, VDD
    10.4   33.1   2.770    19.39  pass   2.770   1.427  hold5387, VDD
    10.4     35   1.802    12.61  pass   1.802   1.433  clkbuf_0__014329_, VDD
      12     30   2.726    19.08  pass   2.726   1.501  hold5387, VDD
      12   33.1   2.770    19.39  pass   2.770   1.486  hold5387, VDD
      12     35   1.802    12.61  pass   1.802   1.475  clkbuf_0__014329_, VDD
      15     30   2.640    18.48  pass   2.640   1.434  hold5387, VDD
      15   33.1   2.701    18.90  pass   2.701   1.455  hold5387, VDD
      15     35   1.897    13.28  pass   1.897   1.289  clkbuf_0__014316_, VDD
      45     30   1.400     9.80  pass   1.360   1.400  g_bank[6].u_bank.u_ram.u_macro, VSS
      45   33.1   1.465    10.26  pass   1.465   1.429  hold5387, VDD
      45     35   1.158     8.10  pass   1.158   0.946  clkbuf_0__014316_, VDD
    47.4     30   2.684    18.79  pass   1.360   2.684  g_bank[7].u_bank.u_ram.u_macro, VSS
    47.4   33.1   2.812    19.68  pass   1.464   2.812  g_bank[7].u_bank.u_ram.u_macro, VSS
    48.5   33.1   2.812    19.68  pass   1.516   2.812  g_bank[7].u_bank.u_ram.u_macro, VSS
      50     30   2.703    18.92  pass   1.389   2.703  g_bank[7].u_bank.u_ram.u_macro, VSS
      50   33.1   2.832    19.83  pass   1.516   2.832  g_bank[7].u_bank.u_ram.u_macro, VSS
      50     35   1.719    12.03  pass   1.176   1.719  g_bank[3].u_bank.u_ram.u_macro, VSS
    51.5   33.1   2.744    19.21  pass   1.423   2.744  g_bank[7].u_bank.u_ram.u_macro, VSS
      53   33.1   2.744    19.21  pass   1.421   2.744  g_bank[7].u_bank.u_ram.u_macro, VSS
      55     30   2.423    16.96  pass   1.366   2.423  g_bank[7].u_bank.u_ram.u_macro, VSS
      55   33.1   2.551    17.86  pass   1.519   2.551  g_bank[7].u_bank.u_ram.u_macro, VSS
      55     35   1.496    10.47  pass   1.465   1.496  g_bank[3].u_bank.u_ram.u_macro, VSS
  rail VDD at 10.4 6.8: 2.775
  rail VSS at 50 33.1: 2.832
  worst 50 33.1 2.832 19.83

Every offset passes on both rails. VSS is worst at 50 um by 33.1 um, 2.832% (19.8 mV) at bank 7, with
0.168 points of margin, and reads 0.02 to 0.04 points below v10 at the 14 offsets of the target. VDD is
worst at 10.4 um by 6.8 um, 2.775% (19.4 mV) at a clock buffer of the west, and at 10.4 um by 33.1 um it
reads 2.770% at hold buffer hold5387 beside bank 7, with 0.225 points of margin.

With the locked figures and signoff/bia_slice.bumps.toml, sign-off's own configuration passes at 99.1 mW:

::

  PASS  ir           2 of 2 items passed, 1776 s
  drop/VDD 1.4649 % (at most 3), 10.3 mV at hold5387 (160.812, 18.63)
  drop/VSS 2.6786 % (at most 3), 18.8 mV at g_bank[7].u_bank.u_ram.u_macro (167.3, 18.72)

Commands
--------

::

  signoff run signoff/bia_slice.toml --only ir --out build/h4/rel12_locked -j 2 -D build=build/h4/rel12
  python3 scripts/ir_grade_config.py --scale 1.2 > build/h4/grade_ir.toml
  signoff run build/h4/grade_ir.toml --only ir --out build/h4/rel12_scaled -j 2 -D build=build/h4/rel12
  GRID_M7_PITCH=2.16 TRIAL_SOURCE=build/h4/rel12/final/bia_slice.odb TRIAL_DIR=build/h4/trials/v6 \
    $(IR_GRADE_RUN) flow/grid_trial.tcl
  signoff run build/h4/grade_ir.toml --only ir --out build/h4/ir_v6 -j 1 -D build=build/h4/trials/v6
  python3 scripts/ir_split.py build/h4/ir_v6/ir/VSS.voltage.csv 0.7 build/h4/trials/v6/final/bia_slice.def
  python3 scripts/ir_tracks.py build/h4/trials/*/final/bia_slice.def
  make -j 4 grade-ir grade-ir-locked BUILD_DIR=build/h4/rel12 IR_JOBS=1
  python3 scripts/bump_sources.py --offset 10.4 33.1 build/h4/rel12/grid_grade/layout/final/bia_slice.def \
    > build/h4/extra/bumps_10.4_33.1.toml
  signoff run build/h4/rel12/grid_grade/grade_ir.toml -D build=build/h4/rel12/grid_grade/layout \
    -D bumps=build/h4/extra/bumps_10.4_33.1.toml --only ir --out build/h4/extra/10.4_33.1 -j 1

``$(IR_GRADE_RUN)`` is the router's command of flow/ir.mk on two threads, with BUILD_DIR=build/h4/rel12 and
each trial's sizes in the environment. build/h4/rel12 holds copies of release 1.2's final views and
synthesized netlist. The two runs on release 1.2 took two threads each, and every later run one thread,
four at a time.

After the review, with release 1.2 rebuilt in a clone at commit 7559243 (``make eco THREADS=8``) and its
final views (build/bia_slice_eco1/final) and synthesized netlist copied into build/rel12::

  BUILD_DIR=build/rel12 TRIAL_SOURCE=build/rel12/final/bia_slice.odb TRIAL_DIR=build/gt/v15 \
    GRID_M7_EAST_OFFSET=79.196 GRID_M7_EAST_PITCH=2.16 GRID_BANK_M5_WIDTH=0.216 GRID_BANK_M6_WIDTH=0.544 \
    $(IR_GRADE_RUN) flow/grid_trial.tcl
  python3 scripts/ir_grade_config.py --scale 1.2 > build/gt/grade_ir.toml
  python3 scripts/bump_sources.py --offset 50 33.1 build/gt/v15/final/bia_slice.def > build/gt/v15/bumps_50_33.1.toml
  signoff run build/gt/grade_ir.toml -D build=build/gt/v15 -D bumps=build/gt/v15/bumps_50_33.1.toml \
    --only ir --out build/gt/v15/ir_grade_ir_50_33.1 -j 1
  python3 scripts/ir_tracks.py build/gt/{release,v10,v14,v15,v16,v17}/final/bia_slice.def
  python3 scripts/ir_tracks.py --bins build/gt/v15/final/bia_slice.def
  GRID_M7_EAST_OFFSET=0 GRID_M7_PITCH=2.16 make grade-grid BUILD_DIR=build/rel12 IR_GRADE_DIR=build/gt/grid_fail
  make -j 13 grade-ir grade-ir-locked BUILD_DIR=build/rel12 IR_JOBS=1

v14, v16 and v17 ran the same way with their sizes, and the release grid and v10 with none and with
GRID_M7_PITCH=2.16 GRID_BANK_M5_PITCH=1.08 GRID_BANK_M6_WIDTH=0.544 GRID_TABLE_M5_PITCH=1.08
GRID_TABLE_M6_WIDTH=0.544. The trials' ir runs took one or two threads each, eight at a time. The clock
wire on M7 is ``scripts/ir_tracks.py --clock`` on the DEFs of release 1.2, v10 and v15.

Not run or not checked
----------------------

- No layout was routed under the grade's grid. The trial DEFs keep release 1.2's signal wires, which the
  new straps overlap, so they serve the ir check alone; routing, DRC and timing under the new straps are
  not known, nor whether the 202 um of M5 wire at the banks' pins and the 4.7 mm of M7 wire, 995 um of it
  clock, reroute without detours. The M7 bin map reads release 1.2's wires, not a routing's demand.
- The offsets around 10.4 um by 6.8 um, where VDD reads 2.775%, were run only at 10.4 um by 10 um; the rest
  of the 51 offsets of the study were not run on the grade's grid.
- The split of the drop rests on the ring cells standing for the grid at the macro's edge; it is a reading
  of sign-off's node voltages, not a separate solution of the grid.
- Power and IR rest on the typical macro views with the added macro figures, as in every earlier record.
