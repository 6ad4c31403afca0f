Dunlin-BIA slice integration notes
==================================

bia_slice is delivered to chip integration as a hard block in ASAP7, one of the four slices (eight with
LANES = 1) of the image processor. The current releases are 2.1 of bia_slice (section Releases 2.1 and
3.2) and 3.3 of the one-lane derivative (section Release 3.3), which take the places of releases 2.0 and
3.2. These notes
describe release 2.0, the 1.2 GHz grade (section Release 2.0), and the releases at 1.0 GHz before it. Release 2.0 keeps release 1.2's outline, pins, ports,
register map and bump pattern, so it takes release 1.2's place in the chip; its clock, its timing views
and the latency of its frame-store beats change. Sections that do not name release 2.0 give the figures
of release 1.1's layout, the one that ``make final`` builds at commit d12b587 and at the release commit
3c17bfc (run 8 of runs/runs.rst), and of the whole sign-off run SO-4 on that layout. Each section names
the files that its figures were read from.

Release 1.1 changes no RTL, port, pin, outline, supply or constraint of release 1.0. It re-orders the scan
chains along the clock tree, repairs hold with measured margins, and has 5,716 hold buffers fewer
(doc/release.rst).

Release 3.3
-----------

Release 3.3 takes release 3.2's place. It keeps release 3.2's ports, protocols, register map, ring frame,
clocks, outline, 363 signal pins, M8 and M9 straps and bump pattern, and its abstract is release 3.2's to
the byte: ``make handoff`` compares it with releases/3.0/bia_slice_one_lane.lef and finds them equal. The
RTL mends the end of a scan whose beats are all dropped for their beamlet number (doc/release.rst,
section Release 3.3). The function changes only where release 3.2 lost the rows of a scan that followed
seven or more such scans, and the workload's cycles are unchanged. The layout is new (run 22, final DEF
SHA-256 dbc1bd99...), so the timing models, netlist, parasitics and clock arrivals are new and the top
must read this release's views. bia_slice stays at release 2.1, whose netlist the change leaves
byte-identical.

================================== ======================= =======================
Figure                             Release 3.3             Source
================================== ======================= =======================
Power on the workload, TT          49.86 mW (3.2: 49.87)   SO-15 power
Leakage, SS                        1.55 mW (3.2: 1.53)     ``make leakage-ss``
Static IR drop, bump file offset   1.325% VSS (3.2: 1.394) sign-off's ir check
clk_core at SS, min, mean, max     232.8, 247.5, 257.8 ps  ``make clocks``
clk_core at FF, min, mean, max     147.6, 157.3, 165.5 ps  ``make clocks``
clk_scan, worst sink (shift SS)    265.4 ps                ``make clocks``
================================== ======================= =======================

The views (``make handoff DESIGN=bia_slice_one_lane``, manifest.txt at the release commit, which names
the final DEF; the GDS's checksum changes with its header date on every build):

=================================== ================================================================
File                                SHA-256
=================================== ================================================================
bia_slice_one_lane.lef              e45e7d8319b3cad06fa8fd60e745f12a888db47aeb02a46309114c3d6c8922ef
bia_slice_one_lane.v                221a5629dc232e7dae5ad2564b09a273e7142b5ae3377fc97b72d8bbe9ac0f19
bia_slice_one_lane_CORNER.spef      7a64d7baa4db68a92e3b698d236e7ade65d052c6a8d0d781ade920b4924f826f
bia_slice_one_lane_SS.lib           ed2086eb6f60a840ab3cd676cafa2cc10ac2f5797acd333d4cd3682d316d2ddd
bia_slice_one_lane_TT.lib           56c83c4bc6e34dd0e646abfd2780b53c96b2517964aeb4f757fb109154537be5
bia_slice_one_lane_FF.lib           c7fc75c16e9a872472b2ed1fd31f3fac60dc5ad73ff73ad0be4393e400a54fee
func_SS.sdc                         e0a36184143328c81f87d1421656d6db2edf14183e63d646fd366a02528152c1
=================================== ================================================================

Releases 2.1 and 3.2
--------------------

Release 2.1 takes release 2.0's place and release 3.2 release 3.1's. Each keeps its predecessor's ports,
protocols, register map, ring frame, clocks, outline, 363 signal pins, M8 and M9 straps and bump pattern:
``make handoff`` compares each abstract with releases/1.2/bia_slice.lef and
releases/3.0/bia_slice_one_lane.lef and finds them equal. The RTL mends three defects (doc/release.rst,
section Releases 2.1 and 3.2), which change the function only where releases 2.0 and 3.1 hung or wrote a
torn table word, and the workload's cycles are unchanged. What chip integration sees change:

- A scan whose last beats were popped while the previous scan drained, a configuration with line_step 0
  at the legal range's limit, and a half-1 table write open across rst_core_n now behave as the
  interface specification states. After rst_core_n the host need not reload a table word whose half-1
  write returned 0x01.
- The hand-off constraints name clk_core's period as a number in create_clock and in every bound of one
  core period: 833 ps in bia_slice's views, 1000 ps in the derivative's. The files of releases 2.0 to 3.1
  read it from the environment variable CORE_PERIOD, with 833 ps where it was unset, so a chip session
  must not take those files in place of these.
- The layouts are new (run 20, final DEF SHA-256 713d9c35..., and run 21, 93f9d356...), so the timing
  models, netlists, parasitics and clock arrivals are new and the top must read these releases' views.

================================== ======================= ======================= =======================
Figure                             Release 2.1             Release 3.2             Source
================================== ======================= ======================= =======================
Power on the workload, TT          100.25 mW (2.0: 100.2)  49.87 mW (3.1: 49.76)   SO-13, SO-14 power
Leakage, SS                        2.15 mW (2.0: 2.30)     1.53 mW (3.1: 1.53)     ``make leakage-ss``
Static IR drop, bump file offset   2.748% VSS (2.0: 2.75)  1.394% VSS (3.1: 1.434)  sign-off's ir check
clk_core at SS, min, mean, max     215.0, 257.0, 275.6 ps  225.4, 241.7, 252.4 ps  ``make clocks``
clk_core at FF, min, mean, max     138.7, 167.4, 180.8 ps  146.1, 157.2, 165.3 ps  ``make clocks``
clk_scan, worst sink (shift SS)    288.0 ps                265.8 ps                ``make clocks``
================================== ======================= ======================= =======================

The views (``make handoff``, manifest.txt at the release commit, which names the final DEF; the GDS's
checksum changes with its header date on every build). The derivative's abstract is release 3.1's to the
byte.

=================================== ================================================================
File                                SHA-256
=================================== ================================================================
bia_slice.lef                       982319ce8a207fb15a24a0e23972e40e7a3d11b8f53d51c2bfaf71041a262e42
bia_slice.v                         176ad33fdf2f5ba05beb8ed0e7f5ebf267fa3a10679a6b8459246b3102f25ee7
bia_slice_CORNER.spef               7f370f9d2aaf40a2854f918a47f21372f0cda178bafafa40e0c98538a4307b41
bia_slice_SS.lib                    6092653cfe57b1fc152169b0f74b561200bf51c67905c8d19cc4ab18aa49f8f7
bia_slice_TT.lib                    464fa6037ce36053f63cf5108898a5aa90ce550e455a2e862c135e5e31dea9d2
bia_slice_FF.lib                    6d977f49f92c6a9c0870f79038314009e48a7a802f94f953724c363694dbc50e
func_SS.sdc (bia_slice)             3e80a77e01d36db5b745af0f836a62c97bc0e20fd1ec37efaed2a0272dd5dc34
bia_slice_one_lane.lef              e45e7d8319b3cad06fa8fd60e745f12a888db47aeb02a46309114c3d6c8922ef
bia_slice_one_lane.v                4cb157d237d64252a262c7bf6ccd876f2e4827391fc16503a4f0bedcff942bac
bia_slice_one_lane_CORNER.spef      45690be50b0c18937dcf8fb787f9e9273f744220dd6b0ba6e9da24673cfb8d10
bia_slice_one_lane_SS.lib           f67c51d6ca5aa51ddcf72f088e6770931856d5f2a0ccac07aef6ac4f543f7f80
bia_slice_one_lane_TT.lib           7a254082fda7c5a00d4695de16c3d9dee32a1bb318cc587189a3ba256c5e3d75
bia_slice_one_lane_FF.lib           b403b39b249519366fd2ec4404e3dd1fda484b14f868f1bdb63c06a520e40d31
func_SS.sdc (bia_slice_one_lane)    0e0e96333401da0c05a1734c76667a71cfd7a5217b8cfa3aa07aa608626e3b9f
=================================== ================================================================

Release 2.0
-----------

Release 2.0 runs clk_core at 833 ps. Its figures come from the layout that a clean clone of 4d13bf8
builds (final DEF SHA-256 005d7ee5...) and from the whole sign-off run SO-6 on it. What chip integration
sees change:

======================== =============================================================================
Item                     Release 2.0 against release 1.2
======================== =============================================================================
clk_core                 833 ps (1.2 GHz), the same uncertainties; clk_det, clk_ring and clk_scan as
                         before
fs_* beats               a drained row pair's beats leave one core cycle later; order, content and
                         rate unchanged (doc/interface.rst, Frame-store output)
Liberty views            new arcs of every mode and corner from the 2.0 layout
                         (``build/bia_slice/handoff/bia_slice_*.lib``); port budgets of one core
                         period follow the period
clock insertion          clk_core 219.3 to 288.0 ps at SS, mean 262.4 ps; clk_scan up to 298.9 ps
                         (section Clocks gives release 1.1's)
skew schedule            bank_read 40 ps early at SS (31 at TT, 26 at FF), bank_write and bank_loop
                         at the mean (``handoff/skew_schedule.csv``)
power                    100.2 mW in steady traffic at TT with the grade's activity; leakage
                         1.43 mW at TT and 2.30 mW at SS
scan                     the same 16 ports and domains; the 13 chains of clk_core hold 990 or 991
                         flip-flops (935 or 936 before), so a scan load is 55 shifts longer
======================== =============================================================================

What does not change: the outline (173.664 x 124.032 um), all 363 signal pins with their layers and
shapes, the M8 and M9 straps and the 246 bump sites of the sign-off bump file, the ports and their
protocols, the register map and the ring frame. ``make handoff`` compares the abstract with release 1.2's
(releases/1.2/bia_slice.lef) and fails on any difference. Inside the block the grid is denser (M7 every
2.16 um east of x = 79.2 um, wider M5 and M6 over the banks), and the easternmost M7 strap of each net,
which lies beyond release 1.2's M8 ends, joins the mesh through M6 only.

Release 3.1, the derivative at lower power
------------------------------------------

Release 3.1 of bia_slice_one_lane replaces release 3.0 in the chip. Its ports, protocols, register map,
ring frame, outline, 363 signal pins, M8 and M9 straps and bump pattern are release 3.0's: the abstract
that ``make handoff`` writes equals releases/3.0/bia_slice_one_lane.lef line for line but for the
writer's first line, and every section on release 3.0 below holds for it except the figures given here.
Every port changes in the same cycle as in release 3.0 (the workload's 9,798 cycles and steady window
are release 3.0's). The figures come from run 19's layout (final DEF SHA-256 0b1af80c...), the whole
sign-off run SO-9 on it at commit 8fb612b and the project's checks on it (runs/power_recovery.rst).

Power drops from 60.68 to 49.76 mW at TT on the workload, 50.9 pJ a pixel against 62.1: the banks'
macro ports are clocked in 31 to 36% of the cycles instead of 53 to 55% (specification, section Power
recovery), so the chip's supply sees about 11 mW less a slice.

================================== ================ ================ ========================================
Figure                             Release 3.1      Release 3.0      Source
================================== ================ ================ ========================================
Power on the workload, TT          49.76 mW         60.68 mW         SO-9, SO-8 power
Macros (views and fixed figures)   40.68 mW         50.45 mW         SO-9, SO-8 power
Clock network                      2.42 mW          2.76 mW          SO-9, SO-8 power
Leakage, TT                        1.21 mW          1.25 mW          SO-9, SO-8 power
Leakage, SS                        1.53 mW          1.79 mW          ``make leakage-ss``
Mode shift at TT, 100 MHz          32.44 mW         32.61 mW         ``make shift-power`` (runs/shift_power.rst)
Static IR drop, sign-off offset    1.434% (VSS)     1.765% (VSS)     sign-off's ir check at the bump file's
                                                                     offset
Sign-off offset                    65 x 30 um       25 x 32.5 um     ``make ir-study``, ``make bumps``
================================== ================ ================ ========================================

The bump offset study ran again on run 19's layout (``make ir-study DESIGN=bia_slice_one_lane`` at
commit 89ad3ee, the same 56 offsets over the whole 80 x 80 um range). Every offset passed; the worst drop
is 1.434% (10.0 mV) on VSS at 65 x 30 um and 1.285% on VDD at 30 x 30 um, and the largest step between
neighbouring samples is 0.69 points, so an offset between samples is taken to drop at most 2.12%. The
bump file now feeds the grid at 65 x 30 um. The chip's bump grid may still take any offset.

Clock arrivals change with the new tree, whose roots behind the clock gates are sized by their load
(``make clocks`` on run 19, in ps; the clock is clk_core in mode func and clk_scan in mode shift, and the
groups' plans are release 3.0's):

=========== ======================== ======================= ======================================
View        Clock min, mean, max     Groups' plan            Groups' arrivals (read, write, loop)
=========== ======================== ======================= ======================================
func SS     220.9, 236.3, 247.4      243                      241.1-245.7, 241.3-245.5, 236.3-244.7
func TT     168.0, 179.2, 189.2      187                      183.4-187.7, 183.9-187.5, 179.2-186.9
func FF     137.9, 148.5, 158.0      157                      151.8-156.5, 152.3-156.3, 147.9-156.1
shift SS    227.1, 249.2, 260.6      256                      254.3-258.9, 254.5-258.7, 249.5-257.8
shift TT    171.8, 188.6, 198.9      196                      193.1-197.4, 193.6-197.2, 188.8-196.6
shift FF    141.5, 155.9, 165.8      164                      159.6-164.3, 160.0-164.1, 155.7-163.9
=========== ======================== ======================= ======================================

clk_det's sinks arrive at 164.9 to 172.8 ps and clk_ring's at 127.5 to 130.0 ps at func SS (release
3.0: about 175 and 135 ps). The timing models change accordingly, so the chip's top must read release
3.1's Liberty views.

The views of release 3.1 (``make handoff DESIGN=bia_slice_one_lane``, manifest.txt at commit 8fb612b;
the GDS's checksum changes with its header date on every build):

=================================== ================================================================
File                                SHA-256
=================================== ================================================================
bia_slice_one_lane.lef              e45e7d8319b3cad06fa8fd60e745f12a888db47aeb02a46309114c3d6c8922ef
bia_slice_one_lane.v                2ecdf0a655cca0cce27049af2537988c22682c1fcce52133224508ac54bfd7a3
bia_slice_one_lane_CORNER.spef      f9eac3a1d056cc78c0c8a84f65e7fe4d38070fbc42b8ae9cdaae30ffef6cbfe3
bia_slice_one_lane_SS.lib           1eb7f3ac48646548315f4aafd62ee26e8ce1ccfdb5c815bfd9b6f50599e5329c
bia_slice_one_lane_TT.lib           3ec78b3000aa996895b4b15ad85e520f30c1998aa0b729c06913a1ca354c0428
bia_slice_one_lane_FF.lib           ddfa9b9c5adc795abaa9797894e61928b7e14f15edf9885e3f30efa597dbba44
=================================== ================================================================

Release 3.0, the one-lane derivative
------------------------------------

Release 3.0 is bia_slice_one_lane, the slice with one warp lane (LANES = 1), which serves 16 beamlets
with clk_core at 1.0 GHz. It is a block for a chip of eight slices on one spine. Its ports, port edges,
protocols, register map, ring frame, resets and port budgets are those of bia_slice (interface
specification, section One-lane derivative), so sections Port budgets and Resets hold for it as they
stand. Its outline, pin positions, clock insertion, power and views differ and are given here. The
figures come from the layout of run 14, built at commit a225113 (final DEF SHA-256 eec63d66...), and from
the whole sign-off run SO-7 on that layout, which ended SIGNOFF PASS (runs/one_lane_pass1.rst). Release
3.0 rebuilds the same layout byte for byte with its outline and pins fixed, and the whole sign-off run
SO-8 at commit f27a714 judged it with the locked outline goal and the bumps at the worst offset of the
study (runs/release.rst). Its build folder is ``build/bia_slice_one_lane/``.

Outline and pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block is a rectangle of 149.472 um by 106.656 um, with its origin at the lower left corner. It has
bia_slice's 363 signal pins, each 24 nm wide and 84 nm deep, on M4 along the west and east edges and on
M5 along the north and south edges, at new positions. The pin groups below were read from
``flow/pins_one_lane.tcl``. The span gives the first and last pin centre along the edge, from the lower
left corner.

===== ===== ===== ============= ============================================================================
Edge  Layer Pins  Span (um)     Ports
===== ===== ===== ============= ============================================================================
West  M4    158   37.8 to 60.4  det_valid, det_ready, det_data, det_beamlet, det_start_x, det_start_y,
                                det_last, clk_det, rst_det_n
East  M4    148   43.8 to 59.0  fs_valid, fs_ready, fs_data, fs_row, fs_column
North M5    20    15.0 to 18.0  ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, clk_ring,
                                rst_ring_n
South M5    37    38.8 to 59.7  clk_core, rst_core_n, clk_scan, scan_mode, scan_en, scan_in, scan_out
===== ===== ===== ============= ============================================================================

The outline and the pin positions are fixed at release 3.0. ``scripts/release_pins.py`` wrote them from
run 14's final DEF to ``flow/outline_one_lane.tcl`` and ``flow/pins_one_lane.tcl``, and the floorplan of
each later revision of the derivative reads them from there, so a rebuild must keep each pin on its
layer, shape and place. ``make handoff`` compares the rebuilt abstract with release 3.0's
(releases/3.0/bia_slice_one_lane.lef, committed with the release) and fails on any difference. The
abstract obstructs M1 to M7 over the whole block and carries VDD and VSS on its M8 and M9 straps, 24 M9
and 17 M8 shapes of each net (``build/bia_slice_one_lane/handoff_work/check.txt``).

Clocks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

``make clocks`` on run 14's layout writes ``build/bia_slice_one_lane/reports/eco_clocks.txt``, from which
the table was read. It gives the latest rising arrival at the sinks in ps, with the derates of the
constraints. In mode shift clk_scan reaches all three domains, so it is the only clock of that mode. The
pin column gives the edge and the centre of each clock pin along it, from ``flow/pins_one_lane.tcl``.

======== ===== =============== ====== ======================= ======================= =======================
Clock    Mode  Pin (um)        Sinks  SS (min / mean / max)   TT (min / mean / max)   FF (min / mean / max)
======== ===== =============== ====== ======================= ======================= =======================
clk_core func  south, x 39.084 8833   221.0 / 235.8 / 248.5   169.1 / 181.4 / 192.6   140.9 / 152.6 / 163.6
clk_det  func  west, y 40.908  1256   167.2 / 170.3 / 173.3   125.1 / 128.1 / 130.8   102.2 / 105.6 / 109.0
clk_ring func  north, x 17.484 77     128.9 / 131.2 / 132.7   97.0 / 99.2 / 100.7     79.7 / 81.9 / 83.3
clk_scan shift south, x 38.988 10166  233.1 / 248.3 / 260.8   176.5 / 190.4 / 201.8   145.3 / 159.5 / 171.0
======== ===== =============== ====== ======================= ======================= =======================

Every sink lies within the 350 ps of the specification, the latest at 260.8 ps (clk_scan at SS), and the
unscheduled sinks of each clock lie within 27.7 ps of each other, against 80 ps. The mean insertion of
clk_core at SS is 235.8 ps, against the plan of at most 280 ps (specification, section Clock structure
and skew schedule).

The spine brings clk_core to the clk_core pin of each of the eight slices, and it must give all eight
pins the same arrival. The eight slices are copies of one layout, so the registers of each slice then see
the clock at that arrival plus the block's insertion, on average 235.8 ps later at SS, 181.4 ps at TT and
152.6 ps at FF. The port budgets count from a register at the mean arrival (section Port budgets), so the
chip balances its own registers that meet the slices' ports, the frame-store writer's among them, against
the spine's arrival at the slice pins plus the block's mean insertion of the corner. clk_det, clk_ring
and, for the tester, clk_scan are balanced in the same way against their means. The Liberty views carry
the block's earliest and latest clock arrival, nominal, as ``min_clock_tree_path`` and
``max_clock_tree_path``, but not the mean (section Timing models), so the mean must be taken from the
table above.

Skew schedule of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/skew_schedule_one_lane.tcl`` plans the three groups, bank_read, bank_write and bank_loop, at the
mean insertion of clk_core on the derivative's trial tree with an offset of 0 ps, for the reasons of the
specification, section One-lane derivative. Unlike release 2.0, bank_read is not early. clk_scan reaches
the same pins later through the clock multiplexers, so mode shift has separate planned means. Each
scheduled pin must land within 15 ps of its plan, and the tree stage placed all groups within that, so no
trim buffer was inserted (runs/one_lane_pass1.rst). The table gives the plan and the worst deviation of
each group, achieved less planned arrival, in ps, read from ``eco_clocks.txt``.

=========== ====== ===== =============== ======= ======= =======
Group       Pins   Mode  Plan SS/TT/FF   SS      TT      FF
=========== ====== ===== =============== ======= ======= =======
bank_read   8      func  243 / 187 / 157 -8.3    -5.8    +4.3
bank_write  8      func  243 / 187 / 157 -8.1    -5.6    +4.0
bank_loop   256    func  243 / 187 / 157 -9.3    -8.1    -7.0
bank_read   8      shift 256 / 196 / 164 -9.0    -5.6    +4.7
bank_write  8      shift 256 / 196 / 164 -8.8    -5.4    +4.4
bank_loop   256    shift 256 / 196 / 164 -10.0   -7.9    -6.5
=========== ====== ===== =============== ======= ======= =======

bank_read holds the rclk pins of the eight banks, bank_write their wclk pins and bank_loop the
forward_data registers of each bank. The worst pin lies 9.3 ps from its plan in mode func and 10.0 ps in
mode shift, both of bank_loop at SS.

The ring of eight slices
~~~~~~~~~~~~~~~~~~~~~~~~

The integration's convention, which the specifications do not set, is a single ring: the host drives
ring_in of the first slice, each slice's ring_out drives ring_in of the next, and ring_out of the eighth
returns to the host. Slice k, for k = 0 to 7, is the slice that a frame with hop count k addresses, since
every slice forwards the hop count decremented by one. A frame therefore comes back with its hop count
less 8 (modulo 256) and with the status byte of the slice that it addressed. A write, read or fetch that
comes back with status 0x00 addressed no slice.

A frame is 9 bytes, each slice forwards each byte one clk_ring cycle later, and clk_ring runs at 20 ns
(specification, section Clocks, and ``constraints/func.sdc``). The figures below assume that no register
stands between the slices or between the ring and the host, and that the host sends its next frame in the
cycle after the status byte of the last one has come back. They count from the host's first byte to the
last byte back and do not depend on the addressed slice, because each frame passes all eight slices.

================ =============== ======= ================================================================
Access           clk_ring cycles Time    What is counted
================ =============== ======= ================================================================
write            17              340 ns  9 bytes and 8 slice latencies; the status byte tells the host
                                         that the write was accepted
read and fetch   34              680 ns  the read frame, then the fetch frame, which brings the data
================ =============== ======= ================================================================

The addressed slice's core completes an access within 32 core cycles of seeing it, a table access
included, which waits for at most one run's grid fetch (specification, section Resets, Ring handshake).
At 1.0 GHz that is, with the request's synchronizer, inside two clk_ring cycles, so a write is done at
most two cycles after its byte 8 has passed the addressed slice. With the acknowledge's synchronizer as
well, a fetch sent once the read has come back finds the data, and the next frame to a slice sent once
the previous one has come back finds no access of it still open. A fetch sent with one
idle cycle after the read frame reaches the slice before the data and returns status 0x02, and the host
retries it. Frames to different slices need only the idle cycle between them, because each slice holds
its own access, so a register that all slices have, such as SCAN, is written in all eight with eight
frames 10 cycles apart, 87 cycles (1.74 us) in all.

Each slice has a set of registers and a table at the addresses of the interface specification:

================================= ========================== ================================================
Item                              Address at slice k         Effect
================================= ========================== ================================================
beamlet registers, b = 0 to 15    8 x b + r, 0x0000 to       those of local beamlet b
                                  0x007F
beamlet registers, b = 16 to 31   0x0080 to 0x00FF           accepted and completed, no effect, read 0
global registers                  0x0100 to 0x0106           that slice's SCAN, ORIGIN_MIN, STATUS and
                                                             counters
distortion table                  0x8000 + 2 x word + half,  the table of the slice's lane
                                  0x8000 to 0x81FF
table addresses of lane 1         0x8200 to 0x83FF           unmapped: accepted, ignored, read 0
================================= ========================== ================================================

The chip's 128 beamlets map onto the eight slices by the integration's convention, not by the
specification: slice k, addressed with hop count k, serves the chip's beamlets 16k to 16k + 15 as its
local beamlets 0 to 15. The chip's host software therefore reaches a register of chip beamlet B with hop
count B / 16 (integer division) at address 8 x (B mod 16) + r, and the chip's readout delivers the beats
of beamlet B to that slice with det_beamlet = B mod 16.

Bumps and IR drop of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bump pattern is that of bia_slice: flip-chip bumps on a 40 um pitch, VDD and VSS alternating in both
directions, with 16 um pads on the block's M9 straps of their net (section Supply). The chip need not
align the bump grid to the slices, because the drop was judged over the whole 80 x 80 um range of bump
offsets on the derivative's outline (runs/one_lane_pass1.rst, section Bump offset study). Sign-off's ir
check ran at 56 offsets: 0 to 70 um in x by 0 to 30 um in y on a 10 um grid, 8 more at 5 um around the
two worst points of that grid (30 and 70 um by 30 um), and 16 at 2.5 um around the two worst of those (65
and 25 um by 30 um). Every offset passed. The worst drop is 1.765% (12.4 mV) on VSS at 25 x 32.5 um, and
1.615% on VDD at 70 x 30 um. The largest step between neighbouring samples is 0.84 points, so an offset
between samples is taken to drop at most 2.61% (section Offsets between the samples of the same record).

The sign-off configuration feeds the grid at the worst offset, 25 x 32.5 um
(``signoff/bia_slice_one_lane.bumps.toml``, written by ``scripts/bump_sources.py``), against the limit
of 3% (21 mV at 0.7 V), counted from the bump pads as for bia_slice. Release 3.0's sign-off figure at that
offset is in doc/release.rst, section Release 3.0.

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

Power is given for mode func at TT (0.70 V, 25 C) with clk_core at 1.0 GHz. The activity comes from the
derivative's workload run on the final netlist, 16 beamlets at 0.977 pixels a cycle, between its FIGURE
lines steady_start_ns and steady_end_ns (15,958.5 to 20,150.5 ns). The figures are those of sign-off run
SO-7 on run 14's layout (runs/one_lane_pass1.rst and its power figures).

================================== ========= ==================================================
Part                               Power     Contents
================================== ========= ==================================================
Macros                             50.45 mW  the views of the eight banks and the table, and the
                                             requirements' 3 mW a bank and 1 mW for the table
                                             (25.0 mW), which sign-off adds to each view
                                             (``signoff/bia_slice_one_lane.limits.toml``)
Clock network                      2.76 mW   clock buffers, multiplexers and clock gates
Registers                          4.98 mW   flip-flops
Logic                              2.49 mW   combinational cells, hold buffers included
Total                              60.68 mW
================================== ========= ==================================================

====== ================================================= ===============================================
Corner Leakage                                           Source
====== ================================================= ===============================================
TT     1.25 mW, included in the table above              SO-7
SS     1.79 mW, with 59.41 mW in all at SS               ``make leakage-ss DESIGN=bia_slice_one_lane``
====== ================================================= ===============================================

In mode shift, with clk_scan at 100 MHz and random data on all 16 chains, sign-off's power check gives
32.61 mW at TT, of which 25.00 mW are the requirements' macro figures and 1.23 mW leakage, and the static
drop at the bump offset of sign-off is 0.97% on VSS and 0.48% on VDD (``make shift-power``,
runs/shift_power.rst). The macro clocks run in about half of the shift cycles, since their gates' enables
come from scan flip-flops. bia_slice's shift-mode power is not measured.

Rules for the chip
~~~~~~~~~~~~~~~~~~

The programming rules of the interface specification hold for the derivative unchanged, and its legal
range is given in the specification, section One-lane derivative, Workload and legal range. The chip
must also keep these rules:

- det_beamlet carries the slice's local beamlet number, 0 to 15. A beat of beamlet 16 to 31 yields no
  pixel: it is dropped at the pop, counted in DROP_BEAT and sets STATUS.dropped. It moves neither the
  window's base nor its retire bound, det_last on it still ends the scan, and a scan of such beats
  alone sends no row.
- Beamlet registers 16 to 31 (0x0080 to 0x00FF) and table addresses 0x8200 to 0x83FF take no effect.
  An access there is accepted with status 0x01 and reads 0, so a write there is lost without an error
  status.
- clk_core runs at 1.0 GHz at most, the period of sign-off and of the views, and not at release 2.0's
  833 ps. clk_det, clk_ring and clk_scan run at 250, 50 and 100 MHz, and the three functional clocks are
  asynchronous to each other.
- Each reset lasts at least its minimum length of section Resets, in any order. Ring writes and reads
  are refused with status 0x02 from at most two clk_ring cycles after rst_core_n asserts until the core
  is out of reset, and one accepted before that is performed after the release. det_ready stays low
  through the bank clear of 128 core cycles after rst_core_n.
- scan_mode and scan_en are static, both 0 in mode func and both 1 in mode shift. A scan test overwrites
  every register, and the macros' contents are not kept across it (specification, section Power), so
  the slice must be reset and programmed again after one, its table included.

The scan has bia_slice's 16 chains, ports and domains, with 10,143 flip-flops in all. Their lengths were
read from ``build/bia_slice_one_lane/cts_scan_chains.txt`` of run 14. Every stage inverts, so a bit leaves
the chains of odd length complemented.

========================= ======== ======
Chains                    Domain   Length
========================= ======== ======
0 to 12                   clk_core 678
13, 14                    clk_det  627
15                        clk_ring 75
========================= ======== ======

Hand-off views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff DESIGN=bia_slice_one_lane THREADS=8`` writes the views below to
``build/bia_slice_one_lane/handoff/`` and reads each back in a fresh session, as sections Constraints,
Hand-off views, Timing models and Abstract against the block describe for bia_slice. ``THREADS`` must be
that of the routed run, 8 for run 14, or the layout is rebuilt first. manifest.txt names the commit and
the final DEF that made the views, and runs/release.rst gives the run of that DEF.

=================================== ======================================================================
File                                Contents
=================================== ======================================================================
bia_slice_one_lane.gds              the layout, a copy of the final GDS
bia_slice_one_lane.lef              abstract: signal pins, obstructions on M1 to M7, VDD and VSS pins on
                                    the M8 and M9 straps
bia_slice_one_lane_SS.lib           timing model of mode func at SS (0.63 V, 100 C)
bia_slice_one_lane_TT.lib           timing model of mode func at TT (0.70 V, 25 C)
bia_slice_one_lane_FF.lib           timing model of mode func at FF (0.77 V, 0 C)
bia_slice_one_lane_shift_CORNER.lib timing models of mode shift at SS, TT and FF, with the clk_scan arcs
                                    of the scan and functional ports
bia_slice_one_lane.v                routed netlist, tap and fill cells included
bia_slice_one_lane_CORNER.spef      routed parasitics, one file for each corner (bia_slice_one_lane_SS.spef,
                                    _TT.spef and _FF.spef). The three hold one extraction, because the kit
                                    has one set of extraction rules
func_CORNER.sdc                     constraints of mode func at SS, TT and FF, in plain SDC
shift_CORNER.sdc                    constraints of mode shift at SS, TT and FF, in plain SDC
skew_schedule.csv                   every scheduled pin in both modes at SS, TT and FF, with a mode
                                    column, its planned and achieved arrival and the deviation, in ps
skew_schedule_summary.csv           each group in each mode and corner with its pin count, plan, earliest
                                    and latest arrival, worst deviation and its pin, the tolerance and the
                                    result
spare_cells.csv                     name, kind, master, origin in um and whether it is free, of each of
                                    the 638 spare cells
manifest.txt                        the design, the commit that wrote the views, the final DEF's SHA-256
                                    and the SHA-256 of every view above
=================================== ======================================================================

The view check of section Timing models, on the func views of run 14 with a propagated clock of no
latency at the block's clock pin, ideal input slew and 10 fF of load, read these figures
(``build/bia_slice_one_lane/handoff_work/check.txt``). The clock-to-output includes the block's own
insertion delay.

====== =========================== ================= ================
Corner fs_valid clock-to-output    det_valid setup   det_valid hold
====== =========================== ================= ================
SS     417.6 ps                    300.8 ps          23.9 ps
TT     299.9 ps                    181.8 ps          32.3 ps
FF     233.8 ps                    120.3 ps          35.4 ps
====== =========================== ================= ================

Release 1.2
-----------

Release 1.2 adds STATUS bit 3, ``dropped``, a sticky flag set by any drop that the three drop counters
count, and cleared by a write of 1 to the bit (doc/interface.rst, Global registers). Release 1.1 reads
the bit as 0. No port, pin, clock, constraint, outline or supply changes, and the block's timing at the
ports is that of release 1.1 within 0.8 ps: the worst slack of every interface, mode and corner in the
hand-off abstract checks of the two releases (``handoff_work/abstract_summary.csv``) differs by at most
0.8 ps, at the detector's hold in mode shift at SS. The record of the ECO is runs/eco1.rst.

The change is made from spare cells of group spare_lane1_2 on release 1.1's routed database: 15 gates and
one scan flip-flop, spare_lane1_2_sdfh_4, which holds the flag. No cell is added, removed, resized or
moved. These masks change:

========================= ===============================================================================
Layers                    Release 1.2
========================= ===============================================================================
base layers (wells,       unchanged, the same cells in the same places, fill included
diffusion, poly, M0, V0)
M1 to M6, V1 to V5        changed: wires and vias of 37 nets, new and rerouted, around the spare group
                          and u_cfg's status registers (x 33 to 92 um, y 36 to 60 um)
M7, M8, M9, V6 to V8      unchanged
========================= ===============================================================================

The grid's shapes, the pins and the components are the same as release 1.1's line for line in the DEF.

The flag's flip-flop is clocked from clknet_leaf_91 of clk_core and joins scan chain 4 after
g_lane[1].u_lane.active_low[0], so chain 4 has 936 flip-flops in release 1.2, and every chain of clk_core
935 or 936 (section Modes and scan). The number of shift cycles of a scan load is unchanged, but the
chain 4 vectors gain a bit after position 250, chain 4 no longer inverts from scan_in[4] to scan_out[4],
and the test patterns must be generated again, since the capture logic of STATUS changed too.

Building a release
~~~~~~~~~~~~~~~~~~

Each release is built in a clone checked out at its release commit, with ``build/`` empty:

======= ======= ===================================================================================
Release Commit  Commands and results
======= ======= ===================================================================================
3.3     abd0787 ``make signoff DESIGN=bia_slice_one_lane`` builds release 3.3's layout, views, checks
                and whole sign-off; ``make release-def DESIGN=bia_slice_one_lane`` holds its final DEF
                to the release's checksum
3.2     16781cc ``make signoff DESIGN=bia_slice_one_lane`` builds release 3.2's layout, views, checks
                and whole sign-off; ``make release-def DESIGN=bia_slice_one_lane`` holds its final DEF
                to the release's checksum
2.1     16781cc ``make signoff`` builds release 2.1's layout, views, checks and whole sign-off in
                ``build/bia_slice/``; ``make release-def`` holds its final DEF to the release's checksum
3.1     4a32962 ``make signoff DESIGN=bia_slice_one_lane`` builds release 3.1's layout, views, checks
                and whole sign-off as for 3.0; ``make shift-power DESIGN=bia_slice_one_lane`` gives the
                power of mode shift
3.0     9d85e6a ``make signoff DESIGN=bia_slice_one_lane`` builds the derivative's layout from synthesis
                to GDS in ``build/bia_slice_one_lane/``, its views and checks, and its whole sign-off
                run; ``make ir-study DESIGN=bia_slice_one_lane`` repeats the bump study
2.0     b20e509 ``make final``, ``make handoff``, ``make signoff`` and ``make ir-final`` build the 2.0
                layout, its views and its checks in ``build/bia_slice/``
1.2     7559243 ``make eco`` builds release 1.1's layout (``make final``) if needed, applies the ECO to
                it and writes ``build/bia_slice_eco1/final/``; ``make handoff`` writes and checks the
                views of both layouts; ``make signoff`` runs the sign-off of release 1.1 and then that of
                signoff/bia_slice_eco1.toml with the ECO's own checks
1.1     3c17bfc ``make final``, ``make handoff`` and ``make signoff`` rebuild its layout, byte-identical
                with that of SO-4, and its views in ``build/bia_slice/``
1.0     361d484 ``make signoff`` and ``make handoff`` rebuild its layout, byte-identical with that of
                SO-3, and its views
======= ======= ===================================================================================

Outline and pins
----------------

The block is a rectangle of 173.664 um by 124.032 um (aspect 1.40), with its origin at the lower left
corner. It has 363 signal pins, each 24 nm wide and 84 nm deep, on M4 along the west and east edges and
on M5 along the north and south edges. The outline and the pin groups below were read from the DIEAREA
and PINS sections of ``build/bia_slice/final/bia_slice.def``. The span gives the first and last pin
centre along the edge, from the lower left corner.

===== ===== ===== ============= ============================================================================
Edge  Layer Pins  Span (um)     Ports
===== ===== ===== ============= ============================================================================
West  M4    158   46.2 to 65.0  det_valid, det_ready, det_data, det_beamlet, det_start_x, det_start_y,
                                det_last, clk_det, rst_det_n
East  M4    148   37.8 to 67.3  fs_valid, fs_ready, fs_data, fs_row, fs_column
North M5    20    16.1 to 18.0  ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, clk_ring,
                                rst_ring_n
South M5    37    38.8 to 83.9  clk_core, rst_core_n, clk_scan, scan_mode, scan_en, scan_in, scan_out
===== ===== ===== ============= ============================================================================

The abstract (``build/bia_slice/handoff/bia_slice.lef``) obstructs M1 to M7 and the six threshold-voltage
layers (LVTN to SLVTP) over the whole block, and its M8 and M9 hold the supply pins (section Supply), so
top-level signals are routed around the block. Signal wires inside the block run on M2 to M7, and M1 is
used only where vias land on cell pins (NETS section of ``bia_slice.def``).

Supply
------

VDD and VSS are carried on a mesh of 2.0 um straps on M8 (horizontal) and M9 (vertical). Each net's
straps repeat every 6.0 um on both layers, and the two nets alternate every 3.0 um, 1.0 um apart. The
VSS straps have their centres at 4.16 um plus a multiple of 6.0 um from the origin and the VDD straps at
7.16 um plus a multiple of 6.0 um: 28 M9 straps of each net, from x = 4.16 um (VSS) to 169.16 um (VDD),
running from y = 2.151 um to 121.779 um, and 20 M8 straps of each net, from y = 4.16 um to 121.16 um.
The M9 straps are the block's supply pins. The outer M9 straps end 3.16 um inside the west edge and
3.50 um inside the east edge, so two abutted slices leave 6.66 um between their straps. These figures
were read from the special nets and pins of ``bia_slice.def``.

The grid assumes flip-chip bumps on a 40 um pitch, VDD and VSS alternating in both directions, each with
a 16 um pad that lands on the M9 straps of its net under it. No alignment of the bump grid to the block
is required, because a pad always covers at least two straps of its net and the drop was judged over the
whole range of bump offsets. A shift of 40 um swaps the nets, so the distinct offsets fill 80 um in x by
40 um in y. Sign-off's ir check ran at 51 offsets of that area: each point of a 10 um grid, and 19 more
at 5 um around the worst point and just short of the offsets where a bump row or column starts to feed
the edge straps (runs/ir_alignment.rst, Offset study on the re-closed layout). Offsets between these
samples were not run. The worst offset found, 50 um in x by 33.1 um in y, read 2.91% (20.4 mV) on VSS at
the south-east bank. The sign-off configuration feeds the grid at that offset
(``signoff/bia_slice.bumps.toml``, written by ``scripts/bump_sources.py`` through ``make bumps``), and
the whole sign-off run SO-4 read 2.91% (20.3 mV) there on release 1.1's layout, against the limit of 3%
(21 mV at 0.7 V), and 13 offsets around it read less (runs/ir_alignment.rst, Release 1.1). The
four slices of a row stand at offsets 13.664 um apart (modulo 80 um), all within the range that the
study samples.

The limit counts from the bump pads. No part of the chip's on-die grid lies between a bump and the
slice, because the bumps land on the slice's own M9, so the on-die limit is the slice's alone. The drop
in the bumps and the package is the chip's, outside the die, and comes on top.

Power
-----

Power is given for mode func at TT (0.70 V, 25 C) with clk_core at 1.0 GHz. The activity comes from the
workload run of the testbench on the final netlist, between the FIGURE lines steady_start_ns and
steady_end_ns that it prints (28,996 to 33,604 ns), so the ring programming ahead of the traffic is left
out (``signoff/bia_slice.toml``, section power). The figures are those of sign-off run SO-4 (layout of
run 8): its power_mw gives the total and its figures and ``power/instances.tsv`` the split.

In mode func the block draws 87.0 mW.

================================== ========= ==================================================
Part                               Power     Contents
================================== ========= ==================================================
Macro views                        45.3 mW   clock pins through their port clock gates, data pins
                                             and 1.3 mW of leakage
Macros, the requirements' figures  26.0 mW   3 mW for each of the 8 banks and 1 mW for each of the
                                             2 tables, which sign-off adds to each macro's view
                                             (``signoff/bia_slice.limits.toml``)
Clock network                      4.4 mW    clock buffers, multiplexers and clock gates
Registers                          7.4 mW    flip-flops
Logic                              3.8 mW    combinational cells, hold buffers included
================================== ========= ==================================================

Leakage is 1.4 mW at TT, 1.3 mW of it in the macro views, and 2.1 mW at SS (0.8 mW in the cells), from
``make leakage-ss``, which runs sign-off's power check with the slow corner.

Sign-off measures power in mode func only, because no testbench run toggles clk_scan. Shift-mode power
is therefore not measured, and it is not part of the IR figure of section Supply. While no beat arrives
and the ring makes no table access, the port clock gates stop every macro clock pin, so the macro views
draw their leakage alone. This follows from the views, which charge their clock energy on clock edges
only, and no idle run was measured.

Clocks
------

Every sink of every clock must be reached within 350 ps of the block's clock pin, scheduled sinks
included. The chip balances the slices and the frame-store writer on one spine against the mean
insertions below. ``make clocks`` writes one report for each mode and corner,
``build/bia_slice/reports/eco_clock_MODE_CORNER.txt``, and all six are present for this layout. The
table gives the latest rising arrival at the sinks in ps, with the derates of the constraints. The
clocks of mode func were read from ``eco_clock_func_ss.txt``, ``_tt.txt`` and ``_ff.txt``, and clk_scan,
which exists in mode shift only, from ``eco_clock_shift_ss.txt``, ``_tt.txt`` and ``_ff.txt``.

======== ===== ====== ======================= ======================= =======================
Clock    Mode  Sinks  SS (min / mean / max)   TT (min / mean / max)   FF (min / mean / max)
======== ===== ====== ======================= ======================= =======================
clk_core func  12182  229.5 / 247.8 / 261.9   178.3 / 191.2 / 202.5   149.4 / 161.4 / 171.9
clk_det  func  1256   164.0 / 168.5 / 171.2   124.5 / 129.0 / 132.3   103.4 / 108.7 / 112.9
clk_ring func  77     114.9 / 116.5 / 117.2   88.1 / 89.2 / 89.8      73.9 / 74.6 / 75.4
clk_scan shift 13515  241.6 / 260.5 / 274.0   187.3 / 200.4 / 211.6   156.7 / 168.7 / 179.2
======== ===== ====== ======================= ======================= =======================

The skew schedule of ``flow/skew_schedule.tcl`` has three groups on the tile banks, all planned at the
mean insertion of clk_core on the trial clock tree (257, 198 and 167 ps at SS, TT and FF) with an offset
of 0 ps. The reasons are given in the specification, section Clock structure and skew schedule. Each
scheduled pin must land within 15 ps of its plan at every corner. The tree stage buffers a scheduled
macro clock pin that lands more than 4 ps ahead of the mean of clk_core, and the clock ECO one that lands
more than 8 ps ahead of its plan at SS. The routed mean of the unscheduled clk_core sinks is 247.7 ps at
SS, 9.3 ps below the plan, and no macro clock pin was early enough for either, so neither stage inserted
a buffer (``build/bia_slice/logs/cts.log`` and ``eco.log``). The achieved arrivals in ps, read from the same
reports, are:

=========== ======================== ====== ===== ============== ============== ==============
Group       Pins                     Sinks  Mode  SS             TT             FF
=========== ======================== ====== ===== ============== ============== ==============
bank_read   rclk of every bank       8      func  249.2 to 255.2 192.2 to 199.1 162.2 to 169.9
bank_write  wclk of every bank       8      func  248.0 to 255.2 191.2 to 199.0 161.2 to 169.6
bank_loop   forward_data registers   256    func  250.2 to 257.8 193.7 to 198.1 162.9 to 168.0
bank_read   rclk of every bank       8      shift 261.3 to 267.3 201.2 to 208.1 169.5 to 177.2
bank_write  wclk of every bank       8      shift 260.1 to 267.3 200.2 to 208.0 168.5 to 176.9
bank_loop   forward_data registers   256    shift 262.3 to 269.9 202.8 to 207.1 170.2 to 175.3
=========== ======================== ====== ===== ============== ============== ==============

In mode func the worst pin lies 9.0 ps from its plan (bank_write at SS). In mode shift clk_scan reaches
the same pins through the clock multiplexers, and the report holds them to the same plans. Its mean
insertion lies 12.7, 9.2 and 7.3 ps above that of clk_core at SS, TT and FF, so the scheduled pins land
later there, at most 12.9 ps from the plan (bank_loop at SS).

Port budgets
------------

Every input and output delay is counted from the clock as it arrives at the block's registers, not at its
clock pin. The constraints take as reference the register sink whose arrival lies nearest the mean of its
clock, through ``at_mean_arrival`` of the sign-off command's SDC procedures, which the constraint files
source. The hand-off constraints name these registers instead (section Constraints). The external logic
must therefore meet the budgets below against the spine's arrival at the block's registers.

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
ps on clk_scan, and hold uncertainty is 8 ps. The reset inputs, and scan_out in mode func, are bounded
to one core period from the port without a hold check.

Resets
------

The three resets are active low, asserted asynchronously and released through a reset synchronizer in
every domain that they reach. The interface specification, section Resets, gives their effect and these
minimum lengths, which integration must guarantee.

=========== ========================================
Reset       Minimum length
=========== ========================================
rst_det_n   64 ns (16 clk_det cycles)
rst_core_n  100 ns (5 clk_ring cycles)
rst_ring_n  80 ns (4 clk_ring cycles)
=========== ========================================

The interface specification sets no order of release and gives the effect of each reset alone, so any
reset may be released first. Each side of the detector FIFO resumes only when it sees the other side out
of reset, and after a reset the ring side opens a new access only once the core's acknowledge has fallen
(specification, section Resets). Each interface starts once the resets in the table below are released
(interface specification, sections Detector input, Frame-store output, Register ring and Resets).

========================= ===================================================================================
Interface                 Starts after
========================= ===================================================================================
Register ring, forwarding rst_ring_n, with ring_out_valid restarting at a frame boundary
Register ring, accesses   rst_ring_n and rst_core_n (writes and reads are refused with status 0x02 before)
Detector readout          rst_det_n and rst_core_n, then the bank clear of 128 cycles (det_ready stays low
                          until it ends)
Frame-store writer        rst_core_n (fs_valid stays low before)
========================= ===================================================================================

Modes and scan
--------------

The block has two modes, each with its own constraint file. In mode func (``func.sdc``) scan_mode and
scan_en are held at 0, and each domain's clock multiplexer passes its functional clock. In mode shift
(``shift.sdc``) both are held at 1, clk_scan at 100 MHz reaches every domain through the multiplexers,
and the clock gates of the registers are open. Both inputs are static within a mode. The clock gates of
the macro ports have their test enable tied low, so in mode shift a macro's clock runs only in cycles
where the shifted port enable happens to be set, and the macros' contents are not kept across a scan
test (specification, section Power).

Scan has 16 chains, chain i running from scan_in[i] to scan_out[i]. Each chain stays within one clock
domain. The chains and their order, flop by flop, were read from ``build/bia_slice/cts_scan_chains.txt``,
which the clock-tree stage writes: once the tree is built, each domain's flip-flops are ordered by a walk
of its clock tree, so that flip-flops under one leaf buffer follow one another and the leaves of one clock
gate come together (``flow/scan_restitch.tcl``). 12,726 of the 13,475 scan steps join two flip-flops under
one leaf buffer, 482 two under one clock gate, and 267 cross gate branches or units. No lockup latch is
used: the 10 ns shift period leaves setup to spare, and a step whose clocks differ gets a hold cell on its
SI pin alone, so no hold cell lies on a functional path (runs/hold_census.rst). The placement-order chains
of ``build/bia_slice/scan_chains.txt`` are only the stitch stage's, before the tree.

========================= ======== ======
Chains                    Domain   Length
========================= ======== ======
0, 2, 4, 6, 8, 10         clk_core 935
1, 3, 5, 7, 9, 11, 12     clk_core 936
13, 14                    clk_det  627
15                        clk_ring 75
========================= ======== ======

In release 1.2 chain 4 holds 936 flip-flops: the flag STATUS.dropped (spare_lane1_2_sdfh_4) follows
g_lane[1].u_lane.active_low[0] at position 251, and the chains hold 13,492 flip-flops. Its chains are
listed in ``build/bia_slice_eco1/cts_scan_chains.txt``, which the ECO stage writes.

Every stage of a chain inverts, because ASAP7's scan flip-flop has only an inverted output. A bit
shifted in at scan_in therefore leaves scan_out complemented from the chains of odd length (935, 627 and
75 flops) and unchanged from those of 936. The chains hold 13,491 flip-flops. The six reset synchronizer
flip-flops are not on any chain (``build/bia_slice/reports/scan_swap.txt``), and neither are the 120
spare flip-flops, the instances named spare_* of ``bia_slice.def`` (section Spare cells).

Spare cells
-----------

The block carries spare cells for metal-only ECOs, in groups placed over the units where a late fix is
likeliest: the two warp lanes, the crossbar, the drain and the ring node (specification, section Spare
cells). Every group holds the same 58 cells, all LVT. The counts below are of the instances named
spare_* in the COMPONENTS section of ``build/bia_slice/final/bia_slice.def``.

======== ==================== ========= ======
Kind     Cell                 Per group Total
======== ==================== ========= ======
nand2    NAND2x1_ASAP7_75t_L  8         120
nor2     NOR2x1_ASAP7_75t_L   8         120
aoi22    AOI22x1_ASAP7_75t_L  4         60
oai22    OAI22x1_ASAP7_75t_L  4         60
xor2     XOR2x2_ASAP7_75t_L   4         60
ao22     AO22x1_ASAP7_75t_L   4         60
inv      INVx2_ASAP7_75t_L    8         120
buf      BUFx4_ASAP7_75t_L    4         60
sdfh     SDFHx1_ASAP7_75t_L   8         120
tielo    TIELOx1_ASAP7_75t_L  6         90
======== ==================== ========= ======

The centre of a group below is the mean origin of its cells, in um from the block's lower left corner.

====== ================= ====== ===== ==========================================================
Region Unit              Groups Cells Group centres (um)
====== ================= ====== ===== ==========================================================
lane0  g_lane[0].u_lane  4      232   (24.1, 64.1), (58.7, 106.6), (102.5, 68.8), (103.8, 114.2)
lane1  g_lane[1].u_lane  4      232   (21.5, 60.8), (54.2, 18.0), (77.9, 39.4), (107.5, 49.1)
xbar   u_xbar            2      116   (125.8, 39.3), (129.5, 80.2)
drain  u_drain           4      232   (74.3, 32.4), (111.0, 95.4), (152.0, 52.3), (148.6, 93.7)
ring   u_ring            1      58    (20.4, 69.8)
Total                    15     870
====== ================= ====== ===== ==========================================================

The spares take 116.8 um2, 1.30% of the 8,956.3 um2 of the design's own standard cells at placement
(``build/bia_slice/reports/spares.txt``). Instances are named spare_REGION_GROUP_KIND_INDEX
(spare_lane0_2_nand2_5). Every input of a spare is tied low through a tie cell of its own group, whose
output net is named spare_REGION_GROUP_tielo_INDEX_net, and every output is left unconnected, so an
unused spare draws only leakage. The free spare flip-flops have CLK, D, SI and SE tied low and are on no
scan chain. ``make spares-list`` writes the list of the routed block to
``build/bia_slice/handoff/spare_cells.csv``, one line for each cell with its name, kind, master, origin
in um and whether it is still free (columns name, kind, master, x_um, y_um and free).

Release 1.2 uses 16 spares of group spare_lane1_2 (6 NAND2, 6 NOR2, 2 AO22, 1 INV and 1 SDFH; runs/eco1.rst
lists them), and 854 stay free; its list is ``build/bia_slice_eco1/handoff/spare_cells.csv``. That group
keeps 2 NAND2, 2 NOR2, 2 AO22, 7 INV, 7 SDFH and all its AOI22, OAI22, XOR2 and BUF cells.

A metal-only ECO takes the spares of the group nearest its fix. It disconnects the inputs that it needs
from their tie net and wires them and the outputs into the design's nets. A spare flip-flop also needs
its CLK on a nearby leaf clock net of its domain and, where it must be scanned, its SI and SE in a chain.
Only metal and via layers change, so the block keeps its outline, pins and abstract. The GDS, netlist,
parasitics, timing models and hand-off constraints must be written again (sections Constraints and
Hand-off views), and the clocks and port timing checked again with them.

Constraints
-----------

The project's constraints (``constraints/func.sdc`` and ``constraints/shift.sdc``) source the SDC
procedures of the sign-off command, and each port delay takes its reference from ``at_mean_arrival``.
Once the clock tree is built, that procedure picks the register whose clock arrival lies nearest the
mean of its clock at the corner that the session has loaded. A tool without the sign-off install cannot
read these files, so ``make handoff`` writes hand-off constraints for every mode and corner
(``func_SS.sdc`` to ``shift_FF.sdc``) with ``flow/handoff_sdc.tcl``. Each is written in a session of its
own that reads the routed layout, the Liberty of its corner and the routed parasitics, and then the
project's file, in the order in which sign-off reads them. The hand-off files differ from the project's in these points:

- No file is sourced. Each port delay names its reference register with ``-reference_pin``, and a
  comment above the delays gives that register's early and late clock arrival at the corner.
- The register can change from corner to corner, so a mode has one file for each corner. The three files
  of a mode differ only in these pins and comments.
- Variables are written out, so every command names its ports and clocks directly.
- Clocks are always propagated. The project's files propagate them only once the flow has built the
  tree.

Every other command and comment is copied unchanged. The reference pins are clock pins of the routed
netlist, so the files serve where the chip times the block flat with ``bia_slice.v`` and
``bia_slice.spef``. They must be written again after any change to the layout, because the registers
nearest the mean change with it. On the layout of run 8 the registers are these, as the comments of the
hand-off files in ``build/bia_slice/handoff/`` give them:

======== ===== ====== =========================================================================== ==============
Clock    Mode  Corner Reference register                                                          Arrival (ps)
======== ===== ====== =========================================================================== ==============
clk_core func  SS     u_drain.g_norm[3].u_normalizer.g_half[1].g_step[2].step_dividend[0]$_DFF_P_ 207.3 to 248.9
clk_core func  TT     g_lane[0].u_lane.g_component[1].u_multiply.product_low[11]$_DFF_P_          161.3 to 191.6
clk_core func  FF     g_lane[0].u_lane.accumulated[0][7]$_DFF_P_                                  136.9 to 161.6
clk_det  func  SS     u_fifo.g_entry[4].beat[77]$_DFF_P_                                          138.6 to 169.1
clk_det  func  TT     u_fifo.g_entry[6].beat[71]$_DFF_P_                                          106.9 to 129.2
clk_det  func  FF     u_fifo.g_entry[2].beat[63]$_DFF_P_                                          90.3 to 108.9
clk_ring func  SS     u_ring.hold_wdata[29]$_DFFE_PP_                                             98.8 to 117.0
clk_ring func  TT     u_ring.u_sync_core_rst.stage[1]$_DFF_P_                                     76.1 to 89.4
clk_ring func  FF     u_ring.position[3]$_DFFE_PP_                                                63.9 to 74.8
clk_scan shift SS     u_xbar.stage_last[1][1]$_SDFF_PP0_                                          211.8 to 250.4
clk_scan shift TT     u_xbar.stage_data[1][93]$_DFF_P_                                            164.7 to 193.1
clk_scan shift FF     u_xbar.stage_data[0][220]$_DFF_P_                                           140.2 to 162.5
======== ===== ====== =========================================================================== ==============

The reference pin is the register's CLK pin, and the arrival runs from the early to the late rising edge
with the derates of the constraints.

``make handoff`` then reads each file back with ``scripts/check_sdc.tcl`` in a fresh session on the
routed netlist, the Liberty of its corner and the SPEF, in which ``source`` fails. A file fails the check
if a line sources a file, if reading it gives any warning or error, or if a clock, the worst setup or
hold slack of a port that is not a clock source, or the design's worst slack differs by more than 0.01 ps
from a session on the project's constraints. The results are in
``build/bia_slice/handoff_work/sdc_check.txt``, and on the layout of run 8 every file agreed to
0.000 ps (701 slacks in mode func and 63 in mode shift). In mode shift both sessions leave most scan
ports untimed, because the timer passes no rising edge through a clock gate whose SE is held at 1.
Sign-off times those chains in its own way. ``make handoff-sdc-selftest`` shows the check failing on
three copies of ``func_SS.sdc``: one with a ``source`` line added, one whose first reference pin is
renamed and one without its reference pins.

Hand-off views
--------------

``make final`` writes the routed database, DEF, netlist, parasitics and GDS to ``build/bia_slice/final/``.
``make handoff`` writes the views below to ``build/bia_slice/handoff/`` and then reads each back in a
fresh session. The stage checksums include the thread count, so ``make handoff`` must be given the
``THREADS`` of the routed run (8 for run 8) or it rebuilds the layout first. ``HANDOFF_THREADS`` sets
the view sessions' own thread count. The figures of this section come from ``make handoff`` on the layout
of run 8 (commit d12b587). At release 1.2's commit, ``make eco-handoff``, which ``make handoff`` runs too, writes and checks the
same views of release 1.2 in ``build/bia_slice_eco1/handoff/``.

========================== =================================================================================
File                       Contents
========================== =================================================================================
bia_slice.gds              the layout, a copy of the final GDS
bia_slice.lef              abstract: signal pins, obstructions on M1 to M7, VDD and VSS pins on the M8 and M9
                           straps
bia_slice_SS.lib           timing model of mode func at SS (0.63 V, 100 C)
bia_slice_TT.lib           timing model of mode func at TT (0.70 V, 25 C)
bia_slice_FF.lib           timing model of mode func at FF (0.77 V, 0 C)
bia_slice_shift_CORNER.lib timing model of mode shift at SS, TT and FF, with the clk_scan arcs of the scan
                           and functional ports
bia_slice.v                routed netlist, tap and fill cells included
bia_slice.spef             routed parasitics, one extraction for every corner
func_CORNER.sdc            constraints of mode func at SS, TT and FF, in plain SDC (section Constraints)
shift_CORNER.sdc           constraints of mode shift at SS, TT and FF, in plain SDC
skew_schedule.csv          every scheduled pin at SS, TT and FF with its planned and achieved arrival and
                           the deviation, in ps
skew_schedule_summary.csv  each group at each corner with its pin count, plan, earliest and latest arrival,
                           worst deviation and its pin, the tolerance and the result
spare_cells.csv            name, kind, master, origin in um and whether it is free, of each of the 870 spare
                           cells
========================== =================================================================================

Timing models
~~~~~~~~~~~~~

Each timing model is written in a session of its own with only its corner's cells loaded, because with
several corners in one session the fast view can get slow delays. The models are written from a copy of
the mode's constraints without set_driving_cell. The router's model writer leaves the port drivers out
in any case, so a view written with them is the same file. The router's timer must time the inputs of
a gate that carry one net one by one, as OpenROAD and sign-off do, and the tools' own setting for this
is described in ``tools/README.rst``. Exceptions with -to, such as the bound on scan_out, are not carried
into the models, so the top must set them again. The macros' views are typical only, so figures that
rest on them are estimates.

The delay arcs of a model carry no derate, while its setup and hold constraints carry the 5% derates of
the constraints. A top must therefore apply the global ``set_timing_derate -cell_delay`` of the hand-off
constraints to the block as to its own cells, and no check derate. The clock tree figures of a model
(``min_clock_tree_path`` and ``max_clock_tree_path``, the internal latency of ``report_clock_latency
-include_internal_latency``) are nominal as well, and the timer does not derate them. Scaled by 0.95 and
1.05 they give the block's earliest and latest register arrival to 0.6 ps. The mean arrival, which the
spine is balanced against, is not in the model and is given in the clock table below.

``scripts/check_views.tcl`` requires every port of the netlist as a pin of the abstract and of the
linked func model, arcs against the right clock at every interface port, and a smaller clock-to-output
at FF than at SS. The figures below were read from ``build/bia_slice/handoff_work/check.txt``, measured
on the func views with a propagated clock of no latency at the block's clock pin, ideal input slew and 10 fF of load. The
clock-to-output includes the block's own insertion delay.

====== =========================== ================= ================
Corner fs_valid clock-to-output    det_valid setup   det_valid hold
====== =========================== ================= ================
SS     415.3 ps                    237.4 ps          37.6 ps
TT     300.4 ps                    152.6 ps          40.1 ps
FF     236.7 ps                    106.9 ps          40.3 ps
====== =========================== ================= ================

Skew schedule
~~~~~~~~~~~~~

The achieved arrival of a scheduled pin is its latest rising edge under the constraints of mode func,
read in a session for each corner on the final database with its parasitics. The deviation is the
achieved arrival less the planned one. ``make handoff`` fails when a deviation exceeds
``schedule_tolerance`` (15 ps, ``flow/settings.tcl``), and the two files are then left beside the
hand-off under ``.new``. The worst deviations are:

=========== ====== ============= ============= =============
Group       Pins   SS (ps)       TT (ps)       FF (ps)
=========== ====== ============= ============= =============
bank_read   8      -7.8          -5.8          -4.8
bank_write  8      -9.0          -6.8          -5.8
bank_loop   256    -6.8          -4.3          -4.1
=========== ====== ============= ============= =============

``make handoff-schedule-selftest`` moves the first rclk of the FF arrivals 20 ps later and shows the
check failing on it (bank_read at FF, +19.4 ps).

Abstract against the block
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` times the block as a macro, read from ``bia_slice.lef`` and the mode's Liberty view at
each corner, in a top netlist that holds one instance and takes the block's port names, under the
hand-off constraints of that mode and corner (``scripts/check_abstract.tcl`` in openroad). A hand-off
port delay counts from a register inside the block, which the top cannot name. At the top it counts from
the block's clock pin, with the register's arrival from the comment above the delay added to an input
delay and taken off an output delay, early for -min and late for -max. The derates on the block's own
macros are left out at the top. The block's own figures come from a flat session on the routed netlist
and SPEF with the corner's cells and the project's constraints. The check compares these figures:

- setup and hold slack at each input,
- clock-to-output at each output, the latest and the earliest arrival from the clock's edge at its
  source, so that the top's driver and the block's insertion are included,
- the earliest and latest arrival of each clock at the registers, against the model's clock tree
  figures with the derates applied.

Mode func covers the detector, frame-store and ring ports, and mode shift covers these and scan_in and
scan_out. In mode shift the open timer passes no rising edge through a clock gate whose SE is held at 1,
so the flat session holds each clock gate's SE pin at 0, which opens the same clock arcs. The router's
timer passes these clocks, so the models have the arcs.

Every figure must lie within 2 ps of the block's. Table interpolation between the views' slew points and
the pin loads taken as lumped keep the figures within that, and every figure of mode func within 0.6 ps.
The largest of the others is 1.15 ps, at scan_in[14] at SS. At an
input whose pin load in the view exceeds 5 fF the driver's delay into that lumped load differs from its
delay into the routed net, so such inputs are allowed 8 ps. These are scan_in[10], [11], [12], [13] and
[15], whose port buffers stand far from their pins. The view reads their setup worse and their hold
better than the block by up to 6.2 ps, and the chip must keep that
margin on the scan hold at these inputs.

The check allows for these effects of the views and the timers:

=========================================== =========== ===========================================================
Figures                                     Difference  Cause and handling
=========================================== =========== ===========================================================
hold of ring_in_data[2] to [7] and          -4.8 to     By default the router's timer takes two inputs of one gate on
det_valid, setup of fs_ready, at SS         -9.7 ps     one net as switching together (an AO32 with A2 and A3 on
                                                        net162 reads 33 ps in place of 50). The views are written
                                                        with that setting off.
every port in mode shift                    no arcs     clk_scan is no clock in mode func, so a view of mode func
                                            in a func   has no arcs against it. Mode shift has views of its own.
                                            view
clock insertion, earliest and latest,       +1.4 to     The model's clock tree figures are nominal. They are
nominal                                     +7.6, -6.2  compared with the derates applied.
                                            to -18.0
most scan and functional ports in shift     untimed in  The open timer's clock gate limit above. The flat session
                                            the block   holds SE at 0.
setup and hold of scan_in[10] to [13] and   up to 6.2   The lumped pin load above. These inputs are allowed 8 ps.
[15] in shift                               ps
=========================================== =========== ===========================================================

Two faults that such views can carry, a port driver counted into every arc and a fast view with slow
delays, do not occur here. Views written with the port driver kept are the same files, and each view is
written with one corner loaded.

The results are in ``build/bia_slice/handoff_work/abstract_check.txt``, ``abstract_summary.csv`` and
``abstract/*_compare.csv``. Each cell gives the worst figure of the interface at the block and at the
top, in ps. The last column gives the largest difference of any figure of the interface, top less
block, with that of the five long scan inputs in parentheses.

Mode func:

====== =========== ================= =========== ============= ============= =======
Corner Interface   Setup             Hold        C2O latest    C2O earliest  Largest
====== =========== ================= =========== ============= ============= =======
SS     Detector    1674.7 / 1674.9   86.0 / 86.4 553.5 / 553.4 363.6 / 363.9 +0.5
SS     Frame store 182.3 / 182.4     83.1 / 83.6 465.4 / 465.2 344.3 / 344.3 +0.5
SS     Ring        9805.2 / 9805.2   89.3 / 89.7 480.1 / 480.0 274.5 / 274.5 +0.3
TT     Detector    1798.9 / 1799.2   54.8 / 55.0 383.3 / 383.2 257.5 / 257.5 +0.3
TT     Frame store 304.8 / 304.9     50.5 / 50.7 335.0 / 335.0 255.0 / 255.0 +0.2
TT     Ring        10000.3 / 10000.4 59.0 / 59.2 328.9 / 328.9 194.6 / 194.5 +0.2
FF     Detector    1865.1 / 1865.3   34.8 / 34.8 288.9 / 288.9 198.5 / 198.5 +0.2
FF     Frame store 368.3 / 368.4     31.7 / 31.6 264.0 / 264.1 205.7 / 205.8 -0.2
FF     Ring        10107.7 / 10107.7 41.8 / 42.0 244.3 / 244.3 149.5 / 149.6 +0.2
====== =========== ================= =========== ============= ============= =======

Mode shift:

====== =========== =============== =========== ============= ============= ===========
Corner Interface   Setup           Hold        C2O latest    C2O earliest  Largest
====== =========== =============== =========== ============= ============= ===========
SS     Detector    5300.9 / 5301.1 61.6 / 62.0 651.1 / 650.8 451.2 / 450.9 +0.6
SS     Frame store 5322.2 / 5322.3 75.3 / 76.0 477.7 / 477.3 355.7 / 355.6 +0.7
SS     Ring        5098.9 / 5098.9 60.3 / 60.8 622.1 / 622.4 401.6 / 401.7 +0.5
SS     Scan        5439.5 / 5439.7 32.0 / 38.1 623.7 / 622.8 406.4 / 406.3 +1.1 (+6.2)
TT     Detector    5421.4 / 5421.5 38.7 / 39.0 457.2 / 457.3 323.9 / 323.8 +0.4
TT     Frame store 5441.9 / 5442.0 44.8 / 45.1 344.1 / 344.0 263.6 / 263.6 +0.3
TT     Ring        5292.9 / 5293.0 40.2 / 40.5 436.3 / 436.5 290.9 / 290.9 +0.3
TT     Scan        5525.1 / 5525.1 25.6 / 30.0 452.7 / 452.2 299.8 / 299.7 +0.8 (+4.9)
FF     Detector    5486.2 / 5486.3 24.0 / 24.1 349.5 / 349.6 253.2 / 253.0 +0.2
FF     Frame store 5504.4 / 5504.5 27.6 / 27.6 271.4 / 271.4 212.8 / 212.7 -0.2
FF     Ring        5399.1 / 5399.1 30.3 / 30.5 332.2 / 332.3 228.7 / 228.5 -0.3
FF     Scan        5575.0 / 5575.1 17.2 / 17.3 360.9 / 360.6 241.0 / 240.8 +0.6 (-4.2)
====== =========== =============== =========== ============= ============= ===========

The clock figures are the earliest, mean and latest arrival at the registers in the block, the model's
clock tree figures with the top's driver ahead of the pin, nominal and with the 5% derates applied, and
the difference of the derated model from the block at the earliest and the latest arrival, in ps.

======== ====== ====================== ============== ============== ===========
Clock    Corner Block min / mean / max Model, nominal Model, derated Difference
======== ====== ====================== ============== ============== ===========
clk_core SS     193.6 / 248.5 / 262.5  200.8 to 245.4 193.8 to 262.1 +0.2 / -0.4
clk_core TT     151.2 / 191.5 / 202.8  156.9 to 189.9 151.3 to 202.7 +0.2 / -0.1
clk_core FF     127.2 / 161.5 / 171.9  132.2 to 161.4 127.4 to 172.0 +0.2 / 0.0
clk_det  SS     136.2 / 169.1 / 171.8  140.0 to 158.7 136.4 to 171.4 +0.2 / -0.4
clk_det  TT     103.3 / 129.3 / 132.5  106.3 to 122.8 103.6 to 132.4 +0.2 / -0.1
clk_det  FF     85.9 / 108.9 / 113.0   88.5 to 105.1  86.1 to 113.0  +0.2 / 0.0
clk_ring SS     98.1 / 117.0 / 117.6   99.8 to 107.1  98.3 to 117.4  +0.3 / -0.2
clk_ring TT     75.6 / 89.4 / 90.0     77.0 to 82.3   75.7 to 90.0   +0.2 / 0.0
clk_ring FF     63.4 / 74.8 / 75.6     64.7 to 69.3   63.5 to 75.6   +0.2 / 0.0
clk_scan SS     205.1 / 261.3 / 274.8  212.6 to 256.8 205.2 to 274.2 +0.1 / -0.6
clk_scan TT     159.8 / 200.8 / 211.9  165.7 to 198.4 159.9 to 211.7 +0.1 / -0.2
clk_scan FF     134.3 / 168.9 / 179.3  139.5 to 168.2 134.4 to 179.3 +0.1 / 0.0
======== ====== ====================== ============== ============== ===========

With the clock gates opened as above, the block's own worst hold slack at a scan input in mode shift at
FF is +17.2 ps (scan_in[11]; scan_in[12] reads +19.4 ps), and the view reads +17.3 ps. Release 1.0 read
-1.3 ps at scan_in[12] there: the flow now keeps 11 ps on input-port paths in shift, since the open timer
reads them up to 10 ps under the router's timer (runs/hold_census.rst), and ``make flat-timing`` holds
every mode and corner of this reading to 0 ps.

``make handoff-abstract-selftest`` writes two views wrongly and shows the check failing on both. An FF
view written with the SS cells read after the FF ones, whose delays the router's timer then takes, is
off by up to 277 ps at det_ready and by 31 to 85 ps in clock insertion. An SS view written without the
tools' setting for inputs on one net fails the hold of det_valid and ring_in_data[2] to [7] and the
setup of fs_ready by 4.8 to 9.7 ps.

Estimates
---------

These results rest on estimates:

- Timing through the macros. The fakeram_256x64 and fakeregfile_128x64 views are typical only, so the
  constraints derate their cell delays by 10%, twice the 5% of the standard cells (``func.sdc`` and
  ``shift.sdc``). The merge loop, the bank schedule and the block's timing models rest on them.
- Macro power. Each macro counts its view's own power plus the requirements' figure of 3 mW a bank and
  1 mW a table (``signoff/bia_slice.limits.toml``), so part of the macros' power is counted twice, which
  errs on the safe side for IR drop (specification, section Power).
- Glitch power is left out, because the activity comes from a simulation of the final netlist without
  cell delays.
- Sign-off's DRC checks a sample of the block's 10 um windows, by default a fifth of them, which is
  47 of 234. The drc folder of a sign-off run holds one GDS for each window checked.
- Shift-mode power is not measured (section Power).
