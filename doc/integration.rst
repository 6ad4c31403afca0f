Dunlin-BIA slice integration notes
==================================

bia_slice is delivered to chip integration as a hard block in ASAP7, one of the four slices (eight with
LANES = 1) of the image processor. The figures in these notes come from the routed run of ``make final``
at commit c7553d6, whose results are in ``build/bia_slice/final/``. Each section names the files that its
figures were read from.

Outline and pins
----------------

The block is a rectangle of 173.664 um by 124.032 um (aspect 1.40), with its origin at the lower left
corner. Pins are 24 nm wide and 84 nm deep, on M4 along the west and east edges and on M5 along the north
and south edges. The pin groups below were read from the PINS section of ``bia_slice.def``. The span
gives the first and last pin centre along the edge, from the lower left corner.

===== ===== ===== ============= ============================================================================
Edge  Layer Pins  Span (um)     Ports
===== ===== ===== ============= ============================================================================
West  M4    158   46.2 to 77.7  det_valid, det_ready, det_data, det_beamlet, det_start_x, det_start_y,
                                det_last, clk_det, rst_det_n
East  M4    148   43.4 to 66.9  fs_valid, fs_ready, fs_data, fs_row, fs_column
North M5    20    16.1 to 18.0  ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, clk_ring,
                                rst_ring_n
South M5    37    38.8 to 83.9  clk_core, rst_core_n, clk_scan, scan_mode, scan_en, scan_in, scan_out
===== ===== ===== ============= ============================================================================

The abstract obstructs M1 to M7 over the whole block, so top-level signals are routed around it. Signal
routing inside the block uses M2 to M7 only.

Supply
------

VDD and VSS are carried on a mesh of 1.6 um straps on M8 (horizontal) and M9 (vertical). Each net's
straps repeat every 5.76 um on both layers. The first VDD strap has its lower edge 6.24 um from the
origin and the first VSS strap 3.36 um, so the two nets alternate every 2.88 um. The abstract gives both
layers as supply pins: 29 M9 and 20 M8 straps for VDD, 30 M9 and 21 M8 straps for VSS. The M9 straps run
from y = 2.151 um to 121.779 um. These figures were read from the supply pins and special nets of
``bia_slice.def`` and from the abstract.

The grid was sized on the assumption that the chip feeds it from flip-chip bumps on a 40 um pitch, with
VDD and VSS alternating, and that each bump's pad area lands on the M9 straps of its net. Integration must
provide that pitch or a denser one. The block's static drop limit of 3% per rail counts from the bump
pads, so the chip's own drop up to the bumps comes on top. These notes give no IR figure for this layout.

Clocks
------

Every sink of every clock must be reached within 350 ps of the block's clock pin, scheduled sinks
included. The chip balances the slices and the frame-store writer on one spine against the mean
insertions below. The table gives the latest rising arrival at the sinks in ps, with the derates of the
constraints, read from ``build/bia_slice/reports/route_clock_func_ss.txt``, ``_tt.txt`` and ``_ff.txt``,
and for clk_scan from ``route_clock_shift_ss.txt`` and ``route_clock_shift_ff.txt``. clk_scan was not
reported at TT.

======== ====== ======================= ======================= =======================
Clock    Sinks  SS (min / mean / max)   TT (min / mean / max)   FF (min / mean / max)
======== ====== ======================= ======================= =======================
clk_core 12182  229.8 / 246.3 / 258.9   177.1 / 189.3 / 200.0   149.1 / 159.4 / 169.2
clk_det  1256   170.4 / 174.3 / 177.9   129.0 / 132.3 / 135.0   106.5 / 110.1 / 113.5
clk_ring 77     139.6 / 140.7 / 141.5   107.7 / 108.4 / 109.4   90.0 / 90.9 / 92.1
clk_scan 13515  242.3 / 259.3 / 271.3   not reported            156.0 / 166.8 / 176.6
======== ====== ======================= ======================= =======================

The skew schedule of ``flow/skew_schedule.tcl`` has three groups on the tile banks, all planned at the
mean insertion of clk_core with an offset of 0 ps at every corner. The reasons are given in the
specification, section Clock structure and skew schedule. The routed arrivals were read from the same
reports. Each group must lie within 15 ps of the routed mean of the unscheduled clk_core sinks (246.2,
189.3 and 159.4 ps).

=========== ======================== ====== ============== ============== ==============
Group       Pins                     Sinks  SS (ps)        TT (ps)        FF (ps)
=========== ======================== ====== ============== ============== ==============
bank_read   rclk of every bank       8      238.1 to 251.2 184.5 to 192.9 155.8 to 163.7
bank_write  wclk of every bank       8      237.4 to 249.6 183.3 to 193.2 153.2 to 163.3
bank_loop   forward_data registers   256    246.5 to 253.7 190.5 to 195.2 159.7 to 165.1
=========== ======================== ====== ============== ============== ==============

Port budgets
------------

Every input and output delay is counted from the clock as it arrives at the block's registers, not at its
clock pin. The constraints take as reference the register sink whose arrival lies nearest the mean of its
clock, through ``at_mean_arrival`` of the sign-off command's SDC helper, which the constraint files
source. The external logic must therefore meet the budgets below against the spine's arrival at the
block's registers.

========================= ================================================ ======== ========== ===========
Interface                 Ports                                            Clock    Input (ps) Output (ps)
========================= ================================================ ======== ========== ===========
Detector readout          det_valid, det_data, det_beamlet, det_start_x,   clk_det  0 to 1800  0 to 1600
                          det_start_y, det_last in, det_ready out
Frame-store writer        fs_ready in, fs_valid, fs_data, fs_row,          clk_core 0 to 400   0 to 450
                          fs_column out
Register ring             ring_in_valid, ring_in_data in, ring_out_valid,  clk_ring 0 to 9000  0 to 9000
                          ring_out_data out
Scan (mode shift)         scan_in in, scan_out out                         clk_scan 0 to 4000  0 to 4000
Functional (mode shift)   every det\_, fs\_ and ring\_ port                clk_scan 0 to 4000  0 to 4000
========================= ================================================ ======== ========== ===========

The table gives the minimum and maximum delay of each port. Inputs are driven by a BUFx4_ASAP7_75t_L and
outputs load 10 fF. Setup uncertainty is 30 ps on clk_core, 120 ps on clk_det, 600 ps on clk_ring and 300
ps on clk_scan, and hold uncertainty is 8 ps. The reset inputs are bounded to 1000 ps from the port
without a hold check, and in mode func scan_out is bounded to 1000 ps in the same way.

Resets
------

The three resets are active low, asserted asynchronously and released through a reset synchronizer in
every domain that they reach. The interface specification gives their effect and these minimum lengths,
which integration must guarantee.

=========== ========================================
Reset       Minimum length
=========== ========================================
rst_det_n   64 ns (16 clk_det cycles)
rst_core_n  100 ns (5 clk_ring cycles)
rst_ring_n  80 ns (4 clk_ring cycles)
=========== ========================================

Modes and scan
--------------

The block has two modes, each with its own constraint file. In mode func (``func.sdc``) scan_mode and
scan_en are held at 0, and each domain's clock multiplexer passes its functional clock. In mode shift
(``shift.sdc``) both are held at 1, clk_scan at 100 MHz reaches every domain through the multiplexers,
and the clock gates are open. Both inputs are static within a mode.

Scan has 16 chains, chain i running from scan_in[i] to scan_out[i]. Each chain stays within one clock
domain. The chains and their order, flop by flop, were read from ``build/bia_slice/scan_chains.txt``,
which the stitch stage writes.

========================= ======== ======
Chains                    Domain   Length
========================= ======== ======
0, 2, 4, 6, 8, 10         clk_core 935
1, 3, 5, 7, 9, 11, 12     clk_core 936
13, 14                    clk_det  627
15                        clk_ring 75
========================= ======== ======

Every stage of a chain inverts, because ASAP7's scan flip-flop has only an inverted output. A bit
shifted in at scan_in therefore leaves scan_out complemented from the chains of odd length (935, 627 and
75 flops) and unchanged from those of 936. The reset synchronizer flip-flops are not on any chain.

Hand-off views
--------------

``make final`` writes the routed database, DEF, netlist, parasitics and GDS to ``build/bia_slice/final/``.
``make handoff`` writes the views below to ``build/bia_slice/handoff/`` and then reads each back in a
fresh session (``scripts/check_views.tcl``), with the results in ``build/bia_slice/handoff_work/check.txt``.
The stage checksums include the thread count, so ``make handoff`` must be given the ``THREADS`` of the
routed run (8 for this one) or it rebuilds the layout first. ``HANDOFF_THREADS`` sets the view sessions'
own thread count.

======================== ===================================================================================
File                     Contents
======================== ===================================================================================
bia_slice.gds            the layout, a copy of the final GDS
bia_slice.lef            abstract: signal pins, obstructions on M1 to M7, VDD and VSS pins on the M8 and M9
                         straps
bia_slice_SS.lib         timing model of mode func at SS (0.63 V, 100 C)
bia_slice_TT.lib         timing model of mode func at TT (0.70 V, 25 C)
bia_slice_FF.lib         timing model of mode func at FF (0.77 V, 0 C)
bia_slice.v              routed netlist, tap and fill cells included
bia_slice.spef           routed parasitics, one extraction for every corner
func.sdc, shift.sdc      constraints of the two modes
skew_schedule.csv        each scheduled group by corner, with its offset, planned arrival and routed range
======================== ===================================================================================

Each timing model is written in a session of its own with only its corner's cells loaded, because with
several corners in one session the fast view can get slow delays. The models are written from a copy of
``func.sdc`` without its set_driving_cell line, because the port driver would otherwise count into every
arc. Exceptions with -to, such as the bound on scan_out, are not carried into the models, so the top must
set them again. The macros' views are typical only, so figures that rest on them are estimates.

The view check requires every port of the netlist as a pin of the abstract and of the linked model, arcs
against the right clock at every interface port, and a smaller clock-to-output at FF than at SS. The
figures below were read from ``build/bia_slice/handoff_work/check.txt``, measured on the views of this
run with a propagated clock of no latency at the block's clock pin, ideal input slew and 10 fF of load.
The clock-to-output includes the block's own insertion delay.

====== =========================== ================= ================
Corner fs_valid clock-to-output    det_valid setup   det_valid hold
====== =========================== ================= ================
SS     402.0 ps                    199.9 ps          73.7 ps
TT     290.1 ps                    128.8 ps          63.4 ps
FF     228.4 ps                    92.2 ps           55.9 ps
====== =========================== ================= ================
