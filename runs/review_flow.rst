Review rows C3, C4, C5 and C7 in the flow
==========================================

The review of the grade's closure (doc/design_review.rst, rows C3 to C7) found four gaps in the flow. A
trial trim was kept by its arrival alone, with RVT buffers in the trim list and no slew check. The tree
stage read the mean of the unscheduled clk_core sinks once and stopped after three passes. The eco stage
did not fail when its hold, read after its own routing, fell under the 5 ps margin. The M8 cut removed every
via with M8 among its layers past an end, V8 arrays included.

Fix
---

The eco stage reads hold in every scene after its routing and extraction, writes a PASS or FAIL line
for each into reports/eco.txt, and fails under the margin, and make removes its database, DEF, netlist and
SPEF. The M8 cut removes V7 arrays alone, and the grid stage fails on any V8 array that reaches past an
end. ``make check-trims`` reads the final database at SS in both modes and fails on a clock trim that is
not SLVT where a pin that it drives breaks its slew limit. The limit is the pin's own max_transition in the
slow Liberty, else the library's default, or a clock-path limit of the constraints where that is lower. The
timer applies a library's default to outputs alone, so the macro views' 227 ps is read from the Liberty.

Two changes would move bia_slice's layout, so they are settings that it leaves off. TRIM_SLEW_CHECK=1
refuses a trial trim that breaks that check, and TREE_MEAN_REREAD=1 reads the mean again after every raise
and fails the stage when the last pass that TREE_RAISE_PASSES allows (3 by default) still moves a gate.
Every tree stage now reports each group's deviation from its plan after the trims, and the log warns when
the third pass still moves a gate.

Build
-----

A fresh ``make final THREADS=8`` in a clone at commit 9c12d5c built bia_slice from synthesis on.

=================================== ====================================== =======================================
Figure                              Release 2.0 (4d13bf8)                  9c12d5c
=================================== ====================================== =======================================
Final DEF SHA-256                   005d7ee5...                            005d7ee5..., the same
Hold after the eco, FF, both modes  +7.9 ps                                +7.9 ps, PASS against 5 ps
M8 cut, each net                    20 straps trimmed, 20 arrays removed   20 straps trimmed, 20 V7 arrays removed
Clock trims                         19, all SLVT                           19, all SLVT, PASS
Groups outside 15 ps after trims    not reported                           5 of 24, rclk 16.3 to 20.5 ps early
=================================== ====================================== =======================================

The tree, routing and eco DEFs are the same as the release build's, stage by stage. ``make check-trims``
on the final database passed all 19 trims. The worst pins against their limits were::

  PASS loop_trim_133242 (BUFx6f_ASAP7_75t_SL, SLVT): 40.5 ps of slew at g_bank[1].u_bank.forward_data[3]$_DFF_P_/CLK, limit 320.0 ps, 32 pins
  PASS trim_693210 (BUFx6f_ASAP7_75t_SL, SLVT): 38.3 ps of slew at g_bank[6].u_bank.u_ram.u_macro/wclk, limit 227.0 ps, 1 pins
  PASSED: 19 clock trims, 0 failures

The tree stage's log warns, as the review found, that the third pass still raised bank 0's loop gate::

  WARNING 1 gates still moved in pass 3, the last that TREE_RAISE_PASSES allows

Selftests
---------

Each selftest was seen to fail on its bad input. ``make pdn-cut-selftest`` puts VDD's M8 end at 169.0 um,
inside the last M9 strap of VDD, and the grid stage stops on 20 V8 arrays::

  M8 of VDD ends at 169.0 um: 20 straps trimmed, 40 V7 arrays removed
  VDD M8-M9 array at x = 168.160 to 170.160 um, y = 120.160 um, past the end at 169.0 um

``make check-trims-selftest`` swaps a loop trim to an RVT hold cell and an eco trim to an RVT BUFx2 under a
clock-path limit of 20 ps in the constraints::

  FAIL loop_trim_53234 (HB1xp67_ASAP7_75t_R, not SLVT): 411.3 ps of slew at g_bank[0].u_bank.forward_data[27]$_DFF_P_/CLK, limit 320.0 ps, 32 pins
  FAIL eco_trim5840 (BUFx2_ASAP7_75t_R, not SLVT): 146.8 ps of slew at g_bank[0].u_bank.u_ram.u_macro/rclk, limit 20.0 ps, 1 pins

``make clock-eco-selftest`` runs the eco stage on the routed database with a bar of 100 ps, and the stage
fails in all four scenes and leaves no eco.odb, eco.def, eco.v or eco.spef::

  FAIL hold after the eco func_ff: 7.9 ps, margin 100 ps
  FAIL hold after the eco shift_ff: 7.9 ps, margin 100 ps

The trim and grid selftests ran on this build. The eco selftest ran on the release build's routed
database, which is the same file as this build's, at four threads.

Not run
-------

TREE_MEAN_REREAD=1 ran on the release's placement at four threads through the first pass and part of the
second, and was then stopped, since each group took about 10 s of rereading the 12,600 sinks. It was not
run to its end, so neither the number of passes it takes nor its groups after the trims are known, and
TRIM_SLEW_CHECK=1 was not reached in that run. Sign-off's clocks, slack and drc checks were not run.
