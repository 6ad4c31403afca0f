Power of mode shift
===================

The one-lane derivative bia_slice_one_lane was measured in mode shift at TT on release 3.0's layout (run 14,
final DEF SHA-256 eec63d66...). The tester's shift was simulated on the final netlist: clk_scan at 100 MHz,
scan_en and scan_mode at 1 as constraints/shift.sdc sets them, the resets released, the functional clocks
still and random data on all 16 chains. The window opens at 7,000 ns, once the longest chain (678 flops)
is full, and lasts 2,712 cycles, which loads and unloads it twice. The bench (tb/scan_shift_power_tb.sv)
checks every scan_out bit in the window against scan_in delayed by its chain's length and parity, so the
activity is that of chains that shift as the layout stitched them.

The figures come from sign-off's own power and ir checks, through ``make shift-power`` at commit 737e378
on a copy of release 3.0's build folder (8 min 31 s, 4 threads). The target derives a
configuration and a design file from signoff/bia_slice_one_lane.toml and design_one_lane.json in
build/bia_slice_one_lane/shift_power, and ``BUILD_DIR`` points it at another layout, such as release
3.1's.

How sign-off takes mode shift
-----------------------------

The power check runs the workload on the final netlist, so the question was whether it accepts a run that
shifts. Four configurations were tried with ``signoff run ... --only power``, the first three by hand
ahead of commit 2bdd231.

============================================== ===============================================================
Configuration                                  Sign-off's answer
============================================== ===============================================================
includes signoff/bia_slice_one_lane.toml and   SIGNOFF ERROR: power.mode is already set, to another value, by
sets power.mode = "shift"                      an included file
a copy with mode shift, the shift bench as an  ERROR power: power.workload is plusargs, or one of the bench's
[[extra_bench]] and workload "test=shift"      runs: test=workload, test=drop_beat, ... test=random,seed=1
a copy with mode shift and the locked bench's  PASS, 60.678 mW, with the note "no period was compared at
workload test=workload                         clk_scan: these clocks stand still in the workload or start
                                               inside the block"
a copy with mode shift whose design file names PASS, 32.613 mW; annotated 100% of 162,895 pins; "the workload
the shift bench as its bench                   ... runs clk_scan at 10 ns, and the mode shift signs it off at
                                               10 ns"
============================================== ===============================================================

The workload must be a run of the design file's bench, and the locked bench has no run that raises
scan_en, so only the last form measures the shift. The third is a trap: mode shift with the functional
workload passes and gives the functional figure under the shift's loads. ``make shift-power`` therefore
fails unless the power check passed, its total names mode shift and its item period/clk_scan passed.
scan_en and scan_mode are ports of the RTL, so the hold of [[inserted]] (both at 0) does not apply to them,
and the run's activity holds both at 1.

Figures
-------

====================================== ============ ============ ==========================================
Part                                   Shift        Func (SO-8)  Contents
====================================== ============ ============ ==========================================
Macro views                            3.48 mW      25.45 mW     the eight banks (3.20 mW) and the table
                                                                 (0.28 mW) by their Liberty
Macros, the requirements' figures      25.00 mW     25.00 mW     3 mW a bank and 1 mW for the table, added
                                                                 by sign-off to each view
Clock network                          0.84 mW      2.76 mW      clock buffers, multiplexers, clock gates
Registers                              2.18 mW      4.98 mW      flip-flops
Logic                                  1.12 mW      2.49 mW      combinational cells, hold buffers included
Total                                  32.61 mW     60.68 mW
Without the requirements' figures      7.61 mW      35.68 mW
Internal, switching, leakage           4.89, 1.49,  30.76, 3.66,
                                       1.23 mW      1.25 mW
Clock share without them               11.0%        7.7%
====================================== ============ ============ ==========================================

Mode shift draws 53.7% of the functional figure, and 21% of it without the requirements' macro figures.
A shift cycle takes about 76 pJ against 36 pJ for a functional core cycle, because every flip-flop
switches on half of the cycles and every clock gate but those of the macros is open, but it comes ten
times less often.

The macros clock in shift. Their 17 port clock gates have the test enable tied low (activity 0), and
their enables come from scan flip-flops, which toggle with the random data (duty 0.48 to 0.50). The macro
clock pins switch on about half of the cycles (1.00e8 transitions a second against clk_scan's 2e8), so
sign-off's addition of the requirements' 25.00 mW stands as the rule for the macros asks. Those figures
are for functional traffic at 1.0 GHz, so the total is the conservative one, and the part that the
simulation gives is 7.61 mW.

Lines from the run (build/bia_slice_one_lane/logs/shift_power.log and figures.txt):

``PASS  power        3 of 3 items passed, 353 s``

``PASS  ir           2 of 2 items passed, 505 s``

``scan_out checked on 2712 falling edges, 0 wrong`` (the sign-off run's simulation)

``PASS shift power: 32.61 mW in mode shift``

IR drop in shift
----------------

Sign-off's ir check takes its power from the power check of the same configuration, so ``make
shift-power`` runs both and the drop is that of the shift's activity at the bump offset of
signoff/bia_slice_one_lane.bumps.toml (25 x 32.5 um, the worst of the 56-offset study).

====== ======================== ======================== ==========================================
Rail   Shift                    Func (SO-8)              Place
====== ======================== ======================== ==========================================
VDD    0.477% (3.34 mV)         0.870% (6.09 mV)         bank 7's macro in shift, _52782_ in func
VSS    0.969% (6.78 mV)         1.765% (12.4 mV)         bank 7's macro in both
====== ======================== ======================== ==========================================

Release 3.1
-----------

``make shift-power DESIGN=bia_slice_one_lane THREADS=4`` on release 3.1's layout (run 19, final DEF
SHA-256 0b1af80c..., commit 8fb612b's files) gives 32.44 mW in mode shift at TT: 25.00 mW of the
requirements' macro figures, 3.49 mW of macro views and 7.44 mW of simulated cells and wires
(4.76 mW internal, 1.47 mW switching, 1.20 mW leakage, clock 0.73 mW). The shift now draws 65% of
release 3.1's functional 49.76 mW, since the bank access skip and the new gates cut the functional figure
and not the shift, in which every gate is open and the macro gates follow the scan data. The static drop
at the sign-off offset is 0.966% (6.76 mV) on VSS and 0.476% on VDD, at bank 7's macro. The bench's
check of every scan_out bit in the window passed inside sign-off's simulation, as on release 3.0.

Checks of the target
--------------------

``make shift-power-selftest`` (6 s) runs the bench in the simulator on the final netlist for 200 cycles
of the window with the layout's chains, where it passes, and with chain 14 given two flops more and
chain 15 the other parity, where it fails on every falling edge. It then feeds the figures a copy of the
run's report without the period item of clk_scan and one whose total names mode func, and both fail.

Left out
--------

- Capture cycles and the tester's sequence around them: the window is shift alone.
- Glitches, since the simulation has no cell delays, and every corner but TT.
- Patterns: the data is random, one seed, so each bit toggles on half of the cycles. Generated patterns
  with a constant fill would draw less.
- The macro views are typical only, and the requirements' figures are added in full.
- The IR drop at other bump offsets.
- bia_slice, the two-lane slice: the bench holds bia_slice_one_lane, and the target refuses another top.
- The project's own power script was not written, since sign-off's check takes the run. A try showed that
  the simulator's activity file lists only the top's nets, and the open timer's read_saif annotated 363
  of 162,895 pins with it (the ports), so such a script would have to spread each net's activity over its
  pins.
