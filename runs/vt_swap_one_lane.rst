Threshold swap of the one-lane derivative
=========================================

Run 15 takes release 3.0's routed database (run 14, final DEF SHA-256 eec63d66...) through the threshold
swap of doc/spec.rst, section Threshold swap, on four threads. The stage sums hold the thread count and
release 3.0 was built on eight, so the eco stage's database was held as it stands with make's ``-o``,
and the flow before the swap was not run again. The commands were::

  make final DESIGN=bia_slice_one_lane THREADS=4 -o build/bia_slice_one_lane/eco.odb
  make check-vt-swap check-vt-swap-selftest clocks check-trims check-shares flat-timing \
    DESIGN=bia_slice_one_lane THREADS=4 -o build/bia_slice_one_lane/eco.odb
  make leakage-ss DESIGN=bia_slice_one_lane THREADS=4 -o build/bia_slice_one_lane/eco.odb
  signoff run signoff/bia_slice_one_lane.toml -D build=build/bia_slice_one_lane --only power \
    --out build/bia_slice_one_lane/power_tt -j 4
  signoff run signoff/bia_slice_one_lane.toml -D build=build/bia_slice_one_lane \
    --only slack,electrical,clocks --out build/bia_slice_one_lane/signoff_vt_swap -j 4

The figures before the swap are those of release 3.0: SO-8 for power at TT, the leakage-ss run on the
release's final DEF for SS, and the open timer on the eco stage's netlist and SPEF (scripts/flat_timing.tcl
with FLAT_NETLIST and FLAT_SPEF). The new final DEF has SHA-256 eec1c36a..., and the GDS was written
from it.

Swap
----

Of the 5,433 SLVT cells, 1,207 have a pin in a clock network: the 660 clock buffers, the 187 clock
gates, the three AO22 of the clock multiplexers and 357 registers. Of the other 4,226, every one had
20 ps of setup or more. 3,170 kept LVT and 1,409 of those kept RVT. Timed again, seven setup paths had
fallen just under 20 ps after the last swaps, and the 72 swapped cells on them went back to SLVT. No
hold path fell under its floor, and no slew, capacitance or fanout limit was broken. 3,098 cells stay
swapped, 1,689 to LVT and 1,409 to RVT (build/bia_slice_one_lane/reports/vt_swap_cells.csv)::

  cells swapped: 3098; leakage at SS in the timer 1.710 mW before, 1.590 mW after
  PASS setup after the swap func_ss: 20.0 ps, 29.5 before, floor 20.0 ps
  PASS hold after the swap func_ff: 8.6 ps, 8.8 before, floor 5.0 ps
  PASS slew, capacitance and fanout violations: 0 0 0, before 0 0 0

Hold at FF fell by 0.2 ps. A swapped cell's input is lighter (INVx2 at SS: 1.19 fF in SLVT, 1.15 fF in
LVT, 1.11 fF in RVT), so its driver gets faster, on early paths as well. The extraction after the swap
gives every one of the 40,142 nets the same capacitance as the eco stage's SPEF.

=================================== ================== ================== =================================
Figure                              Release 3.0        After the swap     Source
=================================== ================== ================== =================================
SLVT cells                          5,433, 14.3%       2,335, 6.1%        make check-shares
Leakage at SS                       1.792 mW           1.658 mW           make leakage-ss
Standard cells' leakage at SS       0.632 mW           0.498 mW           power_ss/power/instances.tsv
Leakage at TT                       1.252 mW           1.229 mW           sign-off's power check
Power at TT on the workload         60.68 mW           60.60 mW           sign-off's power check
Setup, func SS, open timer          +29.73 ps          +19.99 ps          scripts/flat_timing.tcl
Setup, shift SS, open timer         +860.75 ps         +860.75 ps         scripts/flat_timing.tcl
Hold, FF, both modes, open timer    +8.82 ps           +8.65 ps           scripts/flat_timing.tcl
Setup and hold, sign-off's timer    +39.5, +8.8 ps     +21.2, +8.6 ps     slack, func SS and FF
Electrical                          pass               0 pins over        electrical, 13 of 13
=================================== ================== ================== =================================

The macros' 1.160 mW at SS is the rest of the leakage and does not change. Of the 0.370 mW still in
SLVT at SS, 0.313 mW is in the clock cells and the registers that the swap leaves alone.

Clocks and trims
----------------

``make clocks`` passes every view, with the figures of run 14: clk_scan at most 260.8 ps (shift SS),
clk_core's mean 235.8 ps at SS, unscheduled skew at most 27.7 ps and every group within 10.0 ps of its
plan. The clock report's arrival at every sink in all six views is the same, byte for byte, as the
report on the eco stage's database. Sign-off's clocks check passes with SO-8's figures (latency 227.9 ps,
skew 24.2 ps, port skew 11.2 ps, clock slew 34.8 ps). ``make check-trims`` prints NOT APPLICABLE, as on
release 3.0, since the layout has no trim.

``make check-vt-swap`` passes the 3,098 swaps against the change of masters from the eco stage's DEF to
the final DEF and against both modes' clock networks. ``make check-vt-swap-selftest`` fails it on the
leaf buffer clkbuf_leaf_0__10726_ (clk_ring in func, clk_scan in shift), on clkbuf_leaf_0_clk_scan, on a
bank's clr_data register swapped to LVT, and on a swap left out of the list. The first trial of the stage
matched the timer's clock network against the database's names, which keep the escapes of bracketed
names, so it swapped registers such as u_slice.g_bank[0].u_bank.clr_data[25]; the check failed on that
list, and the stage now reads the clock network by the database's own names.

Not run
-------

- The flow before the swap at four threads, so the swap has not been run on a layout built in one go.
- Sign-off's drc, lvs, equivalence, gate simulation and ir checks on the swapped layout. The swap moves
  no wire and keeps every cell's function, but its cells now abut other flavours in new places.
- The branch that returns swapped cells driving a pin over a limit, since no limit was broken.
