Worst paths of the one-lane derivative
======================================

Excerpts of the worst paths of bia_slice_one_lane at 1.0 ns, from SO-7, the whole sign-off run (SIGNOFF
PASS) on run 14's layout (final DEF SHA-256 eec63d66..., built at commit a225113). They follow release
1.0's record (runs/worst_paths.rst): setup in mode func at SS, hold at FF in both modes and, new here,
setup in mode shift at SS. Sign-off keeps only five paths a path group, and its group ``path delay`` mixes
every set_max_delay bound, so the worst path of each bounded clock pair, of each reset and of the static
scan outputs comes from the open timer (OpenROAD) on run 14's final netlist and SPEF at SS, and is set
beside sign-off's own figure for the same path. The commands were, at commit 5a26fc9::

  make crossing-paths DESIGN=bia_slice_one_lane THREADS=4
  make crossing-paths-selftest DESIGN=bia_slice_one_lane THREADS=4
  make worst-paths DESIGN=bia_slice_one_lane CENSUS_LABEL=SO-7 WORST_CROSSINGS=build/bia_slice_one_lane/reports/crossings

with SO-7's folder as build/signoff/bia_slice_one_lane and run 14's final files in
build/bia_slice_one_lane/final. Clock stages, the first step and the cells of the data path are counted
as in release 1.0's record. A bounded path ignores clock latency, so its launch starts at 0 ps.

Setup and hold
--------------

::

  SO-7 setup, mode func at SS: the 5 worst of 20 paths in the report
    1. slack 39.5 ps, group clk_core
       from u_slice.g_lane[0].u_lane.stage2_span[2]$_DFF_P_
       to   u_slice.g_lane[0].u_lane.stage3_ramp[7]$_DFF_P_/D
       launch clock 8 clock stages, 229.1 ps; capture clock 8 stages, 1190.3 ps; 24 cells on the data path, first step 80.6 ps; data arrival 1129.3 ps
    2. slack 40.3 ps, group clk_core
       from u_slice.g_lane[0].u_lane.stage3_ramp[4]$_DFF_P_
       to   u_slice.g_lane[0].u_lane.stage4_product_x[14]$_DFF_P_/D
       launch clock 8 clock stages, 229.0 ps; capture clock 8 stages, 1190.8 ps; 20 cells on the data path, first step 92.4 ps; data arrival 1120.6 ps
    3. slack 41.6 ps, group clk_core
       from u_slice.g_lane[0].u_lane.stage2_span[2]$_DFF_P_
       to   u_slice.g_lane[0].u_lane.stage3_ramp[1]$_DFF_P_/D
       launch clock 8 clock stages, 229.1 ps; capture clock 8 stages, 1190.6 ps; 24 cells on the data path, first step 76.8 ps; data arrival 1137.6 ps
    4. slack 44.5 ps, group clk_core
       from u_slice.g_lane[0].u_lane.stage2_span[2]$_DFF_P_
       to   u_slice.g_lane[0].u_lane.stage3_ramp[3]$_DFF_P_/D
       launch clock 8 clock stages, 229.1 ps; capture clock 8 stages, 1190.8 ps; 24 cells on the data path, first step 80.6 ps; data arrival 1129.4 ps
    5. slack 44.8 ps, group clk_core
       from u_slice.g_lane[0].u_lane.stage2_span[2]$_DFF_P_
       to   u_slice.g_lane[0].u_lane.stage3_ramp[2]$_DFF_P_/D
       launch clock 8 clock stages, 229.1 ps; capture clock 8 stages, 1190.6 ps; 25 cells on the data path, first step 80.6 ps; data arrival 1128.8 ps

  SO-7 hold, mode func at FF: the 5 worst of 15 paths in the report
    1. slack 8.8 ps, group clk_core
       from u_slice.u_drain.g_lane[0].u_runs.read_pointer[2]$_SDFFE_PP0P_
       to   u_slice.u_drain.g_lane[0].u_runs.read_pointer[0]$_SDFFE_PP0P_/SI
       launch clock 8 clock stages, 125.3 ps; capture clock 8 stages, 147.2 ps; 1 cells on the data path, first step 24.9 ps; data arrival 150.4 ps
    2. slack 8.8 ps, group clk_core
       from u_slice.g_lane[0].u_lane.active_frac_u[1]$_DFF_P_
       to   u_slice.g_lane[0].u_lane.active_frac_u[3]$_DFF_P_/SI
       launch clock 8 clock stages, 127.6 ps; capture clock 8 stages, 149.9 ps; 1 cells on the data path, first step 25.9 ps; data arrival 153.6 ps
    3. slack 8.9 ps, group clk_core
       from u_slice.u_drain.g_norm[5].u_normalizer.g_half[1].g_step[4].step_divisor[0]$_DFF_P_
       to   u_slice.u_drain.g_norm[5].u_normalizer.g_half[1].g_step[4].step_divisor[1]$_DFF_P_/SI
       launch clock 9 clock stages, 132.5 ps; capture clock 9 stages, 155.9 ps; 1 cells on the data path, first step 25.2 ps; data arrival 157.8 ps
    4. slack 9.2 ps, group clk_core
       from u_slice.u_drain.g_norm[4].u_normalizer.g_half[1].g_step[2].step_remainder[2]$_DFF_P_
       to   u_slice.u_drain.g_norm[4].u_normalizer.g_half[1].g_step[2].step_remainder[0]$_DFF_P_/SI
       launch clock 9 clock stages, 133.0 ps; capture clock 9 stages, 156.6 ps; 1 cells on the data path, first step 25.2 ps; data arrival 158.2 ps
    5. slack 9.3 ps, group clk_core
       from u_slice.g_bank[5].u_bank.select_low$_DFF_P_
       to   u_slice.g_bank[5].u_bank.hit_high$_SDFF_PP0_/SI
       launch clock 9 clock stages, 131.0 ps; capture clock 9 stages, 155.2 ps; 1 cells on the data path, first step 24.5 ps; data arrival 155.6 ps

  SO-7 hold, mode shift at FF: the 5 worst of 5 paths in the report
    1. slack 8.8 ps, group clk_scan
       from u_slice.u_drain.g_lane[0].u_runs.read_pointer[2]$_SDFFE_PP0P_
       to   u_slice.u_drain.g_lane[0].u_runs.read_pointer[0]$_SDFFE_PP0P_/SI
       launch clock 9 clock stages, 132.6 ps; capture clock 9 stages, 154.8 ps; 1 cells on the data path, first step 24.9 ps; data arrival 157.6 ps
    2. slack 8.8 ps, group clk_scan
       from u_slice.g_lane[0].u_lane.active_frac_u[1]$_DFF_P_
       to   u_slice.g_lane[0].u_lane.active_frac_u[3]$_DFF_P_/SI
       launch clock 9 clock stages, 134.8 ps; capture clock 9 stages, 157.4 ps; 1 cells on the data path, first step 25.9 ps; data arrival 160.8 ps
    3. slack 8.9 ps, group clk_scan
       from u_slice.u_drain.g_norm[5].u_normalizer.g_half[1].g_step[4].step_divisor[0]$_DFF_P_
       to   u_slice.u_drain.g_norm[5].u_normalizer.g_half[1].g_step[4].step_divisor[1]$_DFF_P_/SI
       launch clock 10 clock stages, 139.7 ps; capture clock 10 stages, 163.4 ps; 1 cells on the data path, first step 25.2 ps; data arrival 165.0 ps
    4. slack 9.2 ps, group clk_scan
       from u_slice.u_drain.g_norm[4].u_normalizer.g_half[1].g_step[2].step_remainder[2]$_DFF_P_
       to   u_slice.u_drain.g_norm[4].u_normalizer.g_half[1].g_step[2].step_remainder[0]$_DFF_P_/SI
       launch clock 10 clock stages, 140.2 ps; capture clock 10 stages, 164.1 ps; 1 cells on the data path, first step 25.2 ps; data arrival 165.4 ps
    5. slack 9.3 ps, group clk_scan
       from u_slice.g_bank[5].u_bank.select_low$_DFF_P_
       to   u_slice.g_bank[5].u_bank.hit_high$_SDFF_PP0_/SI
       launch clock 10 clock stages, 138.3 ps; capture clock 10 stages, 162.7 ps; 1 cells on the data path, first step 24.5 ps; data arrival 162.8 ps

  SO-7 setup, mode shift at SS: the 5 worst of 10 paths in the report
    1. slack 862.6 ps, group path delay
       from rst_core_n
       to   u_slice.u_rst_core.stage[1]$_DFF_PN1_/SETN
       bound 1000.0 ps, clock latency ignored; 5 cells on the data path, first step 1.4 ps; data arrival 144.3 ps
    2. slack 871.7 ps, group path delay
       from rst_core_n
       to   u_slice.u_rst_core.stage[0]$_DFF_PN1_/SETN
       bound 1000.0 ps, clock latency ignored; 5 cells on the data path, first step 1.4 ps; data arrival 144.1 ps
    3. slack 920.2 ps, group path delay
       from rst_det_n
       to   u_slice.u_rst_det.stage[1]$_DFF_PN1_/SETN
       bound 1000.0 ps, clock latency ignored; 3 cells on the data path, first step 6.6 ps; data arrival 84.3 ps
    4. slack 920.4 ps, group path delay
       from rst_det_n
       to   u_slice.u_rst_det.stage[0]$_DFF_PN1_/SETN
       bound 1000.0 ps, clock latency ignored; 3 cells on the data path, first step 6.6 ps; data arrival 84.1 ps
    5. slack 990.6 ps, group path delay
       from rst_ring_n
       to   u_slice.u_rst_ring.stage[0]$_DFF_PN1_/SETN
       bound 1000.0 ps, clock latency ignored; 2 cells on the data path, first step 1.3 ps; data arrival 25.5 ps

What limits them:

- Setup 1 to 5: the lane's pixel pipeline. Paths 1, 3, 4 and 5 form stage 2's ramp weight, the 8 by 8
  product of ``stage2_slope`` and ``stage2_span`` with its saturation, into ``stage3_ramp``. They have 24 or
  25 cells, nine of them full adders (FAx1, seven LVT and two RVT), and path 1 takes 900.2 ps from the
  launching clock pin to D. Path 2 is stage 3's first weight product (``stage3_frac_x * stage3_ramp``) into
  ``stage4_product_x``. Launch and capture each pass eight clock stages, the mode multiplexer and the lane's
  pipeline gate (``u_gate_pipe``) among them, and share the tree down to the buffer behind that gate. After
  the reconvergence credit of 31.0 ps the clock costs path 1 7.8 ps. The five lie within 5.3 ps of each
  other and near the +40 ps at which the placement's setup repair aims (flow/settings.tcl), so they show
  where repair stopped at 1.0 ns rather than how fast the logic can go.
- Hold in func 1 to 5: direct scan Q-to-SI steps with launch and capture under one leaf buffer (the
  drain's run queue, the lane's ``active_frac_u``, two normalizer steps and bank 5's merge registers). The
  launching register is SLVT with 24.5 to 25.9 ps of clock-to-output at FF, and the slack is that less the
  8 ps hold uncertainty and the SI pin's 7.9 to 8.3 ps hold time. Nothing pads them, since they keep more
  than the eco stage's 5 ps margin.
- Hold in shift 1 to 5: the same five steps on clk_scan, one clock stage longer, with the same slack.
- Setup in shift at SS: the five worst are the resets' recovery bounds (862.6 to 990.6 ps). The worst
  path of clk_scan, from ``ring_in_data[1]`` into ``u_ring.ring_out_data[6]``, keeps 5,136.1 ps with the
  port budget of 4,000 ps of mode shift.

Crossings
---------

constraints/func.sdc bounds every ordered pair of clk_core, clk_det and clk_ring to one core period with
set_max_delay and no clock latency, the three resets likewise from their ports, and scan_out as a static
output. constraints/shift.sdc has clk_scan alone and bounds only the resets, so no pair exists only in
shift. scripts/crossing_paths.tcl reads the routed netlist, the router's SPEF and the SS libraries as
scripts/flat_timing.tcl does, since the open timer refuses the router's database (``incompatible database
schema revision 0.139 > 0.129``), and runs report_checks -path_delay max for each bound, one mode a
session.
It fails a bound that yields no path, and it also fails on a path between clk_det and clk_ring, which
meet only through clk_core and have none. Both modes passed in 2 min 14 s.

::

  SO-7 crossings at SS in the open timer: the worst path of each bound
    1. slack 808.5 ps, mode func, clk_core to clk_det, worst of 6 paths in the report
       from u_slice.u_fifo.read_gray[2]$_DFFE_PP_
       to   u_slice.u_fifo.g_sync_read[2].u_sync.stage[0]$_DFF_P_/D
       bound 1000.0 ps, clock latency ignored; 4 cells on the data path, first step 82.0 ps; data arrival 155.7 ps
       sign-off's table 809.3 ps, difference -0.8 ps
    2. slack 730.2 ps, mode func, clk_core to clk_ring, worst of 10 paths in the report
       from u_slice.u_ring.read_hold[13]$_DFFE_PP_
       to   u_slice.u_ring.ring_out_data[5]$_DFF_P_/D
       bound 1000.0 ps, clock latency ignored; 5 cells on the data path, first step 85.2 ps; data arrival 237.8 ps
       sign-off's table 731.8 ps, difference -1.6 ps
    3. slack 392.2 ps, mode func, clk_det to clk_core, worst of 10 paths in the report
       from u_slice.u_fifo.g_entry[6].beat[132]$_DFF_P_
       to   u_slice.u_unpacker.g_queue[0].head[62]$_SDFFE_PP0P_/D
       bound 1000.0 ps, clock latency ignored; 12 cells on the data path, first step 109.8 ps; data arrival 576.4 ps
       sign-off's table 399.3 ps, difference -7.1 ps
    4. slack 739.0 ps, mode func, clk_ring to clk_core, worst of 10 paths in the report
       from u_slice.u_ring.hold_addr[9]$_DFFE_PP_
       to   u_slice.u_ring.copy_addr[9]$_DFFE_PP_/D
       bound 1000.0 ps, clock latency ignored; 3 cells on the data path, first step 134.8 ps; data arrival 228.4 ps
       sign-off's table 742.6 ps, difference -3.6 ps
    5. slack 860.8 ps, mode func, from rst_core_n, worst of 2 paths in the report
       from rst_core_n
       to   u_slice.u_rst_core.stage[1]$_DFF_PN1_/SETN
       bound 1000.0 ps, clock latency ignored; 5 cells on the data path, first step 1.5 ps; data arrival 146.3 ps
       sign-off's table 862.6 ps, difference -1.8 ps
    6. slack 921.0 ps, mode func, from rst_det_n, worst of 2 paths in the report
       from rst_det_n
       to   u_slice.u_rst_det.stage[1]$_DFF_PN1_/SETN
       bound 1000.0 ps, clock latency ignored; 3 cells on the data path, first step 6.8 ps; data arrival 84.0 ps
       sign-off's table 920.2 ps, difference +0.8 ps
    7. slack 990.6 ps, mode func, from rst_ring_n, worst of 2 paths in the report
       from rst_ring_n
       to   u_slice.u_rst_ring.stage[0]$_DFF_PN1_/SETN
       bound 1000.0 ps, clock latency ignored; 2 cells on the data path, first step 1.3 ps; data arrival 25.5 ps
       sign-off's table 990.6 ps, difference +0.0 ps
    8. slack 642.8 ps, mode func, to scan_out, worst of 10 paths in the report
       from u_slice.u_drain.g_norm[3].u_normalizer.g_half[0].g_step[6].step_divisor[11]$_DFF_P_
       to   scan_out[10]
       bound 1000.0 ps, clock latency ignored; 3 cells on the data path, first step 161.4 ps; data arrival 357.2 ps
       sign-off's table 642.6 ps, difference +0.2 ps
    9. slack 860.8 ps, mode shift, from rst_core_n, worst of 2 paths in the report
       from rst_core_n
       to   u_slice.u_rst_core.stage[1]$_DFF_PN1_/SETN
       bound 1000.0 ps, clock latency ignored; 5 cells on the data path, first step 1.5 ps; data arrival 146.3 ps
       sign-off's table 862.6 ps, difference -1.8 ps
    10. slack 921.0 ps, mode shift, from rst_det_n, worst of 2 paths in the report
       from rst_det_n
       to   u_slice.u_rst_det.stage[1]$_DFF_PN1_/SETN
       bound 1000.0 ps, clock latency ignored; 3 cells on the data path, first step 6.8 ps; data arrival 84.0 ps
       sign-off's table 920.2 ps, difference +0.8 ps
    11. slack 990.6 ps, mode shift, from rst_ring_n, worst of 2 paths in the report
       from rst_ring_n
       to   u_slice.u_rst_ring.stage[0]$_DFF_PN1_/SETN
       bound 1000.0 ps, clock latency ignored; 2 cells on the data path, first step 1.3 ps; data arrival 25.5 ps
       sign-off's table 990.6 ps, difference +0.0 ps

============================ ======================================================= ========== =========
Bound                        Worst path                                              Open timer Sign-off
============================ ======================================================= ========== =========
clk_det to clk_core          ``u_fifo.g_entry[6].beat[132]`` to                      +392.2     +399.3
                             ``u_unpacker.g_queue[0].head[62]``
clk_ring to clk_core         ``u_ring.hold_addr[9]`` to ``u_ring.copy_addr[9]``      +739.0     +742.6
clk_core to clk_det          ``u_fifo.read_gray[2]`` to its synchronizer's stage 0   +808.5     +809.3
clk_core to clk_ring         ``u_ring.read_hold[13]`` to ``u_ring.ring_out_data[5]`` +730.2     +731.8
clk_det, clk_ring            no path either way                                      none       none
rst_core_n, both modes       to ``u_rst_core.stage[1]`` (recovery)                   +860.8     +862.6
rst_det_n, both modes        to ``u_rst_det.stage[1]`` (recovery)                    +921.0     +920.2
rst_ring_n, both modes       to ``u_rst_ring.stage[0]`` (recovery)                   +990.6     +990.6
scan_out, func               ``g_step[6].step_divisor[11]`` of a normalizer to       +642.8     +642.6
                             scan_out[10]
============================ ======================================================= ========== =========

The worst crossing is clk_det into clk_core, through the derivative's own drop. Bit 132 of a FIFO entry is
bit 4 of the beamlet number, and at LANES = 1 a beat with that bit set, of beamlets 16 to 31, is dropped at
the pop (doc/spec.rst, section One-lane derivative). The path runs through the FIFO's read multiplexer over
its eight entries, the drop and push terms, two buffers that fan the load of the queue head out to 19 and 29
loads (117 ps together), and the head bit's own select, 12 cells and 576.4 ps in the open timer. The entry
is read only after its write pointer has passed the two-stage synchronizer, so the bound stands for one core
period. The ring node's crossings carry its held address into clk_core and the held read data out to
ring_out_data, through three and five cells. The core's Gray read pointer reaches the detector's
synchronizer through four. Each reset reaches its synchronizer's SETN through at most four buffers (146.3 ps
for rst_core_n from the south edge).

Sign-off's figures count. Its group ``path delay`` at SS holds, in mode func, the five worst paths of
clk_det into clk_core, all from ``beat[132]``, and in mode shift the five reset paths. The open timer reads
the same paths lower by 6.7 to 7.2 ps in func and within 1.8 ps in shift:

::

  SO-7 group path delay, mode func at SS: sign-off against the open timer, slack in ps
    sign-off 399.3, open timer 392.2, difference -7.1
       from u_slice.u_fifo.g_entry[6].beat[132]$_DFF_P_
       to   u_slice.u_unpacker.g_queue[0].head[62]$_SDFFE_PP0P_/D
    sign-off 399.9, open timer 392.7, difference -7.2
       from u_slice.u_fifo.g_entry[6].beat[132]$_DFF_P_
       to   u_slice.u_unpacker.g_queue[0].head[30]$_SDFFE_PP0P_/D
    sign-off 400.1, open timer 393.1, difference -7.0
       from u_slice.u_fifo.g_entry[6].beat[132]$_DFF_P_
       to   u_slice.u_unpacker.g_queue[0].head[20]$_SDFFE_PP0P_/D
    sign-off 400.1, open timer 393.3, difference -6.8
       from u_slice.u_fifo.g_entry[6].beat[132]$_DFF_P_
       to   u_slice.u_unpacker.g_queue[0].head[60]$_SDFFE_PP0P_/D
    sign-off 400.3, open timer 393.6, difference -6.7
       from u_slice.u_fifo.g_entry[6].beat[132]$_DFF_P_
       to   u_slice.u_unpacker.g_queue[0].head[6]$_SDFFE_PP0P_/D

  SO-7 group path delay, mode shift at SS: sign-off against the open timer, slack in ps
    sign-off 862.6, open timer 860.8, difference -1.8
       from rst_core_n
       to   u_slice.u_rst_core.stage[1]$_DFF_PN1_/SETN
    sign-off 871.7, open timer 870.2, difference -1.5
       from rst_core_n
       to   u_slice.u_rst_core.stage[0]$_DFF_PN1_/SETN
    sign-off 920.2, open timer 921.0, difference +0.8
       from rst_det_n
       to   u_slice.u_rst_det.stage[1]$_DFF_PN1_/SETN
    sign-off 920.4, open timer 921.2, difference +0.8
       from rst_det_n
       to   u_slice.u_rst_det.stage[0]$_DFF_PN1_/SETN
    sign-off 990.6, open timer 990.6, difference +0.0
       from rst_ring_n
       to   u_slice.u_rst_ring.stage[0]$_DFF_PN1_/SETN

The open timer reads the router's SPEF, and sign-off extracts its own parasitics. On the worst path the
loads read 2 to 6% higher in the router's SPEF (3.66 against 3.45 fF at the launching QN, 19.94 against
19.36 fF behind the second buffer), so the data arrive 7.6 ps later (576.4 against 568.8 ps) and the setup
time returns 0.6 ps. The reset paths have short wires and nearly agree. The 36 paths of the four pairs in
the open timer's reports all read 0.6 to 8.7 ps higher in sign-off's table of every endpoint
(``timing/func/SS/sta.tsv``), and among them the same path is the worst of each pair in both timers. The
open timer's flat timing of run 14 read setup 9.8 ps under sign-off in the same direction
(runs/one_lane_pass1.rst).

With sign-off's own parasitics of SO-8 loaded in place of the router's SPEF, the open timer gives sign-off's
figures on every bound that sign-off reports: clk_det into clk_core +399.3 ps on the same path, and the
reset paths +862.6, +920.2 and +990.6 ps in both modes. The gap is therefore the extraction alone. Why the
router's extraction reads loads 2 to 6% above sign-off's was not traced net by net.

::

  CROSSING_SPEF=build/signoff/bia_slice_one_lane/parasitics/SS.spef \
    make crossing-paths DESIGN=bia_slice_one_lane CROSSING_DIR=build/q2/crossings LOGS=build/q2/logs
  PASS func clk_det_to_clk_core: slack 399.3 ps, from u_slice.u_fifo.g_entry[6].beat[132]$_DFF_P_/QN
       to u_slice.u_unpacker.g_queue[0].head[62]$_SDFFE_PP0P_/D
  PASS shift rst_core_n: slack 862.6 ps, from rst_core_n to u_slice.u_rst_core.stage[1]$_DFF_PN1_/SETN

A faster speed grade
--------------------

SO-7's table of every endpoint at SS in mode func gives these margins at 1.0 ns:

=========================== ================================================ ==========
Unit                        Worst path                                       Slack, ps
=========================== ================================================ ==========
lanes, pixel pipeline       ``stage2_span`` to ``stage3_ramp`` (ramp weight) +39.5
lanes, pixel pipeline       ``stage3_ramp`` to ``stage4_product_x``          +40.3
drain, normalizers          bank 7's ``clr_data`` through steps 0 and 1      +47.9
lanes, multiply             ``operand_y`` to ``product_high``                +48.4
banks, merge loop           read data to ``wdata_in``, read group at mean    +53.7
lanes                       ``stage6_pixel`` to ``head_contribution``        +54.9
drain, row buffer           division step 6 to ``g_buffer`` ``stored``       +74.9
banks                       read data to ``clr_data``                        +82.2
banks, merge loop           read data to ``forward_data``                    +90.7
drain, retire bound         ``bound_line`` to ``bound_product``              +127.0
drain, retire bound         run queue to ``bound_line``                      +172.8
lanes, run setup            into ``point_index_high``                        +205.6
frame-store port            ``fs_ready`` to the drain's ``out_buffer``       +207.4
frame-store port            ``fs_row`` outputs                               +298.1
crossing, clk_det, clk_core ``beat[132]`` to the queue head, bound 1000 ps   +399.3
=========================== ================================================ ==========

The derivative's RTL already holds what release 2.0 built to reach 833 ps (doc/spec.rst, section
Retiming as built). The normalizers have their fourth register stage (CUT = 8'b0101_0100, registers ahead
of steps 2, 4 and 6), the rounding add stands in tile_bank ahead of ``clr_data``, and the lanes form their
products from the next-head register, out of the queue read's path. Release 2.0's two reserves, the run
setup and the retire bound, stay unbuilt here too and keep +127.0 ps or more. The schedule does not hold
release 2.0's early read group. flow/skew_schedule_one_lane.tcl keeps every group at the mean, because the
loop's forward end kept far more than the bar of +41 ps on the derivative's trial tree
(runs/one_lane_trial.rst).

The margin lies in the cells rather than the logic. The netlist was synthesized and repaired at 1.0 ns, the
worst path runs its nine full adders in LVT and RVT, SLVT makes 14.3% of the cells against the limit of
32%, and 1,146 endpoints keep less than the 167 ps that an 833 ps clock takes away. The same RTL at
LANES = 2 met 833 ps at +23.9 ps in release 2.0 (runs/signoff_2.0.rst). A faster grade of the derivative
would change, in this order:

1. The implementation, with no RTL change down to 833 ps. Synthesis, placement and repair at the new period
   build it from the RTL, as release 2.0 was built. The lanes come first, since they hold the five worst
   paths here (+39.5 to +44.8 ps) and in release 2.0 (+23.9 ps and up at 833 ps), and the full adders of
   the pixel pipeline are the cells to speed up.
2. The merge loop's schedule. The loop keeps +53.7 ps with the read group at the mean. Release 2.0 clocks
   it 40 ps early at SS, which gives that time to both ends of the loop, and the derivative's trial tree at
   the new period decides the offset by the spec's rule of +41 ps on the forward end.
3. The frame-store port. Its budgets (400 ps of input delay on ``fs_ready``, 450 ps of output delay) do not
   follow the period, so an 833 ps clock takes 167 ps from ``fs_ready``'s +207.4 ps and leaves about
   +40 ps on this netlist, the least of any port. Release 2.0 meets the same budgets at 833 ps.
4. Beyond 833 ps, the RTL. The lanes' pixel pipeline and multiplies end release 2.0's margin, and a faster
   grade would split them over more stages first. The normalizers' first stage, steps 0 and 1 behind
   ``clr_data`` (+47.9 ps here), would follow, and then release 2.0's reserves.

The crossings do not limit a faster grade. Each bound reads the core period, so it tightens with the
grade, and clk_det into clk_core would keep about 232 ps at 833 ps on this layout.

Failed or unchecked
-------------------

- ``make crossing-paths-selftest`` gave the check a bounded pair without a path (clk_det to clk_ring) and a
  clock that does not exist (clk_none). It printed ``FAIL func clk_det_to_clk_ring: no path`` and
  ``FAIL func clk_det_to_clk_none: no such clock`` and exited 1 with two failures, as it must.
  scripts/worst_paths.py stops on a crossing folder without reports (``worst_paths: no crossing reports``).
- The router's extraction and sign-off's were not compared net by net, so why the router reads higher loads
  is not known. That the extraction alone makes the 7 ps was checked by loading sign-off's SS parasitics
  of SO-8 into the open timer, as above.
- Sign-off's table names no clocks, so its worst path of each pair other than clk_det into clk_core is
  taken to be the open timer's, the lowest in sign-off's table among the pair's reported paths.
- The open timer's reports keep the worst path of each of ten endpoints a bound. Hold across the clocks
  is a false path in func and was not timed.
- No layout changed, and sign-off was not run.
