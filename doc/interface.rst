Dunlin-BIA slice interface
==========================

The slice bia_slice has four clock domains and three port groups. Every port is a scalar or a packed
vector. Inputs are sampled and outputs launched on the rising edge of the clock in the table. The sizing
parameter LANES (1 or 2, planned 2) and the parameter LOW_POWER (0 or 1, default 0) change no port.

Ports
-----

============== ========= ===== ========= ====== ==========================================================
Port           Direction Width Clock     Edge   Meaning
============== ========= ===== ========= ====== ==========================================================
clk_core       in        1     (clock)   south  core clock, 1.0 GHz (1.2 GHz in the 1.2 GHz grade)
clk_det        in        1     (clock)   west   detector readout clock, 250 MHz, asynchronous
clk_ring       in        1     (clock)   north  register ring clock, 50 MHz, asynchronous
clk_scan       in        1     (clock)   south  scan shift clock, 100 MHz, used only when scan_mode = 1
rst_core_n     in        1     async     south  core reset, active low
rst_det_n      in        1     async     west   detector reset, active low
rst_ring_n     in        1     async     north  ring reset, active low
det_valid      in        1     clk_det   west   a beat is offered
det_ready      out       1     clk_det   west   the slice takes the beat offered in this cycle
det_data       in        128   clk_det   west   16 pixels, pixel i in bits 8i+7 to 8i, pixel i is at u = start_x + i
det_beamlet    in        5     clk_det   west   beamlet number b, 0 to 31
det_start_x    in        8     clk_det   west   u0, raster position of pixel 0 in the line
det_start_y    in        12    clk_det   west   v, scan line number
det_last       in        1     clk_det   west   this beat is the last of a scan
fs_valid       out       1     clk_core  east   a mosaic beat is offered
fs_ready       in        1     clk_core  east   the frame-store writer takes the beat
fs_data        out       128   clk_core  east   16 pixels of one row, pixel i at X = 16 x fs_column + i, in bits 8i+7 to 8i
fs_row         out       16    clk_core  east   mosaic row Y of the beat, modulo 65536
fs_column      out       2     clk_core  east   which 16-pixel quarter of the 64-pixel row
ring_in_valid  in        1     clk_ring  north  ring byte valid; a frame is one unbroken burst
ring_in_data   in        8     clk_ring  north  ring byte
ring_out_valid out       1     clk_ring  north  forwarded ring byte valid
ring_out_data  out       8     clk_ring  north  forwarded ring byte
scan_mode      in        1     static    south  0 in mode func, 1 in mode shift
scan_en        in        1     static    south  0 in mode func, 1 in mode shift
scan_in        in        16    clk_scan  south  scan chain inputs
scan_out       out       16    clk_scan  south  scan chain outputs (driven by the chains after scan insertion)
============== ========= ===== ========= ====== ==========================================================

A transfer on the detector and frame-store ports takes place in a cycle in which valid and ready are both high. valid, once
raised, holds with its data until the transfer. ready may change at any cycle.

Detector input
--------------

A beat carries one run of 16 pixels of beamlet det_beamlet on line det_start_y, starting at u0 =
det_start_x. Within a scan the lines are non-decreasing in arrival order. The beamlets of one line may
arrive in any order, and each beamlet sends at most one run of a given (u0, v). The beat with det_last
set ends the scan. A beat with a beamlet number of 16 x LANES or more is dropped and counted in DROP_BEAT.
A dropped beat with det_last set still ends the scan. With LANES = 2, lane l serves beamlets with
b mod 2 = l. With LANES = 1 every beat goes to lane 0.

det_ready is low while the FIFO of 8 beats is full, while either rst_det_n or rst_core_n is in effect
(see Resets), and during the bank clear that follows a core reset.

Frame-store output
------------------

Every row of a scan from its first row B0 (specification, section Window, retire and issue) to its last
row leaves as four beats, one per fs_column. Row pairs (2k, 2k+1) leave in ascending order. The eight
beats of one row pair leave in a free order. A pixel value is the normalized accumulator: round(sum / weight), clamped to 255,
and 0 where the weight is 0. Each row is cleared as it is read, so a later scan starts from zero. fs_valid
falls at the first clk_core edge after rst_core_n asserts and stays low until the release.

The writer must take the beats by the handshake alone, since their timing is not part of the interface. In
the 1.2 GHz grade each normalizer has one more register stage, so a drained row pair's beats leave one core
cycle later than in release 1.2. Their order, content and rate are unchanged.

Register ring
-------------

The ring carries frames of exactly 9 bytes. Each byte moves from ring_in to ring_out with a latency of
one clk_ring cycle, and ring_out_valid follows ring_in_valid. Frames are separated by at least one idle
cycle. Bytes after the ninth of a burst are forwarded unchanged and ignored. A burst of fewer than 9 bytes
is a broken frame. Its bytes are forwarded as those of a whole frame would be, any access that it started
is cancelled, and read data that a broken fetch carried stays for the next fetch.

==== ============== ======================================================================
Byte Field          Use
==== ============== ======================================================================
0    hop            hop count. Every slice forwards it decremented by one (modulo 256).
                    The frame is addressed to the slice that receives hop = 0.
1    command        0x01 write, 0x02 read, 0x03 fetch; other values are forwarded unchanged
2    address[15:8]
3    address[7:0]
4    data[31:24]    write data, or the read data that a fetch returns
5    data[23:16]
6    data[15:8]
7    data[7:0]
8    status         the host sends 0x00; the addressed slice replaces it
==== ============== ======================================================================

The addressed slice decides when it forwards byte 1 and writes the outcome into byte 8:

========= ============================================================================= ================
Command   Outcome at the addressed slice                                                status written
========= ============================================================================= ================
write     accepted if no access is open and the core is out of reset; the write is
          done once byte 8 has passed                                                   0x01
          refused otherwise; nothing is written                                         0x02
read      accepted under the same condition; the read starts once byte 8 has passed     0x01
          refused otherwise                                                             0x02
fetch     if a read has completed and its data has not been fetched, bytes 4 to 7 are
          replaced by that data, which is then consumed                                 0x01
          otherwise the data bytes pass unchanged                                       0x02
other     forwarded unchanged, status included                                          unchanged
========= ============================================================================= ================

An access is open from its acceptance until the core has completed it and, for a read, until its data
has been fetched. A refused access has no effect, and the host retries it. Slices that are not addressed
forward the frame with only the hop count changed. A ring reset keeps the configuration. During
rst_ring_n, ring_out_valid is low, and after it the slice forwards nothing until it has seen ring_in_valid
low, so that ring_out_valid restarts only at a frame boundary.

Registers
---------

All registers are 32 bits wide and reset to 0 on rst_core_n. Unused bits read 0. Writes to unused
addresses are accepted and ignored, and reads of them return 0.

Beamlet registers, at address 8 x b + r for beamlet b = 0 to 31. The slice holds the registers of
beamlets 0 to 16 x LANES - 1. An access to a register of beamlet 16 x LANES to 31 is accepted and
completes, changes nothing and reads 0, so that the host never retries it and it never reaches another
beamlet's register.

==== ======== ======= =================================================================================
r    Name     Bits    Field
==== ======== ======= =================================================================================
0    ORIGIN   7:0     origin_x, signed, in pixels
              31:16   origin_y, unsigned, in rows
1    GRID     2:0     su, log2 of the grid spacing along u; legal 4 to 7
              6:4     sv, log2 of the grid spacing along v; 0 to 7
              10:8    cw, log2 of the control points per grid row; 0 to 7
              23:16   table mask (address bits forced from value)
              31:24   table value
2    RAMP     7:0     ramp slope
              15:8    field_last, the last u of the beamlet's field
==== ======== ======= =================================================================================

Global registers:

======= =========== ========= =======================================================================
Address Name        Bits      Field
======= =========== ========= =======================================================================
0x0100  SCAN        5:0       line_step, rows between successive lines of one beamlet
                    11:8      dist_bound D, in rows
                    16        warp_enable: 0 sets every offset to 0 and fetches no grid
                    17        ramp_enable: 0 sets every ramp weight to 255
0x0101  ORIGIN_MIN  15:0      origin_y_min, at most the lowest origin_y of the beamlets that send
0x0102  STATUS      0         saturated: an accumulator saturated (sticky; write 1 to clear)
                    1         scan_active (read only)
                    2         clear_busy: the bank clear after reset is running (read only)
                    3         dropped: a beat or pixel was dropped (sticky; write 1 to clear)
0x0103  DROP_BEAT   15:0      beats dropped for their beamlet number (saturating; any write clears)
0x0104  DROP_X      15:0      footprint pixels dropped for X outside 0 to 63 (saturating; any write clears)
0x0105  DROP_Y      15:0      footprint pixels dropped for Y outside the run's reach (saturating; any write clears)
0x0106  PIXELS      31:0      pixels issued by the lanes (wrapping; any write clears)
======= =========== ========= =======================================================================

STATUS.dropped is new in release 1.2, and release 1.1 reads bit 3 as 0. The flag is set in the cycle
after a beat is dropped for its beamlet number or a footprint pixel is dropped for X or Y, whether or
not DROP_BEAT, DROP_X or DROP_Y is saturated, and whether or not a write clears that counter in the same
cycle. It holds until a write of 1 to bit 3 or rst_core_n. A write of 0 to bit 3 leaves it, and so does
a write of 1 to bit 0 alone, which clears saturated only. With LANES = 2 every beamlet number has a
lane, so only drops for X and Y set it. With LANES = 1 a beat of beamlet 16 to 31 sets it as well. Since
footprint drops at the window's edges set the flag in normal operation, the host reads DROP_BEAT to tell
that whole beats were lost.

Distortion tables, at 0x8000 + 0x200 x l + 2 x word + half, for lane l, word 0 to 255 and half 0 or 1.
With LANES = 1 the addresses of lane 1 are unmapped.
Half 0 is bits 31:0 of the table word and half 1 bits 63:32. A write of half 0 is held in a staging
register of the lane, and a write of half 1 writes the whole word from it and the new data. The staging
register has no reset, so it holds the last half-0 data written to its lane through rst_core_n, and a
half-1 write open across a core reset writes the same whole word after the release. A read of either
half reads the word. A table access waits for a cycle in which the lane fetches no grid point.

Programming rules
-----------------

The slice computes correct images only while these hold. Under a broken rule pixels may be dropped, and
which are dropped then depends on timing.

- Every offset stays within the distortion bound: the magnitude of dy stays below D rows (dy is 0 where
  D is 0), and the offsets keep X inside the window that the origins intend.
- origin_y_min is at most every origin_y, and origin_y_min + v x line_step - D is not negative for the
  first line v of a scan.
- (max origin_y - origin_y_min) + line_step + 2D + 2 is at most 32, so that every row that a run can
  reach fits in the window beside the rows that earlier lines still hold.
- origin_y_min and max origin_y are taken over the beamlets that send in the scan.
- Lines are non-decreasing within a scan.
- Each beamlet's grid fits its table region, and su is at least 4 for a beamlet that sends with
  warp_enable = 1.
- Tables, beamlet registers, SCAN and ORIGIN_MIN are written only while no scan is active. A write of a
  table or a beamlet register during a scan takes effect at a free point, and runs then in flight may use
  the old or the new value.

Where requests meet
-------------------

=================================================== ================================================================
Case                                                Outcome
=================================================== ================================================================
Two lanes' footprints share a bank in one cycle     One lane is held for the cycle; both footprints land, in a free
                                                    order. The sums are order-independent (saturation included).
The drain and a lane want one bank                  The lane wins unless the drain takes a whole cycle, which holds
                                                    both lanes. They never address one word, since lanes never
                                                    reach a retired row.
Updates to one word 1, 2 or 3 cycles apart          Every update counts. The bank forwards the previous cycle's write
                                                    to the next merge of the same word and half.
A ring access and a grid fetch at one table         The grid fetch goes first; the ring access waits for a free
                                                    table cycle.
FIFO full                                           det_ready is low; no beat is lost.
FIFO empty                                          The lanes idle; the frame-store port goes on draining retired rows.
A ring frame during a core reset                    write and read are refused (0x02) once the ring side sees the
                                                    reset, at most two clk_ring cycles after it asserts; one
                                                    accepted before that is performed after the release. fetch
                                                    returns 0x02 with the data unchanged unless data from before
                                                    the reset is waiting.
A beat offered in the cycle that rst_det_n asserts  Not taken: det_ready falls with the assertion.
A beat offered just after rst_core_n asserts        Beats taken in the first three clk_det cycles after the
                                                    assertion are discarded with the FIFO; det_ready is low after.
A ring frame while an access is open                Refused (0x02); the host retries.
A drop in the cycle of a write of 1 to STATUS bit 3 The drop wins and STATUS.dropped stays set, as saturated does
                                                    when an accumulator saturates in the cycle of its clearing write.
A drop in the cycle of a write to its counter       The counter clears and misses the drop's step. STATUS.dropped is
                                                    set all the same.
=================================================== ================================================================

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in every domain that it reaches.
The minimum lengths below are long enough for every clock, pipeline and handshake that the reset clears.

=========== =============== ========================================================================================
Reset       Minimum length  Effect of this reset alone
=========== =============== ========================================================================================
rst_det_n   64 ns (16       det_ready falls at once. The FIFO stops and clears on both sides once each side has
            clk_det cycles) stopped, and the beats in it are lost. The core ends the scan in progress: runs already
                            popped finish, every live row retires and drains, and the window restarts. Traffic
                            resumes after release once the core side has seen the release.
rst_core_n  100 ns (5       The core logic, configuration and registers clear; fs_valid falls. The FIFO stops and
            clk_ring        clears on both sides once each side has stopped; det_ready falls within three clk_det
            cycles)         cycles. The ring refuses accesses while it sees the core in reset. After release the banks
                            clear in 128 cycles, during which det_ready stays low; the next scan places its window
                            from its first beat's line. The distortion tables keep their contents.
rst_ring_n  80 ns (4        The ring parser and the ring side of the access handshake clear; ring_out_valid is low.
            clk_ring        The configuration is kept. An access that the core has seen completes. Read data that
            cycles)         waits for its fetch is lost, and a fetch then returns 0x02. After release the ring
                            side waits for the core's acknowledge to fall before it opens a new access.
=========== =============== ========================================================================================

The registers of the held address, write data and read data have no reset, so a reset of either side never
tears an access in flight.

One-lane derivative
-------------------

bia_slice_one_lane is the slice with LANES = 1, for chips that carry eight slices of 16 beamlets. Its
ports, clocks, budgets, register map, ring frame and resets are those of bia_slice, and clk_core runs at
1.0 GHz. What differs is in the table.

================================== ======================================================================
Item                               bia_slice_one_lane
================================== ======================================================================
Beamlets served                    0 to 15, all on lane 0
Beats of beamlets 16 to 31         dropped, counted in DROP_BEAT, STATUS.dropped set; det_last on such a
                                   beat ends the scan
Beamlet registers 16 to 31         accesses accepted and completed, no effect, read 0
Table addresses 0x8200 to 0x83FF   unmapped, read 0
Sustained workload                 16 beamlets at 50 Mpixel/s, 0.8 pixels a core cycle; peak 1.0
================================== ======================================================================
