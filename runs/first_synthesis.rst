First synthesis and placement
=============================

The first synthesis of the full RTL at LANES = 2 gave 48,638 cells, 13,497 of them registers, and
11,326 um2 including the ten macros (7,674 um2 of standard cells), against the planned 50,000 placed
cells. LANES therefore stays at 2, its planned setting. The floorplan took its outline from this
netlist at 53% starting utilization and 1.4:1, which gives a die of 173.664 x 123.936 um.

After scan swap (13,491 flip-flops, the six reset synchronizer flip-flops left out), stitching into 16
chains (13 on clk_core, 2 on clk_det, 1 on clk_ring), timing-driven placement and repair, the core is at
62.5% utilization with 9,018 um2 of standard cells.

============================== ==========
Figure (SS, 5% OCV)            Value
============================== ==========
Setup WNS                      +21.0 ps
Setup TNS                      0
Hold WNS, ideal clocks         -4.6 ps
Hold TNS, ideal clocks         -173 ps
scan_en buffer tree            602 cells
============================== ==========

The synthesis estimate's latest path ran from a bank's clr_data register into the drain's normalizer
(-340 ps with ideal clocks and wires by fan-out, before repair); placement repair closed it. Hold is
left for repair after the clock tree. The floorplan check passed all of its checks on this placement.
