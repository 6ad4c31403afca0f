Re-closed layout
================

Run 6 rebuilt the block from synthesis with three changes: each macro port's clock gated by its enable
(commit ca48170), the wider grid of the grid trials (commit cd80105), and the spare cells of run 5. Its
synthesis and layout ran at commit cd80105, and no later commit changes an input of ``make final``.
``make final`` took about five minutes on eight threads.

Synthesis gave 48,690 cells with the ten macros (48,871 at run 4), or 48,680 without them (sign-off's
synth_cells), with 18 more clock gates, one for each macro port. The tree stage sized the 18 gates up to
ICGx4 in SLVT. The stage reports gave:

================================== ============== ==============
Figure                             Run 4          Run 6
================================== ============== ==============
Cells placed and routed            59,055         60,008
Standard-cell area                 9,671 um2      9,812 um2
Hold buffers                       6,732 (5.40%)  6,959 (5.44%)
SLVT share of cells                7.9%           8.7%
Setup WNS, func SS (flow)          +14.9 ps       +11.2 ps
Hold WNS, worst scene (flow)       +6.6 ps        +5.2 ps
Router violations                  0              0
Spare cells and ties               none           870 (116.8 um2)
Clock ECO trim buffers             9              0
================================== ============== ==============

The hold buffers grew by 227 with the clock gates and spares. They draw 0.13 mW in all, so they were
left to repair as before (runs/ir_alignment.rst, Power split). The routed tree put every scheduled bank
pin within the schedule's tolerance without a trim buffer, so the clock ECO stage changed nothing and
the final DEF equals the routed one.

The whole sign-off run SO-3 (``signoff run signoff/bia_slice.toml --record -j 8`` at commit 5b635b1,
about 23 minutes, the last check ending 1351 s from the start) ended SIGNOFF PASS with 28 checks
passed, with the feed points of the worst bump offset. Every project check passed on the same layout (``make own-checks``: clocks, shares, floorplan, scan shift,
four-state and hand-off views).

================================== ============== ==============
Figure (sign-off)                  SO-2, run 4    SO-3, run 6
================================== ============== ==============
Setup slack                        +22.0 ps       +23.4 ps
Hold slack                         +9.3 ps        +6.0 ps (shift, FF)
Power, steady traffic              91.4 mW        87.2 mW
Power, whole workload run          83.7 mW        not run
IR drop, worst offset run          3.76% (20, 20) 2.91% (50, 33.1)
IR drop, aligned bumps             2.18%          1.15% (0, 0)
Coverage, lines and branches       99.4%, 98.1%   99.4%, 98.3%
Mutants, all and control           30/30, 19/20   30/30, 19/20
Clock slew, worst                  37.0 ps        27.4 ps
================================== ============== ==============

The SO-2 column's steady-traffic power and worst-offset drop come from the ir runs of
runs/ir_alignment.rst on the run 4 layout, since SO-2 itself took the whole run's activity and the
aligned bumps. The run 6 column's drop at aligned bumps comes from the offset study of the same record,
since SO-3 took the worst offset. The survivor of the mutant check is the same as in SO-2 (doc/verification.rst).
