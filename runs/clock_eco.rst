Clock schedule ECO
==================

On the layout of run 3 the clock report held every scheduled pin to its planned arrival, and bank_read
and bank_write missed at SS:

``FAIL bank_read: 8 sinks, 238.4 to 251.5, plan 257.0, worst deviation 18.6, tolerance 15``

``FAIL bank_write: 8 sinks, 237.8 to 249.9, plan 257.0, worst deviation 19.2, tolerance 15``

The plan came from the trial clock tree, timed with placement estimates, whose clk_core mean was 257.4 ps
at SS. The routed and extracted tree's mean is 246.3 ps, and the earliest bank pins lie another 8 ps
below it. Two attempts to bring the trial estimate nearer the routed tree changed nothing: timing the
trial tree on global routes (the estimate is not written for the separate report session) and another
clock wire layer for the estimate (the estimator prices clock trunks by their routing layers). The plan
itself stays as written before clock tree synthesis.

The eco stage (flow/eco.tcl, commit b2f9788) works on the routed database with its extracted
parasitics. It puts one SLVT clock buffer in front of each bank clock pin more than 8 ps early, choosing
among the clock buffer sizes the one that lands nearest a point midway between the plan and the routed
mean, legalizes only the nine new cells and reroutes only the 18 touched nets.

================================ ================== ==================
Figure (SS unless stated)        Run 3              After the ECO
================================ ================== ==================
bank_read, range and deviation   238.4 to 251.5     248.0 to 256.0
                                 18.6 ps            9.0 ps
bank_write, range and deviation  237.8 to 249.9     247.7 to 256.2
                                 19.2 ps            9.3 ps
Worst deviation at TT / FF       14.4 / 13.6 ps     5.9 / 5.4 ps
Setup WNS, func SS (flow)        +14.9 ps           +14.9 ps
Hold WNS, func FF (flow)         +16.9 ps           +9.9 ps
Router violations                0                  0
Cells                            59,046             59,055
================================ ================== ==================

The later write clock costs hold on the bank inputs at FF: the worst, waddr_in of bank 1, fell from 19.2
to 9.9 ps, and 114 bank input pins now hold by less than the flow's 20 ps margin, all positive.
