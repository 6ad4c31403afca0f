Dunlin-BIA slice specification
==============================

bia_slice is one slice of the beamlet image assembler of a multi-beam inspection image processor. It
takes 16-pixel raster runs of 32 beamlets from the detector readout, places every pixel in a 64 x 32
pixel mosaic window with sub-pixel accuracy, and sends finished mosaic rows to the frame-store writer.
Four slices serve a 128-beamlet column. The slice is one flat block in ASAP7 with a 1.0 GHz core clock,
planned at about 50,000 placed cells, and ten SRAM macros. The warp-lane count LANES is the sizing parameter (1 or 2,
planned 2). With LANES = 1 a slice serves beamlets 0 to 15, the chip carries eight slices, and the
throughput target halves.

Ports, registers, the ring frame, programming rules and the outcome of every meeting of requests are in
the interface specification. This document gives the function, the units and the implementation plan.

Data flow
---------

A beat enters on clk_det, crosses into clk_core through an 8-beat asynchronous FIFO, and is steered to
its lane's beat queue. The lane issues one pixel a cycle, interpolates the beamlet's distortion grid,
computes the pixel's sub-pixel mosaic position and splats the pixel into a 2 x 2 footprint with bilinear
weights scaled by the seam ramp. The crossbar carries up to eight bank updates a cycle into eight tile
banks. Each bank reads, merges and writes back one word a cycle. The drain reads and clears retired rows,
normalizes them, and sends them out as 128-bit beats.

Units
-----

============== ============ ========== =========================================================================
Unit           Module       Clock      Contents
============== ============ ========== =========================================================================
Detector FIFO  det_fifo     clk_det,   8 entries of a beat (154 bits). Gray pointers through two-stage
                            clk_core   synchronizers; entries written on clk_det and read through a mux on
                                       clk_core. Halt handshake for the two resets.
Unpacker       unpacker     clk_core   Pops beats, steers each to its lane's 2-beat queue, drops beamlets of
                                       16 x LANES or more, tags each beat with its scan, and tells the drain.
Warp lane      warp_lane    clk_core   Issue gate, grid prefetch into a 6-point buffer, row interpolation per
               (x LANES)               run, column interpolation per pixel, position, ramp, splat weights,
                                       contributions, window checks, and a credit-managed footprint queue.
Distortion     dist_table   clk_core   fakeram_256x64 behind sram_sp_256x64. Grid reads first, ring
table          (x LANES)               accesses in free cycles.
Crossbar and   bank_xbar    clk_core   Grants lanes and the drain per bank, steers the held lane on a
arbiter                                collision, and carries 8 updates a cycle to the banks with one fixed
                                       latency for every source.
Tile bank      tile_bank    clk_core   fakeregfile_128x64 behind sram_2p_128x64. Read, merge with forwarding,
               (x 8)                   masked write back; clear sweep after reset.
Drain          drain        clk_core   Window and retire tracking, read and clear of retired row pairs,
                                       normalization of 16 pixels a cycle, beat assembly, output queue.
Ring node      ring_node    clk_ring,  Frame parser, status insertion, four-phase access handshake into
                            clk_core   clk_core.
Configuration  cfg_regs     clk_core   Beamlet and global registers, counters, status, table access path.
Wrappers       six modules  any        sram_sp_256x64, sram_2p_128x64, clk_gate, clk_mux, sync_bit,
                                       reset_sync. Every macro, clock gate, clock multiplexer and
                                       synchronizer is instantiated only through these.
============== ============ ========== =========================================================================

The lane pipeline has no stall input. Its issue stage runs on credits from its own footprint queue, and
only the queue head waits for the arbiter, so the stall fans out to the queue pops and not to the lane
registers.

Mosaic addressing
-----------------

A window pixel (X, Y) has X in 0 to 63. Y is the absolute mosaic row, and the window holds 32 rows,
circular in Y. Its bank is {Y[0], X[1:0]}, its word {Y[4:1], X[5:3]} and its half X[2] (half 0 is word
bits 31:0). Each half is one accumulator of 32 bits: a 20-bit weighted sum in bits 31:12 above a 12-bit
weight in bits 11:0. A 2 x 2 footprint therefore hits four distinct banks, two with Y[0] = 0 and two with
Y[0] = 1. Positions are carried signed and wide enough for every offset (X in 11 bits, Y in 20 bits)
before the window checks.

Warp arithmetic
---------------

Every step is exact integer arithmetic, and the reference model and the RTL agree bit for bit. For a
pixel p at raster position (u, v) of beamlet b, with u = u0 + i for pixel i of the beat and v the beat's
line, and with the beamlet's registers:

1. Grid cell. S = 2^su, T = 2^sv, c = u >> su, fu = u - c x S, g = v >> sv, fv = v - g x T.
2. Control points. Point (r, k) has index n = r x 2^cw + k (no wrap of k into the row). Its table word is
   a = (((n >> 1) mod 256) & ~mask) | (value & mask), and its half is n mod 2. A point holds dx in bits
   15:0 and dy in bits 31:16, both signed with 8 fraction bits. P00 = (g, c), P01 = (g, c + 1),
   P10 = (g + 1, c), P11 = (g + 1, c + 1).
3. Interpolation, for dx and dy alike. A = P00 (S - fu)(T - fv) + P01 fu (T - fv) + P10 (S - fu) fv +
   P11 fu fv, and d = (A + 2^(su + sv - 1)) >> (su + sv) with an arithmetic shift. With warp_enable = 0,
   dx = dy = 0 and no point is fetched.
4. Position. PX = 256 (origin_x + u) + dx and PY = 256 (origin_y + v x line_step) + dy. X = PX >> 8 and
   Y = PY >> 8 (arithmetic), fx = PX mod 256 and fy = PY mod 256.
5. Ramp. With ramp_enable = 0, r = 255. Otherwise r = 0 where u > field_last, else
   r = min(255, slope x (1 + min(u, field_last - u))).
6. Weights. wx0 = 256 - fx, wx1 = fx, wy0 = 256 - fy, wy1 = fy, and w_jk = (wx_j x wy_k x r) >> 16 for the
   footprint pixel (X + j, Y + k), so that every weight lies in 0 to 255.
7. Contribution. The footprint pixel adds p x w_jk to the sum and w_jk to the weight of its accumulator.
   The sum saturates at 2^20 - 1 and the weight at 4095; either saturation sets STATUS.saturated.
   Because every contribution is positive, the result of saturating additions does not depend on their
   order.
8. Drops. A footprint pixel with weight 0 is not sent and is counted nowhere. One with X + j outside 0
   to 63 is dropped and counted in DROP_X. One with a row outside the run's reach [ylo, yhi], below 0,
   below the window base B at the run's issue, or at B + 32 or above, is dropped and counted in DROP_Y.
   A pixel outside in both X and Y counts in DROP_X only.

A run of 16 pixels with su of 4 or more spans at most two grid cells, so it needs at most the six points
(g, c0 + k) and (g + 1, c0 + k) for k = 0 to 2, with c0 = u0 >> su. The lane fetches all six for every run,
during the previous run.

Normalization, for an accumulator of sum s and weight w: the pixel is 0 when w = 0, otherwise
min(255, floor((s + floor(w / 2)) / w)).

Window, retire and issue
------------------------

A run of beamlet b on line v can reach the rows ylo = origin_y + v x line_step - D to
yhi = origin_y + v x line_step + D + 1. The window has a base B (an even row), the lowest row whose
storage is not yet cleared, so rows B to B + 31 may be live.

Issue gate. A run issues only when its scan is the window's open scan and yhi <= B + 32. While the
magnitude of dy stays below D, as the programming rules require, a footprint reaches rows ylo to
yhi - 1, which then cannot meet storage that an older row still holds. A footprint at yhi, possible only
under a broken rule, is dropped where yhi = B + 32 at the run's issue (section Warp arithmetic, step 8).

Retire bound. A run is in flight from the pop of its beat from the FIFO until its banks have written its
last footprint. With v_pop the line of the scan's newest popped beat and v_old the line of the oldest
run in flight in each lane, v_min = min(v_pop, v_old of every lane), where only runs of the window's scan count, and R = origin_y_min +
v_min x line_step - D. No later run can reach a row below R. Row pairs (2k, 2k + 1) retire in ascending
order while 2k + 1 < R, and each retired pair is read, cleared and sent. B moves to the next pair once a
pair's last word has been cleared.

Scan end. A scan ends at the beat with det_last, or when the core sees rst_det_n while the scan has
popped beats. Once no run of the scan is in flight, every pair through the one holding the highest yhi
of the scan's runs retires. When the last pair has been cleared the window closes, and it opens again
for the next scan at the later of the close and the pop of that scan's first beat, with B0 = max(0, origin_y_min +
v_first x line_step - D) rounded down to even. The rows that leave for a scan are therefore every pair
from B0 through the pair holding top, the highest yhi of the scan, together with every pair (2k, 2k + 1)
with 2k + 1 < origin_y_min + v_last x line_step - D, where v_last is its last popped line. The second
set adds a pair only when the last line's beats were all dropped. A beat dropped for its beamlet number
(LANES = 1, section One-lane derivative) is not a popped beat here, since it never reaches the drain's
bookkeeping, so v_pop, v_first and v_last are taken over the beats steered to a lane.

Legal range. The footprints of one line reach (max origin_y - origin_y_min) + 2D + 1 rows, one more
row is live below them when R is odd and B is rounded down to the pair, and rows below R stay live until
they drain, which is up to line_step rows below the lowest reachable row. The whole must fit the 32 rows
of the window, which gives the rule (max origin_y - origin_y_min) + line_step + 2D + 2 <= 32. With the
rule met, the oldest waiting run of the scan finds its rows free once the pairs below R have drained,
whatever line_step, so the window never stalls for good. The reference workload of section Throughput budget (spread 7,
line_step 8, D 4) uses 25. A run of the next line can wait for the drain when the rule is met with little
room, and the throughput budget assumes no such wait in the reference workload.

Bank pipeline
-------------

Each bank does one operation a cycle: an update (read, merge, masked write of one half) or a drain
clear (read the whole word, pass it to the drain, write zeros to both halves).

========= ================================================================================================
Stage     Work
========= ================================================================================================
B1        operation register at the macro's read pins (word, half, contribution, clear flag)
B2        macro read on the early rclk edge; read data plus the forward register; 20-bit and 12-bit
          saturating adds; the adder drives wdata_in and wmask_in selects the half
          (both halves on a clear); wclk writes at the end of the cycle
========= ================================================================================================

A read and a write of one word on the same edge return the old data, so an update one cycle behind
another to the same word and half takes the merged value from the forward register, which holds the last
write (zeros after a clear), and so does a clear one cycle behind an update. Two or three cycles apart
the macro already holds it. The merge loop runs from the macro's read
data through the 2:1 forward mux and the add into the same macro's write port in one cycle.

After rst_core_n each bank clears its 128 words in 128 cycles, during which det_ready is low.

Crossbar, arbiter and drain
---------------------------

Every cycle the arbiter looks at the two lanes' queue heads, each a footprint with its bank mask, and at
the drain's request. A lane is granted when its mask misses the other granted lane's and the drain is
not taking a whole cycle. When both lanes' masks meet, the lane held is the one that moves the pair
toward two bank columns apart: with d = (X0 - X1) mod 4 of the heads' X, lane 1 is held for d = 1 and
lane 0 for d = 3. For d = 0 the held lane alternates between runs. The pair then settles at d = 2 within
two held cycles. An empty footprint (every pixel dropped) is granted at once.

The drain reads a retired row pair as 64 words, eight in each bank. It takes every bank slot that no
lane uses, and it takes a whole cycle, holding both lanes, when a retired pair has waited for more than a
set number of cycles or the issue gate is closed for want of rows. Grants from every source reach the
banks after the same fixed number of register stages, at most five cycles from the grant, so grants
from different cycles never meet at one bank.

The drain normalizes 16 pixels a cycle in a pipelined divider array, assembles each 16-pixel beat from
its eight words, and queues beats for the frame-store port. A full output queue stops the drain, retired pairs then wait,
the window fills, the issue gate closes, and the stall backs up through the lanes, the beat queues and
the FIFO to det_ready.

Throughput budget
-----------------

The target is 1.6 pixels a cycle: 32 beamlets at 50 Mpixel/s on a 1.0 GHz clock, in the reference
workload. There beamlet b has origin_x = 16 x (b / 8) and origin_y = b mod 8 + 4, with line_step 8 and
D 4. Every line carries the beamlets in order from u0 0, with su 4, sv 3, cw 2, warp_enable 1 and
ramp_enable 0, and every control point's dx and dy lie between 0.125 and 0.875 pixels. The rate depends
on the distortion, since larger and rougher offsets bring more lane collisions, and the target is
claimed for this workload alone. Peak is 2.0, one pixel per lane per cycle. Bank slots bind. A pixel costs four slots for its footprint and half a slot for
the drain (one read and clear for two pixels), so 8 slots a cycle carry at most 8 / 4.5 = 1.78 pixels a
cycle, and the target uses 90% of every bank's slots. The budget is in core cycles, so it holds for the
1.2 GHz grade too, whose input brings 3.33 pixels a core cycle.

=============== ==================================================================== =================
Item            Mechanism                                                            Cost for 32 pixels
=============== ==================================================================== =================
Input           16 pixels at 250 MHz is 4 pixels a core cycle. With lane = b mod 2
                and the detector's beamlet order, beats alternate lanes.             none
Lane collision  Two lanes collide unless their X differ by 2 mod 4. The arbiter
                holds the lane that moves the pair toward that phase.                2 single-grant cycles,
                                                                                     which free 8 slots
Drain           16 words; collision-freed slots first, then whole cycles on a
                retired pair (8 words, one from each bank), which keep the lanes'
                phase.                                                               1 whole cycle
Grid fetch      6 table reads a run, prefetched during the previous run.             none
Total           32 pixels in 18 cycles                                               1.78 pixels a cycle
=============== ==================================================================== =================

A cycle model of the arbiter and drain runs the reference workload (model/cycle_model.py), and the
testbench's workload run measures the rate on the RTL and prints FIGURE pixels_per_cycle.

Clocks
------

========= ========= ======= ================== =====================================================
Clock     Port edge Period  Setup uncertainty  Use
========= ========= ======= ================== =====================================================
clk_core  south     1.0 ns  30 ps              all but the ring parser and the FIFO's write side
clk_det   west      4.0 ns  120 ps             FIFO write side
clk_ring  north     20 ns   600 ps             ring parser
clk_scan  south     10 ns   300 ps             scan shift in every domain
========= ========= ======= ================== =====================================================

Hold uncertainty is 8 ps on every clock. The three functional clocks are asynchronous to each other. The
1.2 GHz grade runs clk_core at 0.833 ns with the same uncertainties (section 1.2 GHz grade).
Every crossing keeps a bound (set_max_delay -ignore_clock_latency with set_false_path -hold), and no
clock groups are declared. In mode shift (scan_mode = 1, scan_en = 1) the clk_mux at each domain's root
selects clk_scan. Clock gates, which are ICG cells behind clk_gate with the test enable on scan_en, cover
the lane pipelines, each bank's merge registers, the drain, the FIFO entries and the configuration
groups, and with LOW_POWER = 1 the crossbar's operation data and the beat queues' data as well (section
Power recovery). Each macro port's clock has a gate of its own in the macro's wrapper, with the test enable tied
low (section Power). Every other clock gate's enable includes its domain's reset, so gated registers see
the reset, with the exception of the FIFO entries and the table's staging registers, which have no
reset.

Resets
------

rst_core_n, rst_det_n and rst_ring_n are active low, asserted asynchronously and released through a
reset_sync in each domain that they reach. Every other register takes a synchronous reset from a
reset_sync output, because ASAP7's scan flip-flops have no asynchronous reset. The effect of each reset
alone and its minimum length are in the interface specification.

FIFO halt. A change of one domain's reset must never reach the other domain's running logic
asynchronously. Each side of the FIFO is halted while its own reset is active or while it sees the other
reset through a two-stage synchronizer (both edges). A halted side neither pushes nor pops, and the write
side holds det_ready low. Each side sends its halt state to the other through a synchronizer, and clears
its pointer and its copy of the other side's pointer only while both sides are halted, so no pointer
moves while the other side samples it. A side resumes when it is no longer halted and sees the other
side no longer halted. The core side also halts while the bank clear runs. The rising edge of the core
side's view of rst_det_n ends the scan in the core.

Ring handshake. The ring side holds address, write data and a write flag in registers without reset and
raises a request. The core side sees the request through a synchronizer, copies address and data in the
first cycle that it sees it, performs the access, holds any read data in a register without reset and
raises an acknowledge. The ring side, seeing the acknowledge, drops the request, and the core drops the
acknowledge. A reset of either side clears only its request or acknowledge and its state machine. The
core keeps the staging register of each lane's half-0 table write, which a half-1 write reads. After
a reset the ring side waits for the acknowledge to fall before it raises a new request, so an access that
the core has seen completes, and one it has not seen is never torn. This holds because the core completes
an access within 32 core cycles of first seeing it (a table access waits for at most one run's grid
fetch), far inside the minimum ring reset of 80 ns, and because each reset outlasts the other side's
synchronizer. An access open across a core reset can be performed a second time after the release, when
the core completed it before the reset but the ring side had not yet seen the acknowledge.

Scan
----

Scan is full, in mode shift, with 16 chains from scan_in to scan_out. The chains are kept within one
clock domain (clk_core, clk_det, clk_ring). They are stitched in placement order after the first global
placement, and once the clock tree is built each domain's chains are stitched again in the order of a
walk of its tree, with the same ports, lengths and domains, so that scan neighbours share a leaf buffer
or a clock gate wherever they can. A scan step whose two clocks arrive apart is padded at its SI pin, and
no lockup latch is used at the 10 ns shift period. The reset synchronizer flip-flops and the free spare flip-flops (section Spare
cells) are the only registers outside the chains. A spare flip-flop that an ECO puts to use joins a chain
next to a flip-flop of its own clock leaf (release 1.2: the flag STATUS.dropped in chain 4). No chain ends on a synchronizer's first stage. ASAP7's scan flip-flop
SDFHx* has only an inverted output, so a chain inverts at every stage. scan_en gets its own buffer tree. The scan ports stand in the RTL with scan_out
tied low, and the layout connects them.

Floorplan
---------

The outline is a 1.4:1 rectangle at 53% starting utilization of the synthesized area (section RTL
freeze).

====================================== ===============================================================
Region                                 Contents
====================================== ===============================================================
West edge, middle                      detector pins, clk_det, rst_det_n, the FIFO and unpacker
North and south edges, west            table 0 flush north and table 1 flush south, about 20 um in from
                                       the west edge, pins facing east (MY); lane 0 east of table 0,
                                       lane 1 east of table 1
East 60%, north edge                   banks 0 to 3 (even rows) flush north in two pairs; each pair
                                       faces pin to pin (MY, then R0) across a 24 um channel holding
                                       both banks' merge logic; the pairs stand back to back with the
                                       gap between them blocked
East 60%, south edge                   banks 4 to 7 (odd rows) flush south, the same way
Middle band                            crossbar from the lanes east between the bank rows, drain at its
                                       east end
East edge                              frame-store pins
North edge, west                       ring pins, clk_ring, rst_ring_n, ring node
South edge, between table 1 and banks  clk_core, rst_core_n, clk_scan, scan pins
====================================== ===============================================================

Each macro has a 2 um halo. Channels between macros are at least 14 um wide, so that their rows get well
taps, or are fully blocked.

Spare cells
-----------

The layout carries groups of spare cells for metal-only ECOs. They are placed after global placement
and before the clock tree, over the units where a late fix is likeliest: the two warp lanes, which hold
most of the arithmetic, and the crossbar, the drain and the ring node, whose arbitration, window and
handshake rules drew findings R1 to R4, R6 and R7 of the design review. Every group holds the same
cells, all LVT, because a fix lands on 1 GHz paths and a metal change cannot alter a cell's threshold.

======== ==================== ========= ====== =================================================
Kind     Cell                 Per group Total  Use
======== ==================== ========= ====== =================================================
nand2    NAND2x1_ASAP7_75t_L  8         120    product terms
nor2     NOR2x1_ASAP7_75t_L   8         120    product terms
aoi22    AOI22x1_ASAP7_75t_L  4         60     two-level terms
oai22    OAI22x1_ASAP7_75t_L  4         60     two-level terms
xor2     XOR2x2_ASAP7_75t_L   4         60     compare and parity bits
ao22     AO22x1_ASAP7_75t_L   4         60     2:1 multiplexer, with a spare inverter on the select
inv      INVx2_ASAP7_75t_L    8         120    inversion, multiplexer select
buf      BUFx4_ASAP7_75t_L    4         60     drive for a long ECO wire
sdfh     SDFHx1_ASAP7_75t_L   8         120    register stages and flags
tielo    TIELOx1_ASAP7_75t_L  6         90     ties, one for each 24 inputs of the group
======== ==================== ========= ====== =================================================

A group is sized for two fixes of a few product terms each (a changed grant, hold or retire condition),
each with two compare bits, two multiplexers and up to four register stages or flags. The kit has no 2:1
multiplexer cell, so an AO22 with an inverter serves, as in the clock multiplexers.

Placement
~~~~~~~~~

Synthesis keeps hierarchical names on registers only, so a unit's region is found from its registers.
The region is the set of 10 um tiles that hold at least five of the unit's registers, and the unit gets
one group for each 1,600 um2 of region (a 40 um square), rounded up. The groups are placed at the
k-means centres of the unit's registers, each anchored at the register nearest its centre so that it
lands in a row beside the unit's logic. The detailed placer then legalizes the spares with every other
cell locked, so the design's own placement does not change. Distances in the table are measured along
and across the rows from each register to the nearest group of its unit.

====== ================= ========= ============= ====== =============== ==========
Region Unit              Registers Region (um2)  Groups Median distance 90% within
====== ================= ========= ============= ====== =============== ==========
lane0  g_lane[0].u_lane  2,493     6,300         4      17.6 um         30.7 um
lane1  g_lane[1].u_lane  2,478     6,400         4      16.2 um         30.7 um
xbar   u_xbar            549       2,300         2      19.1 um         30.0 um
drain  u_drain           2,412     6,200         4      20.6 um         38.6 um
ring   u_ring            161       400           1      6.6 um          10.3 um
====== ================= ========= ============= ====== =============== ==========

A 40 um ECO wire adds about 7 fF, the load of seven x1 gate inputs. The FIFO, the unpacker, the
configuration registers and the banks have no group of their own, and a fix there takes the nearest
group of a lane, the crossbar or the drain, over a longer wire.

The 15 groups hold 780 spare cells and 90 tie cells, 116.8 um2 in all. That is 1.30% of the placed
standard-cell area (8,956 um2) and 1.19% of the routed block's (9,812 um2), near the low end of the 1
to 3% commonly kept for spares, because placement then fills 62.7% of the core against the floorplan's
cap of 70%, and the clock tree, hold repair and routing add four more points.

Ties, names and protection
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare is tied low through a tie cell of its own group, and every output is left
unconnected, so an unused spare draws only leakage. Instances are named spare_REGION_GROUP_KIND_INDEX
(spare_lane0_2_nand2_5) and tie cells spare_REGION_GROUP_tielo_INDEX, whose output nets end in _net,
so that a frozen check of a later ECO can except spare*. ``make spares-list`` writes
the spares of the routed block with kind, master, origin and whether each is still free to
build/bia_slice/handoff/spare_cells.csv.

The gates, inverters, buffers and tie cells are dont_touch, so repair neither resizes nor removes them.
The flip-flops are not, because a dont_touch flip-flop stops the tree builder. They are scan flip-flops
with CLK, D, SI and SE tied low, so they have no clock and launch nothing, and neither the tree builder
nor repair touches them. They stay outside the scan chains, whose check leaves out a spare flip-flop only
while its clock pin is still tied. An ECO that uses one connects its clock pin to a nearby leaf clock net
and its SI and SE into a chain, and lists the chain again for the scan shift check.

The later stages keep every spare with its master. Legalization after the clock tree and after repair
on the global routes moves some of them, and fill goes around them. In run 6, 314 of the 870 spares lie
in the final DEF up to 4.9 um (along and across the rows) from where the spares stage put them
(build/bia_slice/spares.def).

Sign-off
~~~~~~~~

The sign-off checks that spares can disturb (placement, structure, size, equivalence, RTL match,
constraints, electrical rules, slack, clocks, routing, grid and IR drop) pass on the layout with its
spares, and every kind of spare is kept. The equivalence, RTL and clock checks count the design's own
registers and clock pins, so they leave the spare flip-flops out as logic that
reaches no output. The configuration's allow list covers latches, loops, constant outputs, unread
inputs, undriven nets and fighting drivers, none of which the spares show, so it names no spare. The
figures of this section come from the spares stage report (build/bia_slice/reports/spares.txt) of the
re-closed layout, run 6 of the runs table.

Clock structure and skew schedule
---------------------------------

The insertion cap is 350 ps at every sink. The port buffer, the clock multiplexer, three trunk stages, a
clock gate and a leaf buffer take about 310 ps at SS in LVT, so clock cells are SLVT, clock nets are
routed on M5 and M6 with a non-default rule, each clock gate drives its leaves directly and is cloned
where its fan-out needs it, and the tree's root is at the middle of the die. The planned mean insertion
is at most 280 ps at SS.

The tree is built for both modes in one pass. In mode shift clk_scan reaches every domain through its
clk_mux, so the trees of clk_det and clk_ring are balanced against that of clk_core. In mode func they
arrive earlier than clk_core, which costs nothing, because the three functional clocks are asynchronous.
Clock cells are SLVT, the clock gates and the AO22 cells of the clock multiplexers included. Clock nets
are routed on M5 and M6, and the trunk nets above the leaf buffers take twice the spacing. Clock nets keep
the minimum width, because a wider wire on M5 or M6 needs 0.072 um of spacing.

The schedule is taken from a trial clock tree on the placed design, ahead of clock tree synthesis. On the
trial tree of the run 3 placement (``make cts-trial``, build/bia_slice/reports/cts_trial_loop.rpt), with
the bank pins near the mean insertion, the merge loop has 100.7 ps of setup slack at SS from read data
through the forward mux and the add into the forward register, and 112.1 ps into wdata_in. From the
forward register's own output it has 196.8 ps, and the read address from the crossbar's last register
has 682.8 ps. The loop therefore meets without an offset, and every group is planned at the mean
insertion of clk_core. No group is planned early, because no path needs the time that an early rclk
would give, and a late or early offset would only add hold exposure at FF.

=========== ===================================== ====== ====== ====== ==============================================
Group       Pins                                  SS     TT     FF     Reason
=========== ===================================== ====== ====== ====== ==============================================
bank_read   rclk of the eight banks               257    198    167    the merge loop meets with read data at the mean
bank_write  wclk of the eight banks               257    198    167    write data, address and enable come from the
                                                                       merge stage, clocked at the mean
bank_loop   forward_data registers of each bank   257    198    167    the loop from the forward register meets with
                                                                       it at the mean
=========== ===================================== ====== ====== ====== ==============================================

A planned arrival is the latest rising edge at the pin in ps, with the derates of the constraints, and
is the mean insertion of clk_core on the trial tree plus the group's offset, which is 0 at every corner.
The schedule is kept as data in flow/skew_schedule.tcl, and every scheduled pin must land within 15 ps
of its planned arrival at each corner. The unscheduled sinks of each clock stay within 80 ps of each
other. The tree builder can leave a bank's clock pin ahead of its mean, so after the tree each scheduled
macro clock pin more than 4 ps early gets the one buffer, of four sizes, that brings it nearest the mean.
The routed tree's mean can also come below the trial tree's placement estimate (by 11 ps at SS on the
layout of run 3, runs/clock_eco.rst), so a clock ECO on the routed database reads every bank clock pin
with extracted parasitics and puts one more SLVT buffer in front of each pin more than 8 ps early, aiming
midway between the plan and the routed mean. The achieved arrivals of the current layout are in the
integration notes, section Clocks.

The merge loop at SS, with 5% OCV and the 10% derate of the typical-only macro view, has 970 ps after
uncertainty. The macro's read takes about 240 ps and its write setup 55 ps, which leaves 675 ps for the
pin wires, the forward mux and the add. Figures that rest on the fakeram and fakeregfile views are
estimates, because those views are typical only.

Power
-----

The supply is VDD and VSS at 0.7 V (TT) for power and IR drop. Power and IR drop are taken from the
steady traffic of the workload run, between the FIGURE lines steady_start_ns and steady_end_ns that it
prints, so that the ring programming ahead of the traffic does not dilute the activity.

The plan allows about 60 mW: 26 mW for the macros (3 mW a bank and 1 mW a table, as the requirements
state for IR analysis) and about 35 mW of logic and clock. The macro views decide the real figure. They
charge 1.345 pJ on each edge of a macro clock pin, whether or not the port is enabled, which comes to
48.4 mW on the 18 macro clock pins at 1 GHz when every clock runs. Sign-off adds the requirements'
figures on top of each macro's own view, so that part is counted twice against the requirements' intent,
which errs on the safe side for IR drop. Against the plan, the standard cells draw less than half of
the estimate and the macros about three times as much. In steady traffic each bank's read and write ports
are busy in about 97% of the cycles, and each table in about 30% (6% over the whole run), as measured
on the layout of run 4 (runs/ir_alignment.rst, Power split).

Each macro port's clock is gated by the port's enable in its wrapper (sram_2p_128x64 gates rclk by the
read enable and wclk by the write enable, sram_sp_256x64 gates clk by the enable), with an ICG behind
clk_gate whose test enable is tied low. The gate that drives a macro clock pin is an ICGx4 in SLVT,
since an ICGx1 would drive the pin's 25 fF with over 300 ps of slew at SS. Unlike the other clock gates,
these enables do not include the reset, because the macros have none and the bank clear runs through the
write enable. The macros are not part of the scan chains, so in mode shift their clocks run only in
cycles where the shifted enables happen to be set, and their contents are not kept across a scan test.
While the slice is idle the gates stop every macro clock pin.

The table compares the steady traffic of the layout of run 4, whose macro clocks run on every cycle
(sign-off's ir check of runs/ir_alignment.rst, Power split, read from its power/instances.tsv), with
the re-closed layout of run 6 (sign-off run SO-3, split as in the integration notes, section Power).

=============================================== ============ ============ =================================
Part                                            Run 4        Run 6, SO-3  Source
=============================================== ============ ============ =================================
Macro views                                     49.8 mW      45.3 mW      clock pins, data pins and leakage
Macros, the requirements' figures               26.0 mW      26.0 mW      added by sign-off to each view
Standard cells                                  15.6 mW      15.8 mW      clock network, registers, logic
Total                                           91.4 mW      87.2 mW
=============================================== ============ ============ =================================

The port clock gates take 4.5 mW off the macro views. By the views' energy an edge, about 3.8 mW of that
is saved at the two tables, which run in about 30% of the cycles.

The limit is 3% per rail, 21 mV at 0.7 V, counted from the bump pads. The slice takes the whole limit,
because the bumps land on its own M9, and the chip's drop up to the bumps is the chip's own. The bumps are
assumed on a 40 um pitch with VDD and VSS alternating in both directions and a 16 um pad, each fed over its
pad onto the M9 straps of its net. Four slices abut at a pitch of 173.664 um, which is not a multiple of
40 um, so no placement of the bump grid can be required of the chip. The grid must hold the limit at every
offset of the bumps. A shift of 40 um in one direction swaps the nets, so the distinct offsets fill 80 um
in x by 40 um in y, and sign-off is run at the worst offset that the offset study finds (integration
notes, section Supply).

Power grid
----------

=========== ================================ ==========================================================
Layer       Straps (each net)                Use
=========== ================================ ==========================================================
M1, M2      rails, 0.018 um                  cell rows
M5          0.12 um every 5.376 um           from the rails up; over the macros 0.12 um every 2.16 um
                                             onto their M4 supply pins
M6          0.288 um every 5.376 um          over the macros 0.288 um every 2.688 um
M7          0.544 um every 4.32 um
M8, M9      2.0 um every 6.0 um              the mesh under the bumps; the pins of the block are the
                                             M9 straps
=========== ================================ ==========================================================

The drop builds in two places: along the mesh from the nearest bump of the net to the bank rows, which
draw 80% of the current, and from the mesh down into each bank. M8 and M9 carry no signals, so they are
at their widest (2.0 um) with the 1.0 um spacing that wide metal needs, which puts VDD and VSS straps
3.0 um apart on both layers. A 16 um pad therefore always covers at least two straps of its net, at any
offset. Each macro has M6 straps of its own over its M5 straps. On the layout of run 4 at a bump offset
of 20 um by 20 um, this grid reads 2.16%, against 3.76% for a grid with M8 and M9 straps of 1.6 um every
5.76 um, M7 straps every 8.64 um and no M6 straps over the macros (runs/ir_alignment.rst, Grid trials).
M7 keeps about 67% of its tracks for signals and M6 about 65% over the macros, since a signal wire keeps
0.072 um from a wide strap.

On the re-closed layout the offset study (runs/ir_alignment.rst, Offset study on the re-closed layout)
found the worst offset at 50 um in x by 33.1 um in y, where VSS drops 2.91% (20.4 mV) at the south-east
bank. The worst offsets lie just short of the points where a bump row or column outside the die starts
to feed the straps along the block's edges.

Vt plan
-------

Logic is LVT with RVT where slack allows. SLVT is used for clock cells and for cells on the merge loop and
other critical paths, within the cap of 32% of cells.

RTL freeze
----------

The RTL is frozen at commit ca48170, which gates the macro port clocks. The floorplan stage takes the
outline from the synthesized netlist at 53% starting utilization and 1.4:1. For the netlist of run 6,
7,763.4 um2 of standard cells and 3,651.6 um2 of macros (build/bia_slice/reports/floorplan.txt), this
gives a die of 173.664 x 124.032 um, 21,540 um2, with a core of 169.344 x 119.610 um. A later RTL change
needs a reason from a report, a design review finding or a failing test.

1.2 GHz grade
-------------

The 1.2 GHz grade runs clk_core at 833 ps, still 20 times the beamlet pixel clock, which then runs at
60 MHz. 1.6 pixels a cycle then serve 32 beamlets at 60 Mpixel/s, so the throughput target in pixels a
cycle is unchanged. The grade is a drop-in for the chip: the same outline (173.664 x 124.032 um), the same
signal pins in the same places, the same ports, register map and bump pattern, and release 1.2's function.
It is a new implementation from the RTL, not an ECO, and every target of the releases holds at 833 ps. The
constraints of both modes take clk_core's period from one variable, and every bound that stands for one
core period reads it.

Starting point
~~~~~~~~~~~~~~

The trial of runs/grade_trial.rst took the RTL with release 1.2's function, unchanged otherwise, through
synthesis, placement, a trial clock tree and the tree stage with repair at 833 ps, on release 1.2's outline
and pins. Placed timing at SS, with ideal clocks and the bank groups at the mean, is +10.0 ps with no
endpoint under 0 and 80 under +20 ps. On the trial tree the same endpoints lose up to 25 ps, and 44 fail
(WNS -14.7 ps, TNS -320.2 ps): 37 in the drain's row buffer, 2 in the normalizers and 5 in the lanes. The
tree stage's own repair brings setup back to +14.4 ps with 571 hold buffers (0.42% of the cell area).

============================== ============================================ ====== ==========
Unit                           Worst path                                   Placed Trial tree
============================== ============================================ ====== ==========
drain, row buffer              division step 5 to the row buffer            +10.0  -14.7
drain, normalizers             division step 2 to step 5                    +11.7  -3.0
drain, normalizers             the bank's ``clr_data`` to step 2            +19.6  -3.7
lanes                          queue read to ``head_contribution``          +12.1  -4.6
lanes                          run setup into ``point_index_high``          +65.7  +42.4
drain, retire bound            run queue to ``bound_line``                  +106.6 +100.5
drain, retire bound            into ``bound_product``                       +86.0  +66.6
banks                          macro read data to ``forward_data``          +92.3  +81.6
configuration                  ``pixel_count`` increment                    +133.7 +111.3
============================== ============================================ ====== ==========

The same netlist placed on a die 1.7 um wider and 1.2 um taller (the first trial, whose floorplan sized the
die from the netlist) gave the lanes' run setup -7.0 ps, ``bound_line`` -1.4 ps and the merge loop +27.0 ps
on its trial tree. Slack at this period moves by up to 55 ps between placements, so the plan keeps a change
in reserve for each path that fell short in either trial, and its bars leave that margin.

Retiming
~~~~~~~~

The changes are made in this order, which is that of the trial tree's figures. Each keeps every port's
protocol, the order of every stream and the register map, and an update still reaches its bank within 5
cycles of leaving its lane (two crossbar stages and the merge stage, three cycles).

1. Normalizers and row buffer. Each normalizer's eight division steps stand in three register stages, with
   three steps between the registers ahead of steps 2 and 5, and the row buffer takes the output of steps
   5 to 7. The grade adds a fourth stage, with registers ahead of steps 2, 4 and 6 (CUT = 8'b0101_0100),
   so that two steps stand between registers and the row buffer takes steps 6 and 7 alone. The rounding
   add moves into tile_bank ahead of ``clr_data``, whose leg from the bank kept +147 ps on the trial tree
   before it (+86.1 ps at SS with the add in it on the routed layout of release 2.0),
   so that the first stage holds steps 0 and 1 alone, and ``clr_data`` carries the 21-bit rounded sum and
   the weight of each half (66 bits a bank). The saturate compare stays in the first stage, where it runs
   beside steps 0 and 1: in the bank it put the forward select, the add and the compare in one path, which
   missed by 5.4 ps on the trial tree. A drained pair's beats
   leave fs_* one core cycle later than in release 1.2. The row buffers need no change, because a buffer
   is released only after both its beats are sent, and a beat is sent only when all its words are written.
   The stage adds about 570 flip-flops (the remainder, dividend, divisor and flags of 16 halves, and each
   normalizer's valid and slot) and 8 clock gates, about 210 um2.
2. Lanes. The four products of a footprint are formed between the footprint queue's read and the head
   register, and the queue's read multiplexer takes 273 to 283 ps of the path before the multiply's 430 to
   460 ps. Moving the products behind the head register would leave the crossbar's first stage -42 to -11
   ps on the trial tree, so the grade reads the queue one cycle ahead instead: a next-head register holds
   the entry that the head takes next, and the products are formed from it through the 2:1 choice between
   that register and the pipe entry. The head register keeps its place in the pipeline, so no latency
   changes.
3. In reserve, the lanes' run setup. If ``point_index_high`` falls under +15 ps on a trial tree,
   ``grid_column``, ``column_next_row`` and ``row_start`` are registered one setup step earlier, which takes
   the run setup from 13 to 14 of the run's 16 cycles. No latency changes.
4. In reserve, the retire bound. If ``bound_line`` falls under +15 ps on a trial tree, one register stage is
   added on each lane's head line and head flag ahead of the minimum, and ``bound_valid`` grows to four
   stages, each cleared by flush, so that a window never opens on a bound taken before its line was valid.
   A bound that lags the queues is only lower within a live window, so no pair retires early, and a retired
   pair leaves at most one cycle later. ``bound_product`` keeps +66.6 ps and is split over the same stage
   only if it falls under +15 ps; the choice is made with the exit rule, before the tree.

With the first change, and the fourth if it is taken, a retired pair's beats leave fs_* one or two core
cycles later than in release 1.2, which the frame-store writer sees only as latency. The throughput budget
is unchanged, because no change adds a cycle to a bank slot or to the lanes' issue.

Merge loop
~~~~~~~~~~

The merge loop stays at one cycle, as the architecture fixes it. It runs from the macro's read data
through the 2:1 forward mux and the 20-bit and 12-bit saturating adds into the write port and into the
forward register, and at 833 ps it has 803 ps after the setup uncertainty. The merge logic is placed at the
bank macros' pin edge. The loop's worst end is the forward register, not the write port:

============================= ============ ============ ============
Path, SS                      Placed       Trial tree   Trial tree,
                                                        read group
                                                        40 ps early
============================= ============ ============ ============
read data to forward register +92.3        +81.6        +121.6
read data to write port       +104.1       +86.8        +126.8
forward register to write     +198.3       +176.5       +176.5
port
read address into the macro   +525.7       +503.4       +463.4
============================= ============ ============ ============

The loop lost 26 ps from the trial tree to sign-off in release 1.0 (112.1 ps into the write port on the
trial tree, 86 ps at SO-3), and a scheduled pin may stand 15 ps from its plan, so the loop must keep +41 ps
on the trial tree. It keeps that at the mean on this placement, but kept only +27.0 ps on the first trial's,
so the schedule does not rest on the placement. The read group is clocked 40 ps early at SS. An early rclk
moves the launch of read data, so it gives its time to both ends of the loop one for one, and costs only the
read address, which keeps over 460 ps. With it the loop keeps +67 ps even at the first trial's figure. At
FF the loop's hold from the read data falls from +172.0 ps on the trial tree to about +146 ps, and the read
address's hold improves, so the early group needs no hold cell. A late wclk would help only the write-port
end, which is not the worst, and 20 ps of it costs 195 to 305 hold cells at the write-port pins on the
trial tree (runs/grade_trial.rst), so the write group stays at the mean. A late forward-register group
would take time from the forward path and give the scan neighbours of 256 forward registers hold exposure
at FF, for what the read group gives alone, so it stays at the mean too.

=========== ================================ ========== ========== ========== ===============================
Group       Pins                             SS         TT         FF         Reason
=========== ================================ ========== ========== ========== ===============================
bank_read   rclk of the eight banks          223 (-40)  173 (-31)  146 (-26)  read data leaves early for the
                                                                              merge loop
bank_write  wclk of the eight banks          263 (0)    204 (0)    172 (0)    write-port hold
bank_loop   forward_data registers           263 (0)    204 (0)    172 (0)    forward path and scan hold
=========== ================================ ========== ========== ========== ===============================

The table gives the planned arrivals in mode func, the trial tree's mean insertion of clk_core (263, 204
and 172 ps) plus the offset, scaled at TT and FF by the ratio of their means to that at SS. clk_scan
reaches the same pins through the clock multiplexers about 12 ps later, so mode shift has its own mean
(276, 212 and 179 ps) with the same offsets. Every planned arrival lies under the 350 ps cap. The tree
builder cannot make a pin early, so the eight rclk gates take their clock ahead of the leaf buffer, and the
buffer that the tree puts behind each ICGx4 is left out, which gives about 51 ps at SS (a leaf buffer of
26.5 ps and the gate's buffer of 24.9 ps on the first trial's tree). The tree stage then trims each rclk pin
to its plan with the one buffer that brings it nearest, as it does today for a pin that lands early. The
trial tree is built with that edit before the tree itself.

As built (flow/clock_tree.tcl, flow/read_group.tcl), the edit gave 11 to 32 ps on the grade's first trial
tree, because the gate then drives rclk and its wire alone. Each bank's gate of every group therefore
climbs the tree one level at a time while its pins land more than 5 ps late and the climb brings them
nearer their plan, in up to three passes, since a raised gate loads the net above it. A macro clock pin
left early gets the trim buffer that lands it nearest, from BUFx2 to BUFx4 in RVT and BUFx4 to BUFx16f in
SLVT, and a bank's forward registers, which no macro trim reaches, get one buffer ahead of the 32 of them.
A trim that is not SLVT must keep the slew limit of every pin that it drives at SS (227 ps at a macro clock
pin, 320 ps at a register), and ``make check-trims`` holds the final layout to that rule. The tree stage
reports each group's deviation from its plan after the trims, so that a group outside the 15 ps tolerance
shows before routing. The first routed run,
with the read gates alone raised, left the write and loop groups of banks 0, 2 and 3 up to 19 ps late at
SS, and the third, with every gate raised but no loop trim, the loop group 16 ps early.

Retiming as built
~~~~~~~~~~~~~~~~~

The first two changes were built in that order (runs/grade_retiming.rst). The normalizers' fourth stage
took the drain's worst path on the trial tree from -14.7 ps to +21.8 ps, and the lanes' next-head register
took the queue read out of the products' path. The trial trees left the paths that nothing had changed
under the bar as well (the lanes' issue gate and run setup multiply, -4.8 and -3.8 ps), because the
placement's setup repair aimed at 0 ps with ideal clocks while the trees took up to 35 ps from it. Setup
repair at placement therefore aims at +40 ps. With all three the placed WNS at SS is +52.8 ps and the trial
tree's +35.8 ps, and the reserves stay unbuilt: ``point_index_high`` keeps +86.2 ps, ``bound_line`` +75.0 ps
and ``bound_product`` +64.8 ps on the trial tree.

Exit rule
~~~~~~~~~

The RTL work of the grade ends when, before the clock tree is built:

- ``make placed-timing`` gives a placed WNS at SS of at least 0 ps, aiming at +10 ps, with the schedule's
  offsets applied as clock latencies;
- ``make placed-trial`` passes: the trial tree's WNS at SS is at least +15 ps, and the merge loop's
  forward-register end keeps at least +41 ps with the read group's offset. Endpoints lost up to 35 ps from
  placement to the trial tree in the trials, so the placed aim alone does not hold the tree.

Power grid of the grade
~~~~~~~~~~~~~~~~~~~~~~~

Static IR drop is the grade's largest risk. On release 1.2's layout at the grade's activity the block draws
99.1 mW with the requirements' macro figures and 104 mW with those figures scaled to the clock (3.6 mW a
bank, 1.2 mW a table), and the released grid drops 3.298% and 3.488% on VSS at the worst bump offset, at
the supply node of the south-east bank (runs/grid_grade.rst). About 19 mV of the 24.4 mV build up before
the bank's edge, in the M8 and M9 mesh, M7 and the via stacks, and the rest inside the bank's own grid.

The grade's own target is 3% with the scaled figures at the worst offset and its 13 neighbours, and at the
worst offset of VDD (10.4 um by 33.1 um) and its ten neighbours, and sign-off's check with the
requirements' figures must pass too. The grade takes this grid, with M8, M9 and the bump pattern unchanged:

=================== ====================================== =================================================
Layer               Release 1.2                            1.2 GHz grade
=================== ====================================== =================================================
M5, banks           0.12 um every 2.16 um                  0.216 um every 2.16 um
M6, banks           0.288 um every 2.688 um                0.544 um every 2.688 um
M7, east of 79.2 um 0.544 um every 4.32 um                 0.544 um every 2.16 um
=================== ====================================== =================================================

The tables' macro grid, M7 west of x = 79.2 um, core M5 and M6, M8 and M9 stay as released. M8 and M9 are
at the kit's widest strap, 2.0 um, and the flow's DRC deck asks 1.0 um between long M8 or M9 edges of any
width, so 6.0 um is the tightest pitch for the two nets. The dense M7 starts where each VDD strap lies
wholly over the ends of the core M6 straps west of banks 0 and 1, so that the grid generator places every
M6 to M7 array; the grid stage fails on any array left out.

M8 keeps release 1.2's east ends, x = 170.752 um on VDD and 168.592 um on VSS, so the grade's abstract
shows release 1.2's M8 shapes. The cut removes the V7 arrays east of each end, and the grid stage fails on
any V8 array that reaches past one, since that array would join an M9 strap that the bumps feed.

On release 1.2's layout, with the scaled figures, the grid reads at most 2.832% (19.8 mV) on VSS, at the
worst offset, and at most 2.775% on VDD over the 25 offsets, and sign-off's own check with the
requirements' figures passes at 2.679% on VSS and 1.465% on VDD (runs/grid_grade.rst, Offsets of the
grade's grid). About 16.5 mV of
the drop at the worst node builds up before bank 7's edge, carried by the M8 and M9 mesh and the 64 to 72 um
from the bank to the nearest VSS bump, and even with every strap of the trials added 14.8 mV remain there.

The cost is in the tracks of the table of runs/grid_grade.rst: east of x = 79.2 um the M7 straps take 66%
of the M7 tracks over the banks instead of 33% and 46% elsewhere instead of 30%, and the banks' M5 straps
36% of the M5 tracks over the banks instead of 27%. Of release 1.2's wires, 4.7 mm on M7, 736 um on M6 and
202 um on M5 lie on tracks that the new straps take, and 995 um of the M7 wire is clock. The set stands in
flow/pdn_grid.tcl (make's GRID_SET=grade). The flow takes it with the grade's first routed run, which must
show the banks' M4 pins reached under the wider M5, M7 routed within the tracks left, and the clock report
(insertion, skew and the scheduled pins within the plan at SS, TT and FF in both modes) met with the tree's
M7 wires moved.

Spare cells of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the groups of section Spare cells and adds one of the same kinds for the configuration
registers, placed among u_cfg's 262 global, status and access registers (every register of u_cfg but the
beamlet and staging registers). The spares stage selects a unit by the name prefix of its registers, so it
takes u_cfg with the beamlet and staging prefixes left out. The number of groups follows each unit's
placed area, so it moves with the placement: release 2.0 has 18 groups (lanes 4 and 5, crossbar 2,
drain 5, ring node 1, configuration 1), 936 spare cells and 108 tie cells, 140.1 um2 and 1.50% of the
standard-cell area (build/bia_slice/reports/spares.txt). Release 1.2's STATUS change had to take
its cells 15 to 20 um away, from a lane's group.

A spare near the logic shortens the new wires, but it does not by itself lower the number of masks that a
metal ECO changes. The router routes anew every net that the ECO taps if that net has wires above the top
layer given to the ECO, and nets that cross a unit reach M4 to M6. A metal ECO therefore changes every metal
and via layer from M1 up to the highest layer of the nets that it taps or reroutes: M1 to M6 and V1 to V5 in
release 1.2. A tapped net on M7 adds M7 and V6. M8, M9, V7 and V8 carry only the grid and never change in a
metal ECO, and neither do the base layers. Only a change whose tapped nets are local to the group (M1 to
M3) keeps to M1 to M3, V1 and V2, and one that uses a spare flip-flop taps a leaf clock net on M5 or M6, so
it changes M1 to M6.

One-lane derivative
-------------------

bia_slice_one_lane is the slice with one warp lane (LANES = 1), for a chip that carries eight slices of
16 beamlets on one spine. Its top module (rtl/bia_slice_one_lane.sv) holds one instance of bia_slice with
LANES = 1 and LOW_POWER = 1, named u_slice, and no other logic. It keeps the two-lane slice's units and
function, runs clk_core at the requirements' 1.0 GHz, and has its own outline. The clocks, modes, ports,
port prefixes, pin edges and port budgets are those of bia_slice. The level has its own design file
(design_one_lane.json), sign-off configuration (signoff/bia_slice_one_lane.toml) and build folder
(build/bia_slice_one_lane). bia_slice stays on main at 833 ps, as release 2.1.

Function at LANES = 1
~~~~~~~~~~~~~~~~~~~~~

=================================== ========================================================================
Item                                At LANES = 1
=================================== ========================================================================
Steering                            Every beat goes to lane 0.
Beats of beamlets 16 to 31          Dropped at the pop and counted in DROP_BEAT. STATUS.dropped is set
                                    by the beat term in the cycle after the drop, whether or not
                                    DROP_BEAT steps.
det_last on a dropped beat          Ends the scan, as on any popped beat. Runs already popped finish, every
                                    live row retires and drains, and the window opens again for the next
                                    scan.
Beamlet registers                   Held for 16 x LANES beamlets, so 16. The decode keeps all five beamlet
                                    address bits (7:3). An access to a register of beamlet 16 to 31 is
                                    accepted and completes like any other, changes no register, and reads
                                    0. It never reaches beamlet b - 16.
Table of lane 1 (0x8200 to 0x83FF)  Unmapped: accepted, ignored, read 0.
Counters                            PIXELS, DROP_X and DROP_Y count lane 0 alone.
=================================== ========================================================================

Beats dropped for their beamlet number carry no pixels and move neither the window's base nor its retire
bound, so the lines of a scan are those of its steered beats. A scan whose first lines hold only dropped
beats takes B0 from its first steered beat, and one whose last lines hold only dropped beats ends with
the pair holding top. A scan can also pop beats and issue no run, when all of its beats are dropped. Its
window never opens, because no run of it is ever in flight, so no row leaves for it, whatever lines its
beats name. The
scan ends at its det_last beat or at rst_det_n as any scan does, and the next scan opens as usual.

A refused access would be retried by the host for ever, so an access to a beamlet that the slice does
not serve completes. A beamlet that the slice serves sets STATUS.dropped when one of its footprint pixels
falls outside the window, which the workload can do in normal operation, so the host reads DROP_BEAT to
tell that whole beats were lost. The one-lane changes leave LANES = 2 as it was, which an equivalence run
of the two-lane netlist against the RTL of the two-lane release shows (``make equivalence-release``).

Workload and legal range
~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's workload places its 16 beamlets as 4 columns of 4: origin_x = 16 x (b / 4) and
origin_y = b mod 4, with line_step = 4 and D = 4, and each scan starts at line 1 or later, so that
origin_y_min + v x line_step - D is not negative for its first line. The beamlets, grid and control
points are those of the reference workload (section Throughput budget). One scan line of all 16 beamlets then fills a band of
4 rows by 64 pixels, and successive lines fill the mosaic without gaps. The rule of section Window, retire
and issue, (max origin_y - origin_y_min) + line_step + 2D + 2 <= 32, becomes line_step + 2D <= 27 for
this spread of 3 rows. The workload uses 17 of the 32 rows, so a run never waits for the drain. With
D = 4 line_step may reach 19, and with line_step = 4 D may reach 11.

Throughput budget for one lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The target is 0.8 pixels a cycle: 16 beamlets at 50 Mpixel/s on a 1.0 GHz clock, in the derivative's
workload (section Workload and legal range). Peak is 1.0. A pixel
takes 4 of the 8 bank slots, so the drain finds free slots in every cycle of issue, and the lane's issue
binds.

=============== ==================================================================== =================
Item            Mechanism                                                            Cost for 16 pixels
=============== ==================================================================== =================
Input           16 pixels at 250 MHz is 4 pixels a core cycle, for one lane.         none
Lane collision  One lane, no collision.                                              none
Drain           8 words; in the 4 slots a cycle that the footprint leaves free, or   0 to 1 whole
                at worst in one whole cycle on a retired pair.                       cycle
Grid fetch      6 table reads a run, prefetched during the previous run.             none
Total           16 pixels in 16 to 17 cycles                                         0.94 to 1.0 pixels
                                                                                     a cycle
=============== ==================================================================== =================

The target uses 80% to 85% of the lane. The testbench's workload run of the derivative prints FIGURE
pixels_per_cycle, which must be at least 0.8 with DROP_BEAT at 0.

Size
~~~~

Release 2.0's netlist has 50,982 cells and 14,209 registers, 5,056 of them in the two lanes and 2,406 in
the configuration. One lane and the registers of 16 beamlets (16 x 65 bits) less give about 40,000
synthesized cells and 6,100 um2 of standard cells. The macros are one fakeram_256x64 table (16.72 x
42 um) and the eight fakeregfile_128x64 banks (8.36 x 33.6 um), 2,949 um2. At 53% starting utilization
that is about 17,100 um2, near 155 x 110 um at 1.4:1. The outline is fixed at the derivative's RTL freeze
from its synthesized netlist.

Floorplan
~~~~~~~~~

The floorplan follows bia_slice's data flow from west to east. The bank rows take about 71 um of a core
about 106 um high, so the middle band between them is narrower than bia_slice's, and it is judged on the
congestion map at placement.

=============================== ======================================================================
Region                          Contents
=============================== ======================================================================
West edge, middle               detector pins, clk_det, rst_det_n, the FIFO and unpacker
North edge, west                the table flush north beside the lane, pins facing the lane; west of
                                it the ring pins, clk_ring, rst_ring_n and the ring node
West part of the middle band    the lane
East part, north and south      banks 0 to 3 flush north and banks 4 to 7 flush south, each row as two
                                pin-to-pin pairs (MY, then R0) across a 24 um channel that holds both
                                banks' merge logic, the pairs back to back with the gap blocked
Middle band                     crossbar from the lane east between the bank rows, drain at its east
                                end
East edge                       frame-store pins
South edge, west of the banks   clk_core, rst_core_n, clk_scan, scan pins
=============================== ======================================================================

Each macro has a 2 um halo, and every channel between macros is at least 14 um wide or blocked. The
west edge carries the 156 detector pins with clk_det and rst_det_n, and the east edge the 148
frame-store pins, both on the layers and pitch of bia_slice's.

Clocks, schedule and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

The clock structure is bia_slice's. Every sink stays within 350 ps of insertion, unscheduled sinks of
each clock within 80 ps of each other, and each scheduled group within 15 ps of its plan at SS, TT and
FF in both modes. The schedule has the groups of bia_slice (bank_read, bank_write and bank_loop), each
planned at the mean insertion of clk_core, as at 1.0 ns in section Clock structure and skew schedule,
because an offset adds hold exposure at FF and the loop met at the mean there. Only if the derivative's
trial tree leaves the loop's forward end under +41 ps is bank_read planned early, by the shortfall. The
planned arrivals at each corner and their reasons are written from the derivative's own trial placement
and trial tree before the tree is built. The scan has the same 16 chains and ports, each within one clock domain, stitched by placement
and stitched again along the tree.

Threshold swap
~~~~~~~~~~~~~~

After the clock ECO the derivative's data cells leave SLVT where their paths allow it (flow/vt_swap.tcl,
with the level's setting VT_SWAP=1, which bia_slice leaves off). The kit's three flavours of a cell share
its footprint and pins and differ in the threshold implant alone, so a swap moves no wire. Each SLVT data
cell is swapped to LVT, most setup slack first, and keeps LVT when every path through it still has 20 ps
of setup at SS on the eco stage's extracted wires. A cell that keeps LVT is then tried at RVT by the same
rule. Every scene is then timed again, and the swapped cells on a path under its floor return to SLVT.
The floors are 20 ps of setup at SS in both modes, the eco stage's hold margin (5 ps, and 6 ps more on
the registers fed from input ports in mode shift), and no new slew, capacitance or fanout violation. The
setup margin is taken over the schedule's tolerance of 15 ps, so that a path through a swapped cell
still meets when a later clock ECO moves a bank group within its tolerance.

A cell with any pin in the clock network of a clock in either mode is never swapped. That leaves out the
clock buffers, clock gates, clock multiplexers and trims, and the registers and macros that the clocks
reach, those of the scheduled groups included, so insertion, skew and the schedule stay as the eco left
them. Spare cells are dont_touch and keep their masters. The stage lists every swapped cell with its old
and new master in reports/vt_swap_cells.csv. ``make check-vt-swap`` holds the list against every change
of master between the eco stage's DEF and the final DEF, and fails on a listed cell with a pin on a clock
net, by the net's type or by the clock networks of both modes.

Grid and IR
~~~~~~~~~~~

The grid is the grade's set (section Power grid of the grade): the denser M7 and the banks' M5 and M6
over the bank rows, with the M8 and M9 mesh on the 40 um bump pitch. The grade's figures are tied to
release 2.0's coordinates, so the derivative's grid takes its own: the dense M7 starts at the west edge
of its banks 0 and 4, aligned so that each VDD strap lies wholly over the ends of the M6 straps west of
banks 0 and 1, and its M8 straps end at the last M7 strap inside its outline. The grid stage finds both
from the placed macros and fails on any via array left out. Sign-off's IR check takes 3 mW a bank and 1 mW the table, with the logic's
power at the derivative's workload activity. The bump offset study covers the whole 80 x 80 um range of
offsets on the derivative's outline, each rail at most 3%, and sign-off's configuration takes the worst
offset.

Targets
~~~~~~~

Every target of the requirements holds, with the throughput at 0.8 pixels a cycle: hold buffers under 8%
of the standard-cell area and SLVT at most 32% of the cells. The project's own aim of releases 1.1 to
2.0, hold buffers under 2% of the standard-cell area, stays an aim and is measured by make check-shares.

RTL freeze of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen at commit d7fa87c, which sizes the configuration to 16 x LANES beamlets.
Its netlist at 1.0 ns has 34,459 standard cells, 10,149 of them registers, and 5,491.3 um2 of standard
cells, 14% fewer cells and 10% less area than the estimate of section Size. Synthesis counts 34,468 cells,
since it counts the nine macros as well. The estimate took the removed logic in
proportion to the registers removed, and the difference has not been broken down by unit. Nothing was
added to reach the estimate. The floorplan stage takes
the outline from that netlist at 53% starting utilization and 1.4:1. With 2,949.4 um2 of macros
(build/bia_slice_one_lane/reports/floorplan.txt) the die is 149.472 x 106.656 um, 15,942 um2 (52.9% and a
ratio of 1.401), with a core of 145.152 x 102.330 um. A later RTL change of the derivative needs a reason
from a report, a design review finding or a failing test.

Power recovery
--------------

Release 3.1 of the derivative is release 3.0 with less power, on the same outline, pins, bumps, ports and
register map. Its RTL differs from release 3.0's only behind the parameter LOW_POWER of bia_slice, which
bia_slice_one_lane sets to 1 and the two-lane top leaves at 0, so that bia_slice still synthesizes to
release 2.0's netlist. The report that reopens the derivative's RTL for it is the power census of release
3.0 (runs/power_census.rst). Every port changes in the same cycle as in release 3.0, and the workload's
figures (bench_cycles, the steady window) are release 3.0's exactly.

Bank access skip
~~~~~~~~~~~~~~~~

In a raster run with a mosaic step near one pixel, a footprint's column X + 1 is the next pixel's
column X, so consecutive operations of one bank often update the same word and half. The second of them
takes its base from the forward register, and the macro read that it issues returns data that nothing
uses. With LOW_POWER = 1 the bank changes only its macro enables:

=============== ===================================================================================
Port            Enabled in the cycle of an operation when
=============== ===================================================================================
Read (B1)       the operation is a clear, or an update that the forward register does not serve.
                An update is served when the operation in B2 is valid, has the same word and
                wrote the update's half (an update of that half, a clear or the reset sweep).
Write (B2)      the operation in B2 is a clear or the reset sweep, or an update whose following
                operation (now in B1) is not an update of the same word and half.
=============== ===================================================================================

An update whose write is left out is followed by an update of the same word and half, which takes the
merged value from the forward register and writes the sum of both, so the macro holds every update's
result once the last update of a run of hits has written. Every other operation keeps its read and its
write: the reset sweep, the drain's read and clear, an update of the other half or of another word, and
the last update of a run, which always writes. A clear after an update writes zeros to both halves and
reports the update's half from the forward register, as before, and the update ahead of it keeps its
write. While rst_core is high every update in B2 writes, since the update behind it never merges; the sweep that
follows writes every word anyway. A skipped write leaves the macro one write behind for one cycle, and no
read returns the word in that cycle: the next update takes the forward register and skips its read, and an
operation one cycle later reads on the edge of that update's write, gets the old data and takes the forward
register too. Because the write port's enable,
and its clock gate's enable, now depend on the compare of the next operation's word, that path is timed
at SS in the bank_write group.

Clock gating of the free-running registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With LOW_POWER = 1 the crossbar's data registers and the unpacker's queue registers get clock gates.
Each gate's enable includes the core reset, as every other gate's does, and its test enable is scan_en,
so that every register shifts in mode shift.

============= ===================================================== ====================================
Unit          Gated registers and enable                            Stay on the free clock
============= ===================================================== ====================================
Crossbar      the 32-bit data register of each bank in each stage   the valid, clear and last registers
              (16 gates), enabled by the valid that enters that
              stage for that bank
Unpacker      the head and tail beat registers (308 of 327), each   trk_push, trk_lane, trk_line,
              by its own load condition                             trk_tag, trk_end, cnt_drop_beat,
                                                                    the scan tag, scan_has_beats and
                                                                    the queue's valid flags
============= ===================================================== ====================================

A gate enabled by a stage's own output valid would never clock that valid back to 0, so an isolated
update would repeat in every cycle. The pulse and scan-state registers must return to 0 in the cycle after
their event, and change on a detector reset with no beat in flight, so they stay free. A crossbar data
register now holds its last value while its valid is low, and the banks read the operation fields only
with op_valid high.

Expected savings
~~~~~~~~~~~~~~~~

The census of release 3.0 (SO-8, 60.68 mW) gives each measure's saving from the run's own counts.

=============================== ========================================================== ========
Measure                         Cycles it changes                                          Expected
=============================== ========================================================== ========
Bank access skip                the read of each forwarded update and the write of the     9.91 mW
                                update before it: 7,616 of 16,256 updates in the window,
                                41.6% of the macro port edges
Crossbar and unpacker gates     the data registers' clock in every cycle without a load:   0.68 mW
                                the crossbar's stages load in 53 to 55% of the cycles, the
                                queue's head and tail in 6.1%
Tree roots by load              the BUFx16f behind each gate of 32 registers or fewer       0.2 mW
Threshold swap                  none; SLVT data cells with slack leak less                 leakage
=============================== ========================================================== ========

Flow settings of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's level sets, beside the tree stage's slew check of trims and its reread of the mean,
VT_SWAP=1 (section Threshold swap) and TREE_ROOT_SIZED=1, which lets the tree builder choose the root of
every tree, those behind the clock gates included, from the clock buffers by its load instead of the
BUFx16f that starts the free trees. bia_slice sets neither, so its commands and its final DEF stay
release 2.0's.

RTL freeze of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen again at commit 57ce05e, which sets LOW_POWER = 1 in its top. Its netlist
at 1.0 ns has 34,600 cells (nine macros included), 10,149 registers and 205 clock gates, 18 more than
release 3.0's, with 5,509.4 um2 of standard cells. The outline, pins and grid are release 3.0's. A later
RTL change of the derivative again needs a reason from a report, a review finding or a failing test; the
power census (runs/power_census.rst) is the report that reopened it for release 3.1.
