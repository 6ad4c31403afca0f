Hold margin of 20 ps
====================

Run 2 missed hold by 2.5 ps at FF in mode shift on a scan input. The flow's hold margin went from 10 to
20 ps, so that repair keeps 20 ps at its own extraction and sign-off's few ps of difference no longer
matter. The whole layout was rebuilt at commit 537a265 (3 min 45 s on eight threads).

================================ ============ ============
Figure                           Run 2        Run 3
================================ ============ ============
Setup WNS, func SS (flow)        +9.0 ps      +14.9 ps
Hold WNS, worst scene (flow)     +1.7 ps      +11.6 ps
Hold slack at sign-off           -2.5 ps      +12.3 ps
Setup slack at sign-off          +14.5 ps     +22.0 ps
Hold buffers, share of area      2.54%        5.40%
SLVT share of cells              9.3%         7.9%
Core utilization after routing   64.3%        65.8%
Router violations                0            0
================================ ============ ============

The hold buffers more than doubled (3,073 to 6,732 cells), most of them on the scan paths at FF, and
stay well under the 8% budget. Setup at SS improved because the rebuilt placement differed.

The clock report on this layout (make clocks) put every sink under the 350 ps cap (271.3 ps worst, on
clk_scan at SS) and the unscheduled skew at 28.8 ps. The scheduled groups bank_read and bank_write land
18.6 and 19.2 ps before their planned arrival at SS, outside the 15 ps tolerance, because the routed
tree's mean (246.3 ps) is 11 ps below the trial tree's placement estimate (257.4 ps), from which the plan
was taken. At TT and FF every group is within 15 ps of its plan. The clock ECO of run 4
(clock_eco.rst) closed this miss.
