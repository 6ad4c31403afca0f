IR drop at every bump offset
============================

Four slices abut at a pitch of 173.664 um, which is not a multiple of the 40 um bump pitch, so at most
two of them can be aligned to the bump grid as the first integration notes required. Sign-off's 2.18% of
run 4 rested on that alignment. This record follows the drop to its cause, the changes made for it, and
the study of bump offsets that sets the feed points of the sign-off configuration.

Each figure below is sign-off's ir check (``signoff run ... --only ir``, its own --out for each run), with
feed points from ``scripts/bump_sources.py --offset DX DY``. An offset moves the whole bump grid by DX
and DY from the grid centred on the die. The drop is that of the worse rail unless both are given.

First full pass
---------------

Layout of run 4 (commit b2f9788), activity over the whole workload run, study at commit 1c8b0c2.

========== ========= ========= ==========
Offset um  VDD       VSS       Power
========== ========= ========= ==========
0, 0       2.18%     1.49%     83.7 mW
0, 20      1.97%     1.93%     83.7 mW
20, 0      2.71%     1.73%     83.7 mW
20, 20     3.66%     1.67%     83.7 mW
========== ========= ========= ==========

At 20 um by 20 um the east banks stand 20 to 45 um from the nearest VDD bump. The worst nodes were the
supply nodes of banks 7 and 3 at the east edge (25.7 and 23.7 mV), 9 mV below the cells around them,
and the cells of the east banks and the crossbar (16 to 18 mV). ``scripts/ir_map.py`` splits a result by
unit. The drop therefore builds in two places: along the M8 and M9 mesh from the bump to the bank rows,
and from the mesh down into each bank.

Power split
-----------

``power/instances.tsv`` of sign-off run SO-2 gives 49.7 mW for the ten macro views, of which 48.4 mW is
the clock pins' internal energy (1.345 pJ an edge on each of 18 clock pins at 1 GHz, charged whether or
not the port is enabled), 1.3 mW leakage and the rest their data pins. Sign-off adds the requirements'
3 mW a bank and 1 mW a table to each view (26.0 mW), so the macros came to 75.7 mW of 83.7 mW. The
standard cells drew 8.0 mW: 3.1 mW clock network, 3.9 mW registers, 1.0 mW combinational logic, and the
6,732 hold buffers 0.13 mW of it. Hold buffers, Vt and cell leakage (0.1 mW) therefore cannot move the drop
by a measurable amount, and were left as they are.

The activity covered the whole workload run, three quarters of which is ring programming at 50 MHz. The
workload run now prints the start and end of its steady traffic, and power and IR take that window
alone. There the banks' ports are busy in 97% of the cycles (25% over the whole run), the tables in 30%,
and the first-pass layout drew 91.4 mW, with 3.76% on VDD at 20 um by 20 um (run of commit b21a7c4's
configuration). By the views' energy an edge, the macro port clock gates (commit ca48170) save about
5 mW of that in steady traffic, mostly in the tables.

Grid trials
-----------

``flow/grid_trial.tcl`` rebuilds the supply straps of the routed block from ``flow/pdn_grid.tcl`` with
sizes from the environment and writes a DEF for the ir check alone; with the flow's sizes it reproduces
the routed DEF's supply wires and pins exactly. All trials are on the first-pass layout in steady traffic
(91.4 mW) at 20 um by 20 um.

===== ======================================================================= ======= =======
Trial Grid                                                                    VDD     VSS
===== ======================================================================= ======= =======
v0    first pass: M7 0.544 um every 8.64 um, M8 and M9 1.6 um every 5.76 um    3.76%   1.73%
v1    v0, macro grid M5 0.216 um every 1.08 um and M6 0.288 um every 2.688 um  3.15%   1.66%
v2    v0, M8 and M9 2.0 um every 6.0 um                                        3.23%   1.57%
v3    v1 and v2, M7 every 4.32 um                                              2.08%   1.29%
v4    v2, M7 every 4.32 um                                                     2.34%   1.34%
v5    v4, macro M6 0.288 um every 2.688 um                                     2.16%   1.31%
===== ======================================================================= ======= =======

v5 was taken (commit cd80105). It keeps the macro grid's M5 straps as they were, which leaves the
macros' pin access and the over-macro M5 tracks unchanged, for 0.08 points more than v3.

Offset study on the re-closed layout
------------------------------------

Layout of run 6 (commit cd80105), steady traffic, ``make ir-study`` with the offsets of ``flow/ir.mk``
at commit 5b635b1: 51 runs of the ir check, six at a time on two threads each, about 11 minutes a run.
The 10 um grid covers the 80 um by 40 um of distinct offsets (a shift of 40 um swaps the nets, and both
rails are judged in every run). The table gives the worse rail, DY down and DX across, in %.

====== ===== ===== ===== ===== ===== ===== ===== =====
DY, DX 0     10    20    30    40    50    60    70
====== ===== ===== ===== ===== ===== ===== ===== =====
0      1.15  1.61  1.58  1.26  1.14  1.67  1.49  1.24 
10     1.73  1.46  2.46  1.99  1.58  2.74  2.30  1.90 
20     1.58  1.31  2.16  1.74  1.44  2.56  2.10  1.74 
30     1.80  1.51  2.52  2.04  1.65  2.79  2.34  1.96 
====== ===== ===== ===== ===== ===== ===== ===== =====

The drop is worst where the south-east bank (bank 7) is furthest from a bump of its rail, with VSS at
DX = 50 um: there the nearest VSS bump column east of the banks sits off the die, and its pad covers no
VSS strap. Around that point the study went on at 5 um, and then at the offsets just short of the
points where a bump row or column starts to feed the straps along the block's edges: a feed point lies
2 um apart along a strap, so a bump row 8 um or less outside the die feeds the edge straps from
DY = 33.135 um (south edge) and up to DY = 6.763 um (north edge), and a VSS column reaches the east
VSS strap up to DX = 47.33 um (10.33 um for VDD).

============ ======= =======
Offset um    VDD     VSS
============ ======= =======
10.4, 6.8    2.73%   1.51%
10.4, 33.1   2.79%   1.49%
45, 25       1.41%   1.36%
45, 30       1.52%   1.50%
45, 35       1.09%   1.00%
47.4, 6.8    1.50%   2.80%
47.4, 10     1.46%   2.72%
47.4, 30     1.52%   2.77%
47.4, 33.1   1.66%   2.89%
48.5, 33.1   1.70%   2.89%
50, 6.8      1.56%   2.82%
50, 25       1.43%   2.59%
50, 33.1     1.70%   2.91%
50, 35       1.12%   1.81%
51.5, 33.1   1.60%   2.81%
53, 33.1     1.60%   2.81%
55, 25       1.40%   2.36%
55, 30       1.51%   2.55%
55, 35       1.61%   1.62%
============ ======= =======

The worst offset found is 50 um by 33.1 um, 2.91% (20.4 mV) on VSS at the supply node of bank 7, with
0.09 points of margin to the limit. ``make bumps`` wrote its feed points into
``signoff/bia_slice.bumps.toml``, which the whole sign-off run reads. The worst VDD offset,
10.4 um by 33.1 um, read 2.79%. Offsets between the samples were not run. The drop moves by up to one point
over 5 um where a bump row starts or stops feeding, so the samples were put just short of every such
point that the geometry gives.

Release 1.1: the worst offset and its neighbours
------------------------------------------------

The cells moved in release 1.1 (run 8, commit d12b587: the scan order from the clock tree and 5,716 hold
buffers fewer), so the drop was measured again with ``make ir-study`` on the layout of run 8, at the worst
offset of the study above and at 13 offsets around it: 5 um on either side in x and the offsets just short
of the edge-feed transitions in x, each at the worst row (DY 33.1 um) and at DY 30 and 35 um. Sign-off's
ir check, its own --out for each offset, steady traffic, 87.0 mW.

============ ======= =======
Offset um    VDD     VSS
============ ======= =======
45, 30       1.52%   1.50%
45, 33.1     1.66%   1.52%
45, 35       1.05%   1.00%
47.4, 30     1.52%   2.76%
47.4, 33.1   1.66%   2.88%
48.5, 33.1   1.70%   2.88%
50, 30       1.55%   2.78%
50, 33.1     1.70%   2.90%
50, 35       1.09%   1.81%
51.5, 33.1   1.60%   2.81%
53, 33.1     1.60%   2.81%
55, 30       1.50%   2.55%
55, 33.1     1.68%   2.67%
55, 35       1.61%   1.62%
============ ======= =======

The worst is again 50 um by 33.1 um, 2.905% (20.3 mV) on VSS, which the whole sign-off run SO-4 read as
well; every neighbour reads less, and each figure lies within 0.04 points of release 1.0's at the same
offset. The drop is set by the macros' supply nodes and the bump geometry, which release 1.1 leaves as they
were, and the hold buffers drew 0.13 mW of release 1.0's power, so the change in cells cannot move it by a
measurable amount. The rest of the 51 offsets was not re-run on release 1.1.
