Releases
========

Each release is built in a clean clone of its release commit (doc/integration.rst, Building a release).
The commands below are those of that commit. Releases 3.0 to 3.3 are the one-lane derivative, and releases
1.0 to 2.1 are the two-lane slice.

Release 3.3
-----------

Release 3.3 of bia_slice_one_lane mends a defect of release 3.2 that only LANES = 1 can show: after seven
scans of dropped beats alone, the rows of the next scan were lost, because each of those scans stepped
the drain's three-bit scan count. It keeps release 3.2's ports, register map, ring frame, clocks,
outline, signal pins, M8 and M9 straps and bumps, and its LEF is byte-identical with release 3.2's. The
layout is new, built from the RTL by release 3.2's flow: run 22 (final DEF SHA-256 dbc1bd99...), judged
by the whole sign-off run SO-15 at commit 24ae8ab (runs/scan_numbers.rst,
runs/signoff_excerpt_one_lane_3.3.txt). The two-lane level is unchanged: its synthesized netlist is
byte-identical with release 2.1's, so main still builds release 2.1's layout. Release 3.3 is commit
abd0787.

What changed
~~~~~~~~~~~~

=================================== =================================================================
Change                              Effect at the ports
=================================== =================================================================
Scan end (rtl/unpacker.sv)          reported to the drain at a popped det_last only for a scan that
                                    has steered a beat, so scans of dropped beats alone no longer
                                    wrap the drain's scan numbers and the next scan's rows leave
=================================== =================================================================

New checks: the defect bench's run dropped_scans on both levels, its defect put back as a fault of the
derivative's sign-off configuration and of ``make bench-defects-faults``, and an assertion in the drain
that its scan numbers never wrap. The workload's cycles and steady window are those of release 3.2.

Figures
~~~~~~~

====================================== ================================= ================
Figure                                 Release 3.3 (SO-15, run 22)       Source
====================================== ================================= ================
Workload                               0.977 pixels a cycle, 9,798       bench, goals
                                       cycles, as release 3.2
Power on the workload, TT              49.86 mW, 51.0 pJ a pixel         power, goals
Leakage, TT and SS                     1.21 mW and 1.55 mW               power, make
                                                                         leakage-ss
Setup slack, SS, mode func             +24.0 ps                          slack
Hold slack, worst corner and mode      +8.8 ps (FF)                      slack
Clock insertion, worst sink            265.4 ps (clk_scan, shift SS)     make clocks
clk_core mean insertion, SS            247.5 ps                          make clocks
Skew among unscheduled sinks           27.6 ps (clk_scan, shift SS)      make clocks
Scheduled sinks against plan           14.8 ps (bank_read, func SS)      make clocks
Hold buffers, SLVT share               827 (0.80%), 4.0%                 check-shares
Cells, synthesized and placed          35,235 and 38,858                 size
Static IR drop at the bump file's      1.325% (9.3 mV), VSS              ir
offset
Coverage, lines and branches           99.4%, 98.1%                      coverage
Mutants caught, all and control        29 of 30, 16 of 20                mutants
Faults caught                          17 of 17                          faults
DRC and LVS                            0 violations, 7 of 7              drc, lvs
====================================== ================================= ================

Limitations
~~~~~~~~~~~

- The limitations listed for release 3.2 below hold for release 3.3 as well, with the mutant survivors
  under the same numbers.
- The scheduled bank_read sinks sit 14.8 ps from plan at SS in mode func, 0.2 ps inside the 15 ps
  tolerance.
- dropped_scans ran with one seed and was not run on a netlist.

Releases 2.1 and 3.2
--------------------

Release 2.1 of bia_slice and release 3.2 of bia_slice_one_lane mend three defects of the RTL that both
levels build, and write the hand-off constraints with clk_core's period as a number. Each keeps its
previous release's ports, register map, ring frame, clocks, outline, signal pins, M8 and M9 straps and
bumps (release 2.0 for 2.1, release 3.1 for 3.2), so it drops into the chip in that release's place. The
layouts are new, built from the RTL by the previous releases' flow: run 20 (final DEF SHA-256
713d9c35...) and run 21 (93f9d356...), judged by the whole sign-off runs SO-13 and SO-14 at commit
acfe000 (runs/defects.rst, runs/signoff_excerpt_2.1.txt, runs/signoff_excerpt_one_lane_3.2.txt).
Both levels are released from one commit, 16781cc.

What changed
~~~~~~~~~~~~

=================================== =================================================================
Change                              Effect at the ports
=================================== =================================================================
Retire bound (rtl/drain.sv)         taken from the newest line popped for the scan, so a scan whose
                                    last beats were popped while the previous scan drained no longer
                                    hangs when its run waits at the issue gate
Staging register (rtl/cfg_regs.sv)  without reset, so a half-1 table write open across rst_core_n
                                    writes the whole word after the release, not zeros in its low half
Issue gate (rtl/warp_lane.sv)       admits yhi <= B + 32, so a run with line_step 0 at the legal
                                    range's limit issues; a footprint at B + 32, which only a broken
                                    distortion rule brings, is dropped and counted in DROP_Y
Hand-off constraints                every command holds clk_core's period as a number (833 or
                                    1000 ps), not an expression on CORE_PERIOD
=================================== =================================================================

The workload's cycles and steady window are those of releases 2.0 and 3.1 on both levels. New checks:
the defect bench (tb/bia_defects_tb.sv, ``make bench-defects``, its faults in sign-off's list and
``make bench-defects-faults``), ``make release-def`` among the own checks, the constraint check's test
of variables with the environment emptied, and ``make equivalence-release`` against the level's current
release.

Figures
~~~~~~~

====================================== ================================= ================================= ================
Figure                                 Release 2.1 (SO-13, run 20)       Release 3.2 (SO-14, run 21)       Source
====================================== ================================= ================================= ================
Workload                               1.777 pixels a cycle, 10,789      0.977 pixels a cycle, 9,798       bench, goals
                                       cycles, as release 2.0            cycles, as release 3.1
Power on the workload, TT              100.25 mW                         49.87 mW, 51.0 pJ a pixel         power, goals
Leakage, TT and SS                     1.41 mW and 2.15 mW               1.21 mW and 1.53 mW               power, make
                                                                                                           leakage-ss
Setup slack, SS, mode func             +20.5 ps                          +22.9 ps                          slack
Hold slack, worst corner and mode      +7.3 ps (FF)                      +7.7 ps (FF)                      slack
Clock insertion, worst sink            288.0 ps (clk_scan, shift SS)     265.8 ps (clk_scan, shift SS)     make clocks
clk_core mean insertion, SS            257.0 ps                          241.7 ps                          make clocks
Skew among unscheduled sinks           36.8 ps (clk_scan, shift SS)      39.9 ps (clk_scan, shift SS)      make clocks
Scheduled sinks against plan           12.6 ps (bank_loop, shift SS)     9.5 ps (bank_write, shift SS)     make clocks
Hold buffers, SLVT share               1,242 (0.79%), 10.5%              952 (0.91%), 4.1%                 check-shares
Cells, synthesized and placed          51,313 and 56,930                 35,182 and 38,789                 size
Static IR drop at the bump file's      2.748% (19.2 mV), VSS             1.394% (9.8 mV), VSS              ir
offset
Coverage, lines and branches           99.4%, 98.6%                      99.4%, 98.1%                      coverage
Mutants caught, all and control        29 of 30, 18 of 20                29 of 30, 16 of 20                mutants
Faults caught                          13 of 13                          16 of 16                          faults
DRC and LVS                            0 violations, 7 of 7              0 violations, 7 of 7              drc, lvs
====================================== ================================= ================================= ================

Limitations
~~~~~~~~~~~

- Sign-off's bench check runs the design file's bench alone, whose twelve runs are the locked bench's, so
  the defect bench runs in sign-off as an extra bench (coverage and mutants) and as the command of three
  faults, and in continuous integration.
- The IR studies over all bump offsets (``make ir-study``, ``make ir-final``) were not repeated on the
  new layouts; sign-off's ir check passed at each level's bump file offset.
- Mode shift power and the scan shift power figures of release 3.1 were not measured again.
- The survivors of sign-off's draws are those of releases 2.0 and 3.1, argued and not proved: 29, 98
  and 102 on bia_slice, and 3, 92, 103, 107 and 108 on the derivative (release 3.1's 3, 92, 102, 105 and
  106 under the draw's new numbers). The new logic's survivors of the first runs are caught by the defect
  bench (runs/defects.rst).
- The top_row run, which catches the top-row flag's mutant, holds its case by a margin of four core
  cycles; a change of the drain's or the lane's timing can make it fail on correct RTL, with a hint
  that says so.
- The limitations of releases 2.0 and 3.1 that concern test patterns, sampled DRC windows, typical-only
  macro views and equivalence in mode func alone remain.

Release 3.1
-----------

Release 3.1 is release 3.0 of bia_slice_one_lane with less power. It keeps release 3.0's function, ports,
register map, outline, signal pins, M8 and M9 straps and bumps, so it drops into the chip in release
3.0's place, and every port changes in the same cycle. Its RTL differs only behind bia_slice's parameter
LOW_POWER, which the derivative's top sets, and its layout is new: run 19 (final DEF SHA-256
0b1af80c...), judged by the whole sign-off run SO-9 at commit 8fb612b with release 3.1's goals
(runs/power_recovery.rst, runs/signoff_excerpt_one_lane_3.1.txt).

What changed from release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================== ===================================================== ==========
Change                                   Rule                                                  Saving
======================================== ===================================================== ==========
Bank access skip                         no macro read for an update that the forward          9.76 mW
                                         register serves, no write for an update that the
                                         next update of the same word and half overwrites
Crossbar and unpacker gates              16 gates on the crossbar's data registers, opened     0.64 mW
                                         by the valid entering each stage for each bank, and
                                         2 on the beat queue's head and tail, by their loads
Tree roots by load (TREE_ROOT_SIZED=1)   each tree's root, behind the gates too, sized by its   0.24 mW
                                         load instead of BUFx16f
Threshold swap (VT_SWAP=1)               SLVT data cells with 20 ps of setup slack at SS to    0.06 mW
                                         LVT or RVT after the eco, no clock-network cell
======================================== ===================================================== ==========

The savings are read by part from sign-off's power check on runs 14, 17 and 19 (runs/power_recovery.rst);
the gates' figure is net of the 18 new gates. Leakage at SS fell from 1.74 mW on run 17 to 1.53 mW on
run 19, the swap and the smaller roots together. Besides the measures:

- The summary of ``make own-checks`` prints each check's own verdict and counts NOT APPLICABLE apart; a
  check that exits 0 with no verdict fails.
- New checks: ``make unit-bank`` and ``unit-bank-plain`` (the bank's enables and values against a model),
  ``make unit-xbar``, ``make unit-bank-faults`` with the three faults in sign-off's list, ``make
  write-gate-timing``, ``make check-vt-swap``, ``make power-census`` and ``make shift-power``.
- The crossing gap between the open timer and sign-off is explained: with sign-off's SS parasitics the
  open timer gives sign-off's figures exactly (runs/worst_paths_one_lane.rst).
- Mode shift is measured: 32.44 mW at TT with random data on all 16 chains (runs/shift_power.rst).

Figures
~~~~~~~

====================================== ============================================ ================
Figure                                 Release 3.1 (SO-9 on run 19's layout)        Source
====================================== ============================================ ================
Power on the workload, TT              49.76 mW, 50.9 pJ a pixel (goal at most      power, goals
                                       54.6 mW; release 3.0 60.68 mW)
Workload                               0.977 pixels a cycle, 9,798 cycles, window   bench, goals
                                       15,958.5 to 20,150.5 ns, as release 3.0
Leakage, TT and SS                     1.21 mW and 1.53 mW                          power, make
                                                                                    leakage-ss
Mode shift at TT                       32.44 mW                                     make shift-power
Setup slack, SS, mode func             +21.9 ps                                     slack
Hold slack, worst corner and mode      +8.2 ps (FF)                                 slack
Clock insertion, worst sink            260.6 ps (clk_scan, shift SS)                make clocks
clk_core mean insertion, SS            236.3 ps (plan at most 280)                  make clocks
Skew among unscheduled sinks           33.5 ps (clk_scan, shift SS)                 make clocks
Scheduled sinks against plan           9.1 ps (bank_loop, func FF)                  make clocks
Hold buffers, SLVT share               1,034 (1.00%), 4.5%                          check-shares
Cells, synthesized and placed          34,591 standard cells and 38,532             size
Static IR drop at the worst offset     1.434% (10.0 mV), VSS, 65 x 30 um; 2.12%     ir, make ir-study
                                       bound between samples
Coverage, lines and branches           99.4%, 98.1%                                 coverage
Mutants caught, all and control        29 of 30, 15 of 20                           mutants
Faults caught                          13 of 13                                     faults
DRC and LVS                            0 violations, 7 of 7                         drc, lvs
====================================== ============================================ ================

Limitations
~~~~~~~~~~~

- Release 3.0's six argued survivors remain, and mutant 99's subtle form is caught at LOW_POWER = 0 only.
- Two branch arms of the unpacker cannot be reached at LOW_POWER = 1 (branch coverage 98.1%).
- The IR drop between the 56 sampled offsets is bounded at 2.12% by the largest step seen, not run.
- The macro-port gates still drive a BUFx16f each ahead of the macro pin.
- Power and IR rest on typical-only macro views, and glitches are not counted.
- The test patterns are not generated, DRC checks sampled windows, and equivalence compares mode func
  only.

Release 3.0
-----------

Release 3.0 is bia_slice_one_lane, the slice with one warp lane (LANES = 1) for a chip of eight slices: 16
beamlets, nine SRAM macros and clk_core at 1.0 GHz. Its top holds bia_slice with LANES = 1 and no other
logic, so it keeps release 2.0's function, ports, register map and ring frame, with the configuration
sized to its beamlets (doc/spec.rst, section One-lane derivative). Its layout is that of run 14 (final DEF
SHA-256 eec63d66...), which release 3.0's flow rebuilds byte for byte, and its figures come from the
whole sign-off run SO-8 on that layout at commit f27a714, with the locked outline goal, and from the
project's checks on it (runs/one_lane_pass1.rst, runs/release.rst). Release 2.0 was unchanged, and main's
two-lane build then still gave its final DEF.

What changed from release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- One warp lane and eight banks with one distortion table: beats of beamlets 16 to 31 are dropped and
  counted in DROP_BEAT, det_last on such a beat still ends the scan, and a dropped beat moves neither the
  window's base nor its retire bound (doc/interface.rst, section One-lane derivative).
- The configuration holds 16 x LANES beamlets and decodes all five beamlet bits. Accesses to beamlets 16
  to 31 and to the table words 0x8200 to 0x83FF complete, change nothing and read 0. At LANES = 2 the
  netlist is proved equal to release 2.0's RTL (``make equivalence-release20`` at the release commit).
- clk_core runs at 1.0 ns, read by the constraints from the level's design file.
- A new outline of 149.472 x 106.656 um (15,942 um2, 1.4:1), derived at the RTL freeze at 53% starting
  utilization and now a goal of the derivative's limits. Its outline and 363 signal pins are fixed for
  later revisions (flow/outline_one_lane.tcl, flow/pins_one_lane.tcl), and the abstract is kept as
  releases/3.0/bia_slice_one_lane.lef, against which ``make handoff`` compares a rebuild.
- Every group of the skew schedule is planned at the mean, the tree stage refuses trims by their slew
  and rereads the mean after each raise, and the grid's dense M7 start and M8 ends are found from the
  placed banks.
- Bumps at the worst offset of a study of 56 offsets over the whole 80 x 80 um range (25 x 32.5 um).
- New checks: ``make check-trims`` reports NOT APPLICABLE on a layout without trims and fails when its
  three sources disagree, ``make crossing-paths`` gives the worst path of every bounded clock pair, and
  the block bench's run dropped_lines catches mutant 99 (``make bench-one-lane-mutant99``).
- The hand-off views of the derivative, with SPEF named per corner and the skew schedule's arrivals in
  both modes (doc/integration.rst, section Release 3.0).

Figures
~~~~~~~

====================================== ============================================ ================
Figure                                 Release 3.0 (SO-8 on run 14's layout)        Source
====================================== ============================================ ================
Core clock                             1.0 ns                                       slack
Sustained workload, 16 beamlets        0.977 pixels a cycle (at least 0.8)          bench, goals
Outline                                149.472 x 106.656 um, 15,942 um2 (goal at    goals
                                       most 15,942.1)
Setup slack, SS, mode func             +39.5 ps                                     slack
Hold slack, worst corner and mode      +8.8 ps (FF)                                 slack
Clock insertion, worst sink            260.8 ps (clk_scan, shift SS)                make clocks
clk_core mean insertion, SS            235.8 ps (plan at most 280)                  make clocks
Skew among unscheduled sinks           27.7 ps (clk_scan, SS)                       make clocks
Scheduled sinks against plan           10.0 ps (bank_loop, shift SS)                make clocks
Hold buffers, SLVT share               922 (0.91%), 14.3%                           check-shares
Cells, synthesized and placed          34,459 standard cells and 38,114             size
Power on the workload, TT              60.68 mW (macros 50.45 mW)                   power
Leakage, TT and SS                     1.25 mW and 1.79 mW                          power, make
                                                                                    leakage-ss
Static IR drop at the worst offset     1.765% (12.4 mV), VSS, 25 x 32.5 um          ir, make ir-study
Coverage, lines and branches           99.4%, 98.5%                                 coverage
Mutants caught, all and control        29 of 30, 15 of 20                           mutants
Wrong rules of STATUS.dropped caught   10 of 10                                     faults
DRC and LVS                            0 violations, 7 of 7                         drc, lvs
====================================== ============================================ ================

Limitations
~~~~~~~~~~~

- Five control survivors of sign-off's draw (92, 102, 105, 106, 109) and one more of the whole draw (3)
  are argued not to change an output that the specification binds, not proved (runs/one_lane_bench.rst).
  Release 2.0's open points stand for its own logic: mutant 107's counterexample in mode shift and the
  argued survivors 29 and 98 of the retimed normalizer.
- The IR study sampled 56 offsets. Between samples the drop is bounded at 2.61% by the largest step seen,
  not by a run at every offset.
- The test patterns are not generated; the scan shift through all 16 chains is simulated.
- Sign-off's DRC checks a sample of windows; the router's own check covered the whole block.
- Power, IR and the timing of paths through the macros rest on typical-only macro views. Shift-mode power
  is not measured.
- The equivalence and RTL match checks compare mode func only, and the RTL match rests 192 of its 31,864
  compare points on random cycles.
- The open timer reads the crossings 6.7 to 7.2 ps under sign-off on the same paths, and the cause was not
  checked (runs/worst_paths_one_lane.rst).

Release 2.0
-----------

Release 2.0 is the 1.2 GHz grade: clk_core runs at 833 ps, and the block keeps release 1.2's function,
ports, register map, outline, signal pins and bump pattern, so it drops into the chip in release 1.2's
place. It is a new implementation from the RTL, not an ECO: release 1.2's STATUS.dropped is part of the
RTL, two pipelines are retimed, and the layout is built anew under a denser grid (doc/spec.rst, section
1.2 GHz grade). The release commit is b20e509; its figures come from the whole sign-off run SO-6 and the
project's checks on the same layout (run 12 of runs/runs.rst, runs/signoff_2.0.rst).

What changed
~~~~~~~~~~~~

- Each word normalizer has four register stages instead of three, ahead of division steps 2, 4 and 6,
  and the rounding add moves into the tile bank ahead of its report register, so that ``clr_data`` carries
  the rounded sum and the weight (66 bits a bank). A drained row pair's beats leave fs_* one core cycle
  later; their order, content and rate are unchanged.
- Each warp lane reads its footprint queue one cycle ahead into a next-head register, which takes the
  queue's read multiplexer out of the products' path. The lane's outputs are unchanged cycle for cycle
  (``make formal-lane``).
- The constraints of both modes take clk_core's period from one variable (833 ps), and every bound of one
  core period follows it. signoff/bia_slice.toml holds a goal of at most 0.833 ns on clk_core's period.
- Setup repair at placement aims at +40 ps, and hold repair on the global routes takes a margin of
  -0.001 ps, which pads nothing, leaving the 5 ps margin to the eco stage on the extracted wires.
- The clock tree clocks the banks' read ports 40 ps early at SS through a tree edit, and every bank's
  gate of the scheduled groups is moved up the tree where it lands late, with trim buffers where it lands
  early (flow/read_group.tcl).
- The grid is the grade's (flow/pdn_grid.tcl, set grade): M7 every 2.16 um east of x = 79.2 um, wider M5
  and M6 over the banks, and M8 and M9 as released.
- A spare group serves u_cfg's global, status and access registers: 18 groups of the same kinds, 936
  spare cells and 108 tie cells.

Figures
~~~~~~~

================================== ========================== ========================== ============
Figure                             Release 2.0 (SO-6, run 12) Release 1.2 (SO-5, run 9)  Source
================================== ========================== ========================== ============
Core clock                         833 ps                     1.0 ns                     goals
Sustained workload                 1.777 pixels a cycle       1.777 pixels a cycle       bench
Setup slack, SS, mode func         +23.9 ps                   +22.8 ps                   slack
Hold slack, worst corner and mode  +7.9 ps (FF)               +6.9 ps (FF)               slack
Clock insertion, worst sink        298.9 ps (clk_scan, SS)    274.5 ps (clk_scan, SS)    make clocks
Skew among unscheduled sinks       51.9 ps (SS)               32.5 ps (SS)               make clocks
Scheduled sinks against plan       11.4 ps (bank_loop, shift) 13.3 ps (bank_loop, shift) make clocks
Hold buffers, SLVT share           1,689 (1.10%), 14.1%       1,408 (0.97%), 10.8%       check-shares
Cells, synthesized and placed      50,982 and 57,686          50,478 and 54,282          size
Power in steady traffic, TT        100.2 mW                   86.98 mW                   power
Static IR drop at the worst offset 2.75% (19.2 mV)            2.91% (20.3 mV)            ir
Coverage, lines and branches       99.4%, 98.6%               99.4%, 98.3%               coverage
Mutants caught, all and control    29 of 30, 18 of 20         30 of 30, 19 of 20         mutants
================================== ========================== ========================== ============

Limitations
~~~~~~~~~~~

- The power, IR and timing figures of paths through the macros rest on typical-only macro views, as in
  the releases before.
- The macro figures scaled to the clock (3.6 mW a bank, 1.2 mW a table) are those of the grade's own IR
  target (``make ir-final``); sign-off's ir check takes the requirements' figures.
- ``make ir-final`` ran at all 34 of its offsets, each within 3% (worst 2.906% on VSS), the last 5 on
  a clean rebuild of the release commit (runs/signoff_2.0.rst).
- The scan chains of clk_core are 55 flip-flops longer than in release 1.2, and the test patterns are not
  generated; the scan shift through every chain is simulated.
- Two control survivors of sign-off's mutant draw lie in the normalizer's new stage (its clock gate held
  open) and are argued equivalent in writing, not proved (README, What is closed and what is open).
- Sign-off's DRC checks a sample of windows; the router's own check covered the whole block.

Release 1.2
-----------

Release 1.2 adds STATUS bit 3, ``dropped``, by a metal-only ECO on release 1.1's routed database
(runs/eco1.rst). The flag is sticky and summarizes the three drop counters, so that one read of STATUS
after a scan tells whether anything was dropped: it is set in the cycle in which any of DROP_BEAT,
DROP_X and DROP_Y takes the step of a drop, whether the counter saturates or a write clears it in that
cycle, and a write of 1 to bit 3 clears it unless a drop comes in the same cycle (doc/interface.rst).
Release 1.1 reads bit 3 as 0. No port, pin, clock, constraint, outline or supply changes.

The frozen RTL, bench, model and flow stay as release 1.1 has them, and ``make final`` still builds
release 1.1's final DEF byte for byte. The change is the patch set of eco/eco1/, which ``make eco-src``
applies to a copy of the sources, and ``make eco`` applies the ECO to release 1.1's final database and
writes build/bia_slice_eco1/final/. signoff/bia_slice_eco1.toml is its sign-off configuration, with a
[frozen] table against release 1.1's final DEF and its own goals. Its figures come from the whole
sign-off run SO-5 and the project's own checks on that layout (run 9 of the runs table). The release
commit is 7559243. From a clean clone of it, ``make signoff`` rebuilt both final DEFs byte-identical and
passed both configurations (106 min), ``signoff run signoff/bia_slice_eco1.toml --release`` ended SIGNOFF
PASS with nothing pending (24 min), and ``make handoff`` had every view built and checked
(runs/release.rst).

What changed
~~~~~~~~~~~~

- 15 spare gates and one spare scan flip-flop of group spare_lane1_2 build the flag and its read; no
  cell is added, removed, resized or moved.
- The flag's flip-flop joins clknet_leaf_91 of clk_core and scan chain 4, which grows from 935 to 936
  flip-flops, the length of the longest chains; the shift length of a scan load is unchanged.
- 37 nets are routed: 16 new ones, 15 that gain pins and keep their wires, and six that are routed anew
  (four tie nets and two nets that lost a pin).
- The masks M1 to M6 and V1 to V5 change. The base layers, M7 to M9 and V6 to V8 do not.

Figures
~~~~~~~

======================================= ============================ ============================ ==================
Figure                                  Release 1.2 (SO-5, run 9)    Release 1.1 (SO-4, run 8)    Source
======================================= ============================ ============================ ==================
Cells added, removed, resized, moved    0, 0, 0, 0                   n/a                          frozen, goals
Nets rerouted                           37                           n/a                          frozen
Spares in use                           16 of 870                    none                         make eco
Setup slack, SS, mode func              +22.8 ps                     +22.8 ps                     slack
Hold slack, worst corner and mode       +6.9 ps (FF)                 +6.9 ps (FF)                 slack
Flat shift hold at the scan inputs, FF  +16.9 ps (scan_in[11])       +17.2 ps (scan_in[11])       abstract check
Clock insertion, worst sink             274.5 ps (clk_scan, SS)      274.0 ps                     make eco-clocks
Skew among unscheduled sinks            32.5 ps (SS)                 32.4 ps                      make eco-clocks
Scheduled sinks against plan            13.3 ps (bank_loop, shift)   12.9 ps                      make eco-clocks
Hold buffers, SLVT share                1,408 (0.97%), 10.8%         the same                     check-shares
Power in steady traffic, TT             86.98 mW                     86.98 mW                     power
Static IR drop at the worst offset      2.91% (VSS, 20.3 mV)         2.91%                        ir
Coverage, lines and branches            99.4%, 98.3%                 99.4%, 98.3%                 coverage
Mutants caught, all and control         30 of 30, 19 of 20           30 of 30, 19 of 20           mutants
======================================= ============================ ============================ ==================

Limitations
~~~~~~~~~~~

- The router adds the branches on M1 to M6: it routes anew any net whose wires lie above its top layer,
  and the nets that the flag taps reach M6, so M4 to M6 could not be held out of the change (four
  attempts in runs/eco1.rst).
- With LANES = 2 no beat can be dropped for its beamlet number, so the beat term of the flag is out of
  reach at the block's ports. The unit bench of cfg_regs (``make eco-unit``) checks it.
- The test patterns must be generated again for release 1.2; the scan shift through the new chain 4 is
  simulated, the patterns are not.
- Sign-off's DRC checks a sample of windows; the router's own check covered the whole block.
- The limitations of release 1.1 below stand.

Release 1.1
-----------

Release 1.1 is an area and power recovery of release 1.0. It changes no RTL, port, pin, outline,
supply, constraint or bench run. Its layout is the one that ``make final`` builds at commit d12b587 and at
every later commit of the release, whose flow inputs are the same (run 8 of the runs table); its figures
come from the whole sign-off run SO-4 at commit d12b587 and the project's own checks on that layout. The
release commit is 3c17bfc. From a clean clone of it, ``make signoff`` rebuilt a byte-identical final DEF
and passed (45 min), ``signoff run --release`` ended SIGNOFF PASS with nothing pending (17 min), and
``make handoff`` had every view built and checked (runs/release.rst).

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

Release 1.0 carried 7,124 hold buffers, 5.58% of the cell area. The census of runs/hold_census.rst found
77% of them on scan steps whose ends met hold with no buffer at all: the chains had been stitched from
global placement, before the clock tree existed, so half the steps crossed clock-gate branches or units,
and one 20 ps margin covered every path in every scene.

- Scan order from the clock tree. The clock-tree stage re-stitches each domain's chains by a walk of its
  tree (flow/scan_restitch.tcl). Ports, chain count, lengths and domains stay as they were; 12,726 of the
  13,475 scan steps now join flip-flops under one leaf buffer (5,601 before), and 267 cross gate branches
  or units (6,904 before). No lockup latch is needed at the 10 ns shift period; a step whose clocks differ
  gets a hold cell at its SI pin alone, and no hold cell lies on a functional path.
- Hold margins from a correlation. Sign-off read hold at most 4.2 ps under the flow, so repair keeps 5 ps;
  the open timer, which writes the timing views and reads the block as the tester does, read input-port
  paths in mode shift up to 10 ps under the flow, so those get 11 ps. This closes the -1.3 ps that release
  1.0 showed at scan_in[12] in the flat shift-mode reading at FF (+17.2 ps at the worst scan input now).
- The kit's hold cells (HB1xp67 to HB4xp67) for hold repair, and a hold ECO on the extracted wires in
  the eco stage, since detailed routing moved input-port paths under their margin.
- Setup repair after the tree aims at -4 ps: sign-off read setup at least 3.9 ps above the flow on every
  near-critical endpoint.
- The hold-buffer count takes every hold buffer, those of the setup repair's own hold pass too; release
  1.0's list gave 6,959 of its 7,124.
- New checks and records: ``make flat-timing`` (every mode and corner in the open timer with the clock
  gates opened, a project check), ``make hold-census``, ``make worst-paths``, ``make cell-kinds`` and
  ``make leakage-ss``; runs/hold_census.rst and runs/worst_paths.rst.

Figures
~~~~~~~

======================================= ============================ ============================ ==================
Figure                                  Release 1.1 (SO-4, run 8)    Release 1.0 (SO-3, run 6)    Source
======================================= ============================ ============================ ==================
Hold buffers                            1,408, 0.97% of cell area    7,124, 5.58%                 make cell-kinds
Placed cells                            54,282                       60,008                       placement
Cell area                               9,355.5 um2                  9,811.8 um2                  placement
SLVT share of cells                     10.8%                        8.7%                         check-shares
Setup slack, SS, mode func              +22.8 ps                     +23.4 ps                     slack
Hold slack, worst corner and mode       +6.9 ps (FF)                 +6.0 ps (shift, FF)          slack
Flat shift hold at the scan inputs, FF  +17.2 ps (scan_in[11])       -1.3 ps (scan_in[12])        make flat-timing,
                                                                                                  abstract check
Power in steady traffic, TT             87.0 mW                      87.2 mW                      power
Leakage at TT, at SS                    1.41 mW, 2.11 mW             1.40 mW, 2.12 mW             power, leakage-ss
Static IR drop at the worst offset      2.91% (VSS, 50 um by 33.1)   2.91%                        ir
Clock insertion, worst sink             274.0 ps (clk_scan, SS)      274.6 ps                     make clocks
Skew among unscheduled sinks            32.4 ps (SS)                 31.7 ps                      make clocks
Scheduled sinks against plan            12.9 ps (bank_loop, shift)   13.5 ps                      make clocks
Outline                                 173.664 x 124.032 um         the same                     placement, goals
Sustained workload                      1.777 pixels a cycle         1.777                        bench
Coverage, lines and branches            99.4%, 98.3%                 99.4%, 98.3%                 coverage
Mutants caught, all and control         30 of 30, 19 of 20           30 of 30, 19 of 20           mutants
======================================= ============================ ============================ ==================

Power and leakage barely move: the hold buffers drew 0.13 mW in release 1.0 and leak 0.01 mW at SS, and the
macro views draw 71.3 mW of the 87 mW. The SLVT share rose by 2.1 points, from the repairs of the new
layout; cell leakage at SS is 0.82 mW in both.

Limitations
~~~~~~~~~~~

- Placed cells are 54,282 against the requirements' about 50,000. The synthesized netlist already has
  48,680; spares (870), clock tree (982 buffers), port buffers (359), the repairs (1,951 logic cells) and
  1,408 hold buffers add the rest (runs/hold_census.rst). The remaining hold buffers repair real misses at
  the input ports in mode shift and at the macros' input pins, or paths within 5 ps on the routed wires.
- The limitations of release 1.0 below stand: typical-only macro views, no glitch or shift-mode power, the
  IR study's sampled offsets, DRC on a sample of windows, the surviving control mutant.
- The IR drop at the worst offset was re-run with the cells of release 1.1 at that offset and 13 around it
  (runs/ir_alignment.rst), not over the whole study.

Release 1.0
-----------

Release 1.0 of bia_slice is the layout that ``make final`` builds at commit cd80105 and at every later
commit of the release, whose flow inputs are the same. Its figures come from the whole sign-off run SO-3
at commit 5b635b1 and from the project's own checks on that layout (run 6 of the runs table). From a
clean clone of the release commit, 361d484, ``make signoff`` rebuilt a byte-identical final DEF and
passed, ``signoff run --release`` ended SIGNOFF PASS with nothing pending, and ``make handoff`` built and
checked every view (runs/release.rst).

Contents
~~~~~~~~

``make handoff`` writes these views into build/bia_slice/handoff, and the integration notes describe
each of them:

- the GDS, the LEF abstract, the routed netlist and its SPEF;
- the timing views as Liberty at SS, TT and FF for mode func and for mode shift, each written in a
  session of its own and without the port driver;
- the constraints of both modes at each corner in plain SDC, with the reference registers resolved;
- the skew schedule with the achieved arrival of every scheduled pin at each corner and the worst
  deviation of each group;
- the list of spare cells for metal-only ECOs.

``make handoff`` reads every view back, compares the hand-off constraints with the project's and the
timing views with the block's own timing at each corner, and fails on any difference outside the
stated tolerance.

Figures
~~~~~~~

======================================= ========================================= ===========================
Figure                                  Release 1.0                               Source
======================================= ========================================= ===========================
Outline                                 173.664 x 124.032 um (21,540 um2)         SO-3 placement
Cells                                   60,008 placed, 48,680 synthesized         SO-3 placement and size
Spare and tie cells                     870                                       spares stage, run 6
Setup and hold slack                    +23.4 ps at SS, +6.0 ps (shift, FF)       SO-3 slack
Sustained workload                      1.777 pixels a cycle                      SO-3 bench
Power in steady traffic, TT             87.2 mW                                   SO-3 power
Static IR drop at the worst bump offset 2.91% (VSS, 50 um by 33.1 um)             SO-3 ir
Clock insertion, worst sink             274.6 ps (clk_scan, SS)                   make clocks, run 6
Coverage, lines and branches            99.4%, 98.3%                              SO-3 coverage
Mutants caught, all and control         30 of 30, 19 of 20                        SO-3 mutants
======================================= ========================================= ===========================

Known limitations
~~~~~~~~~~~~~~~~~

- The macro views are typical only, so timing through the macros is derated twice as much as the cells,
  and power and IR drop count the views' own power with the requirements' figures added on top.
- Glitch power is left out, and shift-mode power is not measured.
- The IR drop was judged at 51 offsets of the bump grid, with 0.09 points of margin at the worst one.
- Sign-off's DRC checks 47 of the die's 234 windows.
- One control mutant in the drain's fill flags survives the bench.
