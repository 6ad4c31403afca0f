ECO 1: STATUS.dropped from the spare cells
==========================================

Release 1.2 adds bit 3 of STATUS, ``dropped``, a sticky flag that is set whenever a beat or a footprint
pixel is dropped (doc/interface.rst, Global registers). It is made as a metal-only ECO on release 1.1's
routed database: no cell is added, removed, resized or moved, and the new logic is built from the spare
cells that release 1.1 carries. The frozen RTL, bench, model and flow scripts are unchanged, so ``make
final`` still builds release 1.1's final DEF byte for byte (SHA-256 8c99baa3...). The functional change is
the patch set of eco/eco1/, applied by ``make eco-src`` to a copy of the sources, and the layout change
is the scripted stage of ``make eco`` (eco/eco1.tcl, eco/eco1_route.tcl, eco/splice_nets.py,
eco/eco1_finish.tcl). signoff/bia_slice_eco1.toml judges the result.

Functional difference
---------------------

The patched RTL adds one register, u_cfg.dropped, and its read. The flag is set from the registered
steps of the three drop counters (drop_beat_step, drop_x_step, drop_y_step), so it is set in the cycle
in which a counter takes the step of a drop, whether the counter saturates or a write clears it in that
cycle. Its clear is a write of STATUS with bit 3 set, and a drop in the cycle of that write wins.

Synthesis of the patched copy (``make eco-synth``) gives 50,478 cells against release 1.1's 48,680
(sign-off's size figures). The difference is spread over every cell type of the block: synthesis
restructures the whole netlist when one register is added, and that netlist only serves the ECO's
equivalence check as files.synth. The
change itself was read from the patched netlist's cone of u_cfg.dropped and of bit 3 of the global read,
and expressed against release 1.1's routed netlist, which already has most of the terms:

===================================== ============== =========================================================
Term                                  Release 1.1    Use
===================================== ============== =========================================================
step registers, inverted outputs      QN of the nine the flag's set term: any step non-zero
                                      step flops
not (exec, op_global, op_index = 2)   _018792_       the status select of the saturated read, shared
not op_we                             net505         with the select, the status write strobe
acc_wdata[3] and not reset            _018981_       the data of the registers that a write loads
core reset                            net1791        the reset term of the saturated flag
bit 3 of the global read, next state  _018823_       kept, and ORed with the flag when STATUS is read
===================================== ============== =========================================================

The new logic is 15 gates and one flip-flop, all spares:

- set: four NAND2 over pairs of the eight inverted X and Y step bits, two NOR2, and one NAND2, which give
  a step of X or Y; the beat step joins at the hold gate below.
- clear: NOR2 of the status select and not op_we (the status write strobe), and AO22 (flag clear, or
  strobe and acc_wdata[3]) for "not kept".
- next state: NAND2 (beat step or kept), NOR2 (no drop), NOR2 with the core reset.
- read: NOR2 of the status select and the reset, INV of the flag's QN, and AO22 into bit 3 of the global
  read's next state.

The SDFH has only QN, so the net eco1_dropped_n carries the inverted flag, as synthesis does for every
register of the block.

Spares used
-----------

u_cfg has no spare group of its own. Its status and counter registers lie between x = 62 and 92 um and
y = 48 and 60 um, and the nearest groups are spare_lane1_2 (centre 77.9, 39.4 um), 15 to 20 um below
the step registers, and spare_drain_0 (74.3, 32.4 um), about 7 um further. spare_lane1_2 holds every
kind that the change needs, so all 16 cells come from it; each is the free cell of its kind nearest the
mean of the cells that it joins. From ``build/bia_slice_eco1/reports/eco1_spares.txt`` (the farthest
cell is the farthest driver or load of any of its nets, clock aside):

======================== ====== =================== ============ ===========
Spare                    Cell   Output net          At (um)      Farthest cell (um)
======================== ====== =================== ============ ===========
spare_lane1_2_nand2_6    NAND2  eco1_drop_x12       80.4, 40.1   19.3
spare_lane1_2_nand2_5    NAND2  eco1_drop_x3y0      77.7, 41.4   22.2
spare_lane1_2_nand2_0    NAND2  eco1_drop_x0y1      77.7, 41.2   29.2
spare_lane1_2_nand2_7    NAND2  eco1_drop_y23       75.9, 39.8   16.4
spare_lane1_2_nor2_2     NOR2   eco1_no_drop_a      80.2, 40.6   3.3
spare_lane1_2_nor2_4     NOR2   eco1_no_drop_b      77.0, 41.2   5.5
spare_lane1_2_nand2_3    NAND2  eco1_drop_xy        79.5, 38.2   5.5
spare_lane1_2_nor2_7     NOR2   eco1_status_write   75.6, 39.8   26.4
spare_lane1_2_ao22_1     AO22   eco1_drop_keep_n    76.2, 39.6   53.4
spare_lane1_2_nand2_4    NAND2  eco1_drop_hold      75.8, 39.6   18.9
spare_lane1_2_nor2_6     NOR2   eco1_drop_none      76.1, 38.7   4.9
spare_lane1_2_nor2_5     NOR2   eco1_dropped_next   77.8, 42.0   20.8
spare_lane1_2_sdfh_4     SDFH   eco1_dropped_n      79.8, 41.2   5.2
spare_lane1_2_nor2_1     NOR2   eco1_status_read    77.3, 41.4   23.6
spare_lane1_2_inv_0      INV    eco1_dropped        77.9, 39.6   3.5
spare_lane1_2_ao22_2     AO22   eco1_read_3_next    76.9, 38.7   26.6
======================== ====== =================== ============ ===========

The 53.4 um of the AO22 is the driver of _018981_ at x = 33 um; the net already ran to x = 70 um, and the
ECO adds 15 um to it. The longest new net, eco1_read_3_next, is 27.6 um, and no branch that the ECO adds
to an existing net is longer than 25 um. Each new path keeps over 200 ps of setup slack at SS (below),
so none of them takes a spare buffer. 854 spares stay free.

The flag's clock pin joins clknet_leaf_91, the clk_core leaf nearest the group (its buffer at 82.6,
43.3 um, 21 sinks before). The flip-flop's reset is synchronous through the core reset net, as for every
register of u_cfg.

Scan
----

The flag joins scan chain 4, between g_lane[1].u_lane.active_low[0] and g_lane[1].u_lane.run_issue, two
flip-flops of the same clock leaf within 2 um of it: its SI takes the net that fed run_issue's SI, its
QN feeds run_issue's SI, and its SE takes run_issue's scan enable net. Chain 4 grows from 935 to 936
flip-flops, which is the length of the longest chains already, so a scan load still takes 936 shift
cycles and the tester's cycle count per pattern is unchanged. The chain's vectors change: chain 4 has one
more bit, after position 250, and it now leaves scan_out[4] uninverted (936 inversions). Left out of the
chains, the flag would have been an unscanned state element in the capture of the STATUS read, and its
15 gates would have been reachable only through functional sequences; in the chain, every new gate is
as testable as the rest of u_cfg. The patterns must be generated again in any case, since the capture
logic of bit 3 changed. ``build/bia_slice_eco1/cts_scan_chains.txt`` gives the chains of release 1.2,
and the scan shift check runs on it (section Checks).

Layout stage
------------

eco/eco1.tcl reads release 1.1's final database, connects the spares (a spare's inputs leave their tie
net, and its output gets a new net), and lists the 37 changed nets. A net that lost a pin (four tie
nets, _018823_ and the scan net that fed run_issue's SI) loses its wires; a net that only gained pins
keeps them. eco/eco1_route.tcl then routes in a scratch session read from the connected DEF: every other
signal net inside a window 10 um around the changed nets' pins is held as special wires, which the
routers take as fixed shapes and never move, and nets outside the window lose their wires in that
scratch copy. Global routing draws the guides on M2 and M3, and the detailed router adds the branches.
eco/splice_nets.py copies the changed nets' wiring, and only theirs, into the connected DEF, and
eco/eco1_finish.tcl reads the spliced DEF, runs the router's rule check over the whole block (0
violations), and writes the database, netlist and SPEF; the GDS is streamed as for release 1.1.

The router routes anew any net with wire above its top layer. The kept nets reach M4 (ten of them), M5
(net1791 and _002584_) and M6 (_018981_), so the detailed router's top layer is M6; it adds vias and short
wires up to M6 where it meets those nets. Four ways of holding it lower were tried, each in the scratch
session, and none passed:

============================================================ ===========================================
Attempt                                                      Result
============================================================ ===========================================
every changed net routed anew on M2 and M3                   clean, but the old wires of the rerouted
                                                             nets on M4 to M6 go, so M4 to M6 change too
kept wires turned into fixed shapes of their own nets        the router finds no access to the pins that
                                                             those shapes cover (DRT-0073) and stops
kept wires above M3 as fixed shapes, those below as wires,   31 minimum-area markers where the split cut
router up to M3                                              a via stack; 89 dead ends once spliced
kept wires as wires, blockages on M5 and M6 over the window  7,435 violations
kept wires as wires, router up to M6 (used)                  0 violations; wires and vias added on M1 to
                                                             M6, none taken from M5 or M6
============================================================ ===========================================

Masks
-----

sign-off's [frozen] check against release 1.1's final DEF (signoff/bia_slice_eco1.toml):

================================================ =========================================
Item                                             Result
================================================ =========================================
base_layers (cells, places, fill)                0 changes
pins, pin_order, outline, ports                  0 changes
clock_tree                                       1 change, the flag's sink on clknet_leaf_91
V6, M7, V7, M8, V8, M9                           0 changes
cells added, removed, resized, moved             0, 0, 0, 0
nets rerouted                                    37
================================================ =========================================

The masks that change are M1 to M6 and V1 to V5; M7 to M9, V6 to V8 and every base layer stay as
release 1.1 has them. M5 and M6 only gain vias and short wires where the new branches meet kept wires.
M1 to M4 also lose metal, because the four tie nets and the two nets that lost a pin were routed anew;
the kept nets lose nothing but two line ends on M2 (under 0.002 um2 together). The grid's shapes (the
special nets VDD and VSS), the components and the pins are the same in both DEFs line for line. Wire
grows from 336,032 to 336,330 um and vias from 571,475 to 571,713 (sign-off's figures).

.. image:: ../doc/images/eco1.png

The picture (``make eco-picture``) shows x = 58 to 94 um and y = 34 to 62 um: cells in grey, the spares
in use in orange, the changed nets' wires that release 1.1 had and keeps in blue, those that the ECO adds
in red, and those that it takes away in green.

New paths
---------

From the ECO stage's own timing on its extracted wires (``reports/eco1.txt``), worst slack in ps:

======================= ========== ========== ========== ========== ========== ==========
Path                    Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
======================= ========== ========== ========== ========== ========== ==========
into the flag           466.0      627.9      716.4      62.8       37.4       23.2
from the flag           759.0      827.0      863.7      56.1       35.6       22.6
into bit 3 of the read  208.8      448.3      582.3      103.1      68.5       47.9
======================= ========== ========== ========== ========== ========== ==========

These are mode func; mode shift reads the same hold and over 8.9 ns of setup. The worst hold into and out
of the flag is the scan step at its SI and at run_issue's SI. The worst setup into the flag starts at
u_ring.copy_wdata[3] and runs through _018981_.

Sign-off and the project's checks
---------------------------------

The whole sign-off run SO-5 of signoff/bia_slice_eco1.toml, with the files of commit 5c91f3e on the
layout of ``make eco`` (final DEF SHA-256 46ac64ac...), ended SIGNOFF PASS with 30 checks passed and
antenna, rebuilt, levels and record not applicable (runs/signoff_excerpt_eco1.txt; ``--record`` wrote
its figures to runs/signoff.csv under bia_slice-eco1). Its equivalence check proved the ECO'd netlist
against the patched RTL's synthesis, its RTL check matched it with the patched RTL (381 of 41,987
compare points on random cycles, as in release 1.1), frozen passed as above, goals held cells added,
removed, resized and moved at 0, and faults planted the ten wrong-rule variants: nine failed the bench
and ignores_beat failed ``make eco-unit``. The project's own checks on the same layout (``make
eco-own-checks``) passed: the unit bench and its variants, the bench variants, clocks, shares, the scan
shift through all 16 chains in release 1.2's order (13,492 flip-flops) and its selftest without the
flag, flat timing, the four-state check on the patched sources, and the hand-off views.

======================================= ============================ ============================
Figure                                  Release 1.2 (SO-5, run 9)    Release 1.1 (SO-4, run 8)
======================================= ============================ ============================
Setup slack, SS, mode func              +22.8 ps                     +22.8 ps
Hold slack, worst corner and mode       +6.9 ps (FF)                 +6.9 ps (FF)
Flat shift hold at the scan inputs, FF  +16.9 ps (scan_in[11])       +17.2 ps (scan_in[11])
Clock insertion, worst sink             274.5 ps (clk_scan, SS)      274.0 ps
Skew among unscheduled sinks            32.5 ps (SS)                 32.4 ps
Scheduled sinks against plan            13.3 ps (bank_loop, shift)   12.9 ps
Hold buffers                            1,408, 0.97% of cell area    1,408, 0.97%
SLVT share of cells                     10.8%                        10.8%
Placed cells, cell area                 54,282, 9,355.5 um2          54,282, 9,355.5 um2
Spares in use                           16 of 870                    none
Registers                               13,498                       13,497
Power in steady traffic, TT             86.98 mW                     86.98 mW
Static IR drop at the worst offset      2.91% (VSS, 20.3 mV)         2.91% (VSS, 20.3 mV)
Wire length, vias                       336,330 um, 571,713          336,032 um, 571,475
Router violations, sign-off DRC         0, 0                         0, 0
Coverage, lines and branches            99.4%, 98.3%                 99.4%, 98.3%
Mutants caught, all and control         30 of 30, 19 of 20           30 of 30, 19 of 20
Sustained workload                      1.777 pixels a cycle         1.777
======================================= ============================ ============================

The clock figures come from ``make eco-clocks`` and ``make clocks``, the shares from the shares check,
the scan input hold from the abstract checks of the hand-off views, and the rest from the two sign-off
runs. The ECO's branches run on M4 to M6 beside some of the clock tree's wires, whose coupling moves
the clk_core and clk_scan arrivals by about 0.4 ps. Power grows by 3 uW.

Not checked
-----------

- Sign-off's DRC checks 47 of the 234 windows, drawn by its seed. In SO-5 four of them overlap the region
  of the ECO's wires (x 58 to 94 um, y 34 to 62 um) and none the spare group itself; runs of the drc check
  alone with seeds 2 and 3 drew five windows there, one of them over the group, and passed. The router's own check
  covered the whole block with 0 violations.
- No run of the block can drop a beat for its beamlet number with LANES = 2, so the beat term of the
  flag is checked by the unit bench of cfg_regs alone, and by the model's case with LANES = 1.
- The ring run finds the meeting of a drop and a write from the timing, for DROP_X and STATUS only. The
  unit bench checks the meeting for every kind at its exact cycle.
- The test patterns of release 1.2 have not been generated; only the scan shift was simulated.
- No mutant of sign-off's draw fell in the new logic. Two more draws of the mutants check alone (seeds 2
  and 3) put none there either. Both passed the bars (27 of 30 and 16 of 20 in control logic with seed
  2, 27 of 30 and 17 of 20 with seed 3), and their 13 survivors lie in the drain, the lanes, the
  normalizer, the FIFO, the banks, the ring node, the clock multiplexer, a table's address and the core
  reset synchronizer. They are weaknesses of release 1.1's bench under other draws, not of the ECO, and
  have not been answered with tests.
