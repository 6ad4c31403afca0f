Clock tree power of the one-lane derivative
===========================================

This record reads the clock tree of release 3.0 (run 14, the eco stage's DEF, SHA-256 eec63d66...) with
the power of each cell in SO-8's power check (TT, the workload's activity, power/instances.tsv), and
tries one setting of the tree on the same placement. The clock cells draw 2.76 mW of the 60.68 mW on
the workload. The 660 clock buffers take 2.556 mW of that, 1.893 mW in the 455 leaf buffers, and the
187 clock gates 0.196 mW.

The tree of release 3.0
-----------------------

Each domain's clock multiplexer starts a free tree, which reaches the clock gates and the registers
without a gate. Every gate starts a tree of its own, so every gated register's leaf buffer sits after
its gate. 179 gates take their clock from a leaf buffer of the free tree and 8 from a trunk buffer.
None drives its registers directly: each drives one or two buffers, 190 in all, 184 of them BUFx16f,
which is the root cell of every tree. The gates have 1 to 490 sinks, 25 in the middle. 116 gates of at
most 32 sinks have their BUFx16f as the only buffer, and each of the 17 macro-port gates (ICGx4, sized to
drive the macro's clock pin alone) drives a BUFx16f that drives the one pin.

clk_core's free tree is six buffers deep. Its 1,693 free registers hang on 102 BUFx4 leaves at the
sixth level, padded to the gated branches' gate, root and leaf. 179 gates hang on its fourth and fifth
levels and carry 7,123 registers and the 17 macro pins. clk_det has 8 gates on its 1,232 FIFO entries
and 24 free registers, and clk_ring 77 free registers.

==================================== ====== ========================================= =========
Level (buffers from the tree's root) Cells  Sizes                                     Power
==================================== ====== ========================================= =========
free 1                               3      BUFx16f                                   0.021 mW
free 2                               6      BUFx6f 4, BUFx12f, BUFx4                  0.022 mW
free 3                               6      BUFx12f 3, BUFx16f, BUFx8, BUFx6f         0.070 mW
free 4                               19     BUFx12f 11, BUFx6f 7, BUFx16f             0.240 mW
free 5                               31     BUFx6f 21, BUFx12f 10                     0.372 mW
free 6                               105    BUFx4 102, BUFx8 2, BUFx6f                0.795 mW
behind a gate 1                      190    BUFx16f 184, BUFx6f 6                     0.520 mW
behind a gate 2                      289    BUFx6f 195, BUFx4 66, BUFx12f 21, BUFx8 7 0.502 mW
ahead of the multiplexers            11     clk_scan's tree and the port buffers      0.014 mW
==================================== ====== ========================================= =========

================================================== ===== ================== ========
Leaf buffers                                       Cells Registers          Power
================================================== ===== ================== ========
behind a gate, registers only                      295   5,667, 19.2 a leaf 0.507 mW
free, registers only                               116   1,794, 15.5 a leaf 0.806 mW
free, driving gates (8 gates only, 33 also leaves) 41    none               0.580 mW
clk_scan's, ahead of the multiplexers              3     none               0.000 mW
================================================== ===== ================== ========

Among the free registers of clk_core are the 512 stage_data registers of the crossbar and the 310 queue
registers of the unpacker, on 51 and 26 free leaves, which draw 0.382 and 0.193 mW on the workload and
also serve other free registers.

What the figures justify
------------------------

The roots behind the gates cost most for what they do: 184 BUFx16f at 0.520 mW, where a gate of 32
registers needs one buffer of a leaf's size. The setting TREE_ROOT_SIZED=1 (flow/settings.tcl) lets the
tree take each root from the clock buffers by its load. It was tried once, with the tree stage run from
the placed database of run 14 (its spares.odb and scan_chains.txt copied to a folder of its own) and
carried through routing, the eco and the swap::

  trial="DESIGN=bia_slice_one_lane THREADS=4 TREE_ROOT_SIZED=1 BUILD_DIR=build/tree_sized \
    -o build/tree_sized/spares.odb -o build/tree_sized/scan_chains.txt"
  make cts $trial
  make build/tree_sized/reports/cts_clocks.txt $trial
  make clock-power POWER_STAGE=cts $trial
  make vt-swap $trial
  make build/tree_sized/reports/eco_clocks.txt $trial
  make clock-power POWER_STAGE=eco $trial

The same tree stage without the setting, on four threads in another folder, gave run 14's tree DEF byte
for byte (SHA-256 7c575ae1...), so run 14 is the reference. Clock power is the timer's report_power at TT
in mode func with default activity (``make clock-power``), on the eco stage's extracted wires. At the tree
stage, on wires estimated from the placement, it reads 2.565 mW and 2.249 mW.

========================================= ===================== =====================================================
Figure, after the eco                     Release 3.0           TREE_ROOT_SIZED=1
========================================= ===================== =====================================================
Clock buffers, BUFx16f among them         660, 193              576, 14
Roots behind the gates                    184 BUFx16f, 6 BUFx6f 104 BUFx6f, 34 BUFx4, 34 BUFx12f, 5 BUFx8, 10 BUFx16f
Clock power, timer, TT, default activity  2.520 mW              2.200 mW
 gates                                    0.198 mW              0.172 mW
 roots and trunk behind the gates         0.906 mW              0.621 mW
 leaves behind the gates                  0.723 mW              0.712 mW
 free trunk and leaves                    0.693 mW              0.695 mW
clk_core insertion, func SS, mean and max 235.8, 248.5 ps       238.4, 248.0 ps
clk_scan insertion, shift SS, max         260.8 ps              255.4 ps
Unscheduled skew, clk_core func SS        27.5 ps               21.5 ps
Unscheduled skew, clk_scan shift SS       27.7 ps               30.9 ps
bank_read, bank_write, bank_loop, func SS 8.3, 8.1, 9.3 ps      3.0, 3.4, 5.7 ps from plan
The same, shift SS                        9.0, 8.8, 10.0 ps     8.6, 9.0, 11.3 ps from plan
Setup, func SS (tree stage, eco)          +42.4, +29.5 ps       +23.9, +11.1 ps
Hold, FF                                  +8.8 ps               +8.2 ps
Cells, area, hold buffers                 38,114, 6,641.9, 922  37,856, 6,596.2, 923
Cells swapped, SLVT after the swap        3,098, 6.1%           2,260, 5.7%
Leakage at SS after the swap, timer       1.590 mW              1.520 mW
========================================= ===================== =====================================================

Every clock check passes in all six views, every group within 11.3 ps of its plan. The cost is setup.
A small gated group now reaches its registers a buffer sooner than a large one, which the tree's skew
bound allows. The worst path after the eco runs from a step-6 divisor register of normalizer 6 (gate,
root and leaf, 243.2 ps) to a stored register of the drain's slot 14 (gate and root, 201.6 ps), 41.6 ps
apart, at +11.1 ps.

On the workload the roots behind the gates draw 0.520 mW and the gates 0.196 mW. The trial cuts the
first by 31% and the second by 13% in the timer, which would be about 0.19 mW of the 2.76 mW. The
threshold swap after it finds less slack and swaps 838 fewer cells, and the layout still ends 0.07 mW
lower in leakage at SS in the timer.

Two more changes follow from the figures, and neither was tried:

- The 17 macro-port gates drive a root buffer each (BUFx16f, 0.192 mW on the workload; BUFx12f in the
  trial), though the ICGx4 was chosen to drive the pin alone. Making the gates the leaves of the tree
  would remove them. The bank_read and bank_write groups would then come about a buffer earlier, which
  the tree must make up ahead of the gates, where a buffer runs in every cycle, so this needs its own
  trial against the schedule.
- The 18 gates of the next layout take 820 of clk_core's 1,693 free registers (512 in the crossbar, 308
  in the unpacker) behind gates. The tree
  builds a tree behind each gate, so their leaf buffers sit after their gates, as every gated group's do
  in release 3.0. Without TREE_ROOT_SIZED each of the 16 crossbar gates gets a BUFx16f for its 32
  registers; with it, one buffer of a leaf's size. What the new gates save depends on the duty of their
  enables, which the workload's power run measures.

The leaves carry 15.5 free and 19.2 gated registers each, and most of their power is the switching of
the register pins and their wires (1.23 of 1.89 mW), which fewer, larger leaves would not reduce.
Nothing in the figures points at the trunk's spacing rule or the clock layers, so neither the clustering
nor the wire settings are changed.

Not run
-------

- A tighter skew bound of the tree with TREE_ROOT_SIZED=1, which could win back the setup.
- Sign-off's power check on the trial layout, so the workload figures above are estimates from the
  timer's ratios.
- The macro-port gates as leaves of the tree.
