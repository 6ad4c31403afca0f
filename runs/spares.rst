Spare cells
===========

The spares stage (flow/spares.tcl, commit 3b91eaf) adds 16 groups of spare cells after placement, over
the registers of the two lanes, the crossbar, the drain and the ring node, by the rules of the
specification's section Spare cells (the same rules give 15 groups on the layout of run 6). Only the
spares were legalized, so the placement of run 4 is unchanged beneath them. The stage report gave:

``spare cells 928, 124.6 um2, 1.39% of the design's 8965.8 um2 of standard cells``

``farthest spare from its anchor 4.5 um``

The clock tree, routing and the clock ECO then ran again on that database (``make final``, about five
minutes on eight threads). The first attempt stopped in the tree stage, because the mean of the clk_core
sinks read the clocks of every register clock pin and a spare flop's tied pin has none. Such pins are now
passed over in the tree stage, the ECO and the clock report (commit 8f76252). The routed database keeps
all 928 spares with their masters, every input tied and every output unconnected, and dont_touch on all
but the 128 flops. Later legalization moved 331 of them by at most 4.3 um. The route stage ended with two
end-of-line violations on M5 between two design nets, which the ECO's detailed route cleared.

Sign-off ran placement, structure, size, equiv, rtl, constrained, electrical, slack, clocks, routing,
grid and ir on this layout (SIGNOFF PARTIAL, 12 passed, none failed), and nothing in them named a spare.
Their register counts (13,497 registers, 13,507 clock pins) are those of run 4, so the 128 spare flops
were left out as logic that reaches no output. The IR figure of run 4 comes from sign-off's ir check,
rerun on the run 4 layout with the same configuration.

================================== ======================= =======================
Figure                             Run 4                   Run 5, with spares
================================== ======================= =======================
Cells placed                       59,055                  60,098
Standard-cell area                 9,670.6 um2             9,810.1 um2
Core utilization after placement   62.8%                   63.4%
Core utilization after routing     65.8%                   66.5%
Hold buffers, share of area        5.40%                   5.37%
Setup WNS, func SS (flow)          +14.9 ps                +13.8 ps
Hold WNS, worst scene (flow)       +6.6 ps (shift FF)      +8.3 ps (shift FF)
Setup slack at sign-off            +22.0 ps                +18.5 ps
Hold slack at sign-off             +9.3 ps (func FF)       +10.3 ps (shift FF)
IR drop, VDD                       2.179% (15.3 mV)        2.179% (15.3 mV)
IR drop, VSS                       1.485% (10.4 mV)        1.485% (10.4 mV)
Power, workload at TT              83.69 mW                83.71 mW
clk_core skew, unscheduled, SS     28.8 ps                 29.4 ps
Worst scheduled deviation, SS      10.3 ps (bank_loop)     7.8 ps (bank_loop)
Wire length                        321,059 um              322,994 um
Router violations                  0                       0
================================== ======================= =======================

The spares themselves draw 1.1 uW of leakage at TT. The slacks moved by a few ps either way because the
tree and repair ran on a placement with 928 more cells; both stay positive. make check-place,
check-floorplan (63.4% of the core, 128 spare flops left out of the chain coverage), clocks,
check-shares, the scan shift of the routed netlist and the hand-off views passed.

The rest of a whole sign-off was not run on this layout (the function checks, gate simulation,
crossings, macros, power as a check, DRC, LVS, corners, parasitics, sdc, exceptions and the record), so
runs/signoff.csv still holds the figures of run 4. Its slacks differ from this layout's by more than the
record check's 2% (setup 22.0 against 18.5 ps), so the next whole run must be a recording one.
