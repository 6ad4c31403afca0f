Release 1.0
===========

Release 1.0 of bia_slice is the layout that ``make final`` builds at commit cd80105 and at every later
commit of the release, whose flow inputs are the same. Its figures come from the whole sign-off run SO-3
at commit 5b635b1 and from the project's own checks on that layout (run 6 of the runs table). From a
clean clone of the release commit, 361d484, ``make signoff`` rebuilt a byte-identical final DEF and
passed, ``signoff run --release`` ended SIGNOFF PASS with nothing pending, and ``make handoff`` built and
checked every view (runs/release.rst).

Contents
--------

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
-------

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
-----------------

- The macro views are typical only, so timing through the macros is derated twice as much as the cells,
  and power and IR drop count the views' own power with the requirements' figures added on top.
- Glitch power is left out, and shift-mode power is not measured.
- The IR drop was judged at 51 offsets of the bump grid, with 0.09 points of margin at the worst one.
- Sign-off's DRC checks 47 of the die's 234 windows.
- One control mutant in the drain's fill flags survives the bench.
