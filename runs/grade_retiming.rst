Retiming of the 1.2 GHz grade
=============================

The retiming of doc/spec.rst (section 1.2 GHz grade) was built step by step, and after each step the
exit rule was measured with::

  make placed-timing placed-trial THREADS=8

on the sources of that step, from synthesis on, on release 1.2's outline and pins. Rows 1 and 2 ran on
sources that were not committed, with the saturate compare in the bank; the others on the commits named. Placed
timing is at SS with ideal clocks and the schedule's offsets as clock latencies; the trial tree is timed
on its propagated clocks at SS, before any repair. Every figure below is in ps. The first row is the
state that part 1 of the grade left (commit 5f0afec), rebuilt with the same figures as run 11.

Steps
-----

=== ========================================================= ======= ====== ====== ===========================
Row Change                                                    Placed  Trial  Loop   Trial tree's worst path
=== ========================================================= ======= ====== ====== ===========================
0   none (5f0afec)                                            +10.0   -14.7  +81.6  division step 5 to the row
                                                                                    buffer
1   normalizers at four stages, rounding add and saturate     +13.3   -11.7  +62.6  read data through the add
    compare in the bank                                                             and compare to ``clr_data``
2   row 1 with the read group's tree edit                     +13.3   -10.5  +93.1  lane 1, pipe entry to
                                                                                    ``head_contribution``
3   saturate compare back in the normalizer, setup repair at  +51.4   +31.0  +120.5 lane 1, pipe entry to
    placement to +40 ps                                                             ``head_contribution``
4   row 3, gates raised and trimmed (c140cd3, 5c36fe0)        +51.4   +33.5  +132.5 lane 0, queue read to
                                                                                    ``head_contribution``
5   lanes' next-head register, every group's gate raised      +52.8   +35.8  +115.6 lane 1, multiply operand
    (7bf0272, 41499a1)                                                              to ``product_low``
=== ========================================================= ======= ====== ====== ===========================

The loop column is the merge loop's forward-register end on the trial tree. From row 2 on the trial tree
carries the read group's edit, so its figure holds the early rclk; before it the tree clocks the banks at
the mean. Rows 1 and 2 share one placement, and rows 3 and 4 another. Row 5 meets the exit rule: placed WNS
+52.8 ps against at least 0 ps (aim +10), trial tree +35.8 ps against +15 ps and the loop +115.6 ps against
+41 ps.

Worst slack by unit on the trial tree:

===================== ======= ======= ======= ======= =======
Unit                  Row 0   Row 1   Row 2   Row 3   Row 5
===================== ======= ======= ======= ======= =======
drain, row buffer     -14.7   +22.8   +21.8   +37.6   +38.2
drain, normalizers    -3.7    +11.7   +11.5   +51.7   +44.7
banks                 +81.6   -11.7   -5.4    +54.3   +88.1
lanes                 -4.6    -10.5   -10.5   +31.0   +35.8
configuration         +111.0  +78.9   +78.9   +63.8   +67.7
===================== ======= ======= ======= ======= =======

Causes and fixes
----------------

Row 1 fixed the drain: with two division steps between registers the row buffer keeps +22.8 ps and the
normalizers +11.7 ps. The bank's report path then carried the forward select, the 20-bit rounding add
and the 13-bit saturate compare (``hit_high`` to ``clr_data[65]``, -5.4 ps once the read group was
early), so row 3 left the compare in the normalizer's first stage, where it runs beside steps 0 and 1.

Rows 1 and 2 also showed lane paths that no change had touched under the bar: the issue gate from
``active_gate_limit`` into the pipe's clock gate (-4.8 ps), ``line_product`` (-3.8 ps) and
``stage4_product_x`` (+0.8 ps). The placement's setup repair aimed at 0 ps with ideal clocks, and the trial
trees took up to 35 ps from an endpoint. Aiming at +40 ps at placement (flow/settings.tcl) lifted every unit
by 20 to 40 ps. Row 3's placement has 9,354.9 um2 of cells against row 0's 9,299.9 um2, which holds the
fourth normalizer stage as well, so the margin's own cost was not measured apart.

The read group's edit moves each read gate's clock ahead of its leaf buffer and drops the buffer that the
tree put behind the gate. On the trial tree of row 2 that gave 11 to 32 ps, not the planned 51 ps, so
row 4 lets a gate climb further while it lands late and trims a pin that lands early; row 5 does the same
for the write and loop groups (doc/spec.rst, section 1.2 GHz grade).

Row 5's next-head register takes the queue's read multiplexer out of the path into
``head_contribution``, which keeps +44.9 ps on the trial tree; the lanes' worst path is now the multiply
of the pixel pipeline. ``make formal-lane`` proves the lane's outputs equal to release 1.2's in every
cycle, with scan_en held low, both lanes started from zeros and rst free (doc/verification.rst); scan mode
and other start states are not covered by it.

Reserves
--------

The reserves of the plan were not built, because each path keeps the exit rule's bar on row 5's trial
tree:

================================= ====== ==========
Path                              Placed Trial tree
================================= ====== ==========
run setup into point_index_high   +120.1 +86.2
retire bound, bound_line          +100.1 +75.0
retire bound, bound_product       +87.6  +64.8
================================= ====== ==========

Not run
-------

Each step's bench was run at both periods (``make bench-periods``: 32 of 32 runs passed at every step) and
``make model-compare`` passed at rows 3 and 5 (4 of 4 comparisons). No step was routed; the routed runs of the grade follow in
runs/grade_route.rst.
