Routed runs of the 1.2 GHz grade
================================

The retimed RTL of runs/grade_retiming.rst went through the whole flow under the grade's grid (GRID_SET
grade, the default since commit 5c36fe0) with::

  make final THREADS=8
  make clocks THREADS=8

Each run took about 12 minutes on eight threads from synthesis to GDS: tree stage 2 minutes, routing 2.6
minutes, the eco stage 2 minutes. Four runs decided something. Slacks are in ps from the eco stage's own
report on its extraction, setup at func SS and hold at the worst of every scene (FF in every run).

=== ======================================================== ===== ==== ============ ====== ============================================
Run Change                                                   Setup Hold Hold buffers Cells  Clock report
=== ======================================================== ===== ==== ============ ====== ============================================
A   read gates raised, a spare group for u_cfg (e21b80b)     +14.9 +8.1 2,012        57,173 write and loop groups up to 19 ps late at SS
B   every group's gate raised (41499a1)                      +15.0 +7.7 1,666        56,749 not run
C   run B with the lanes' next-head register (7bf0272)       +12.7 +7.6 2,110        58,090 loop group 16 ps early at SS
D   hold to -0.001 ps on global routes, loop trims (94e8354) +15.6 +7.9 1,689        57,686 every group within 11.4 ps of its plan
=== ======================================================== ===== ==== ============ ====== ============================================

Every run ended with no violation left by the router.

Clock tree and schedule
-----------------------

The tree builder balances the banks' gated pins with the rest of the tree, and it cannot make a pin early.
The read gates of run A took their clock ahead of their leaf buffers and drove rclk without the tree's
buffer behind them, which left rclk within 6 ps of its plan after the eco stage. The write and loop groups
were left at the tree's balance, and those of banks 0, 2 and 3 landed 12 to 19 ps after the plan at SS
(bank_write 262.5 to 281.6 ps, plan 263 ps). Run B lets each bank's gate of every group climb the tree one
level while its pins land more than 5 ps late and the climb brings them nearer; in run C that left a
loop group 16.2 ps early, since a level is worth 25 to 30 ps and no macro trim reaches the forward
registers. Run D puts one trim buffer ahead of such a bank's 32 registers.

Run D, ``make clocks`` at SS (func):

================= ====== ================ ========== ===============
Group             Sinks  Arrival, ps      Plan, ps   Worst deviation
================= ====== ================ ========== ===============
bank_read         8      219.3 to 223.6   223        3.7
bank_write        8      255.3 to 272.9   263        9.9
bank_loop         256    253.7 to 273.0   263        10.0
clk_core, others  12,622 mean 262.4       263        skew 51.9
================= ====== ================ ========== ===============

The worst insertion is 298.9 ps (clk_scan, shift SS) against the 350 ps cap, and the worst skew among
unscheduled sinks 51.9 ps (clk_core and clk_scan at SS) against 80 ps; every group stays within 11.4 ps of
its plan at SS, TT and FF in both modes (bank_loop, shift SS). The trims of run D: the eco stage trimmed the rclk pins of banks 0 to 3 and 5 to 7 with BUFx8 to BUFx16f
(its own estimates 0.8 to 3.4 ps from the plan) and left bank 4's, and the tree stage put loop trims ahead
of the forward registers of banks 0 and 1.

Hold buffers
------------

With a margin, the hold repair on the global routes also pads every endpoint that meets hold narrowly, up
to 0.6% of the cell area. In runs A, B and C the padding pass inserted 1,244, 939 and 1,106 buffers (1,313
endpoints were named narrow in run B's route log), which took runs A and C over the grade's 2,000. Run D repairs hold with a margin of -0.001 ps on the global routes, which
the repair takes as no margin and no padding,
and leaves the 5 ps margin to the eco stage on the extracted wires:

====================== ====== ====== ====== ======
Stage                  Run A  Run B  Run C  Run D
====================== ====== ====== ====== ======
tree stage             703    653    724    709
global routes          1,251  941    1,288  312
eco stage              58     72     98     668
total                  2,012  1,666  2,110  1,689
====================== ====== ====== ====== ======

Grid and routing
----------------

Run D's global route ended with 5 tracks over the adjusted capacity on 2 gcell edges, each with free
tracks left, and the router left no violation. Every bank's M4 pins were reached under the wider M5
straps. M7 carries 14.8% of its tracks, and the tree's 1,356 nets have 4,165 um on M7, none of it on a
track that the grade's straps take (``python3 scripts/ir_tracks.py --clock``), so the clock report of
run D is the one with the tree's M7 wires moved.

Not run
-------

Run B's clock report was not run, because the next RTL change had already started the next run.
