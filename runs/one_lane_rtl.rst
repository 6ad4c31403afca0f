Beamlet registers of the one-lane derivative
============================================

The specification (section One-lane derivative, table Function at LANES = 1) asks that the
configuration hold the registers of 16 x LANES beamlets. Until commit d7fa87c cfg_regs held all 32 at
either setting, so the one-lane slice carried 16 beamlets of origin, grid and ramp registers that no lane
reads. cfg_regs now generates the registers and their clock gates for beamlets 0 to BEAMLETS - 1
(BEAMLETS = 16 x LANES). The entries of beamlets BEAMLETS to 31 stay in the arrays as constant 0, and the
read and write decode still take all five beamlet bits (acc_addr[7:3]). An access to beamlet 20 at
LANES = 1 therefore completes, changes nothing and reads 0, and never reaches beamlet 4. The
cfg_origin_x, cfg_origin_y, cfg_grid and cfg_ramp outputs keep their 32-beamlet width, with 0 in the
entries of unserved beamlets. At LANES = 2 the generate ranges and the register names are those of
release 2.0.

The design review's last section (Review of the one-lane derivative) changed nothing that cfg_regs must
do. Row D1 is the rule above, and row E5 words STATUS.dropped as cfg_regs already sets it. Row E6 asks
for lane 1's table to stay unmapped, which the existing decode does at LANES = 1.

Checks on the RTL
-----------------

================================================ ======================================================
Check                                            Result
================================================ ======================================================
Lint, all warnings, top bia_slice (LANES = 2)    clean
Lint, all warnings, top bia_slice_one_lane       clean
make unit (cfg_regs unit bench, LANES = 2)       UNIT PASS, 76,732 slots, 0 errors
Block bench, the 12 runs of design.json          BENCH PASS in each, 30 s on four jobs
Equivalence with release 2.0's RTL (LANES = 2)   proved in 29 s (44 s on the first run)
================================================ ======================================================

``make equivalence-release20`` (commit 8a28a7c) proves the two-lane netlist synthesized from commit
d7fa87c against the RTL of release 2.0 (commit b20e509), with all four clocks, scan_en held at 0 and the
ten macros compared at their pins. The verdict was EQUIVALENT with exit 0. The two-lane netlist is also
byte for byte the one that release 2.0's RTL gives with the same synthesis script (50,992 cells, 14,209
registers). The specification's figure of 50,982 cells for release 2.0 came from an earlier synthesis.

The target was seen to fail on two scratch copies of the release, each with one line changed and given
as ``RELEASE20_REVISION``:

============================================= ========================================= ==============
Line changed in the reference                 Verdict                                   Target
============================================= ========================================= ==============
ring_node, default byte sent inverted         NOT-EQUIVALENT (exit 1), first difference FAIL, 119 s
                                              at ring_out_data[0]
cfg_regs, bit 0 of every ramp register at 0   no answer (exit 2), budget used up at     FAIL, 1,172 s
                                              1,167 s of 1,200
============================================= ========================================= ==============

Size at 1.0 ns
--------------

bia_slice_one_lane was synthesized at clk_core = 1.0 ns (constraints/func.sdc with core_period 1000)
before and after the change. The project's synthesis script names bia_slice as its top, so it was run
by hand with the top changed, into build/. Cells count every instance including the nine macros, and
standard-cell area is the synthesized area less the macros' 2,889.5 um2.

========================= ============ ============ ============ ==============
Figure                    Estimate     Before       After        Change
========================= ============ ============ ============ ==============
Cells                     about 40,000 36,767       34,468       -2,299
Registers                              11,189       10,149       -1,040
Clock gates                            235          187          -48
Standard-cell area (um2)  about 6,100  5,972.6      5,491.3      -481.3
Area with macros (um2)                 8,862.0      8,380.7      -481.3
Estimated setup slack                  +5 ps        +2 ps
========================= ============ ============ ============ ==============

The registers fall by exactly 16 x 65 bits and the clock gates by 16 x 3. The result is about 14% under
the estimate in cells and 10% under it in area, so an outline taken from this netlist at 53% starting
utilization would be smaller than the specification's 17,100 um2. The synthesis report after the change reads::

  cells 34468
  registers 10149
  area 8380.726

Not checked
-----------

The derivative has no design file or bench yet, so no bench ran at LANES = 1 and row D1's bench case is
still planned. The LANES = 1 function of cfg_regs was tried only in a testbench of cfg_regs alone that
is not kept: writes to all 96 beamlet registers, then reads of each, gave the written values for
beamlets 0 to 15 and 0 for 16 to 31, with every access answered and the outputs of beamlets 16 to 31 at
0. The same testbench found 64 errors on the RTL before the change. The one-lane netlist was not checked
for equivalence with its RTL, and its slack is the synthesis estimate alone.
