Power census of release 3.0
===========================

bia_slice_one_lane, release 3.0, draws 60.68 mW at TT in the whole sign-off run SO-8 (mode func, 0.70 V,
clk_core at 1.0 GHz), on the workload run's steady window from 15,958.5 to 20,150.5 ns, 4,192 core cycles at
0.977 pixels a cycle. Of that figure 25.45 mW are the nine macro views and 25.0 mW the requirements' 3 mW a
bank and 1 mW for the table, which sign-off adds on top of the views. This record splits the figure by part,
gives the activity of every macro port and the share of bank updates that the forward register serves,
and from these derives what each planned power measure should save.

Every table below is printed by ``scripts/power_census.py`` (``make power-census``, commit ebc8e48) from
the folder of SO-8, the whole sign-off run at commit f27a714, and from the layout that it read: run 14's,
final DEF SHA-256 eec63d66..., with its list of 922 hold buffers. The command was::

  make power-census DESIGN=bia_slice_one_lane THREADS=4
  make power-census-selftest DESIGN=bia_slice_one_lane THREADS=4

with SO-8's folder as build/signoff/bia_slice_one_lane and run 14's build as build/bia_slice_one_lane.

Sources and method
------------------

Power per instance comes from SO-8's ``power/instances.tsv`` and activity from its
``activity/activity.tcl``, the toggle density and duty of every pin in the workload run on the final
netlist. Both the toggles and the duty there are taken inside the window only, since the power section of
``signoff/bia_slice_one_lane.toml`` sets from_ns and to_ns to the workload's steady_start_ns and
steady_end_ns, and clk_core reads exactly 2.0e9 toggles a second and a duty of 0.5 there. A pin's activity
is its toggle density over that of clk_core, the fraction of core cycles whose edge reaches it. The
script fails unless the parts add up to the run's 60.678 mW, the views and the fixed figures to its
50.449 mW of macro power and the leakage of all cells to its 1.252 mW, and unless every instance of the
final netlist is in the power table.

A register is gated when its clock pin, traced back through the clock buffers of the final netlist, reaches
a clock gate, and always clocked when it reaches a clock multiplexer at a root. Clock buffers are those on
the paths from the four clock ports to the registers, the clock gates and the macro clock pins. A leaf
buffer drives at least one register or macro clock pin, and an upper buffer drives only buffers and gates.
The 88 spare flip-flops have their clock pin tied low.

The counts that a pin's duty cannot give come from the RTL workload run (seed 1) with
``scripts/power_probe.sv`` bound into every tile_bank, the crossbar and the unpacker, counting in the same
window. Its FIGURE lines give the same window as SO-8's run, and its read and write counts equal the edges
at each bank's rclk and wclk pins in the activity file, which the script requires. The clock pins' share of
a register's power comes from the open timer on SO-8's netlist, TT parasitics and activity
(``scripts/power_clock_part.tcl``): each register's internal power as the run has it, which it reproduces
for all 10,237 registers exactly, less its internal power with the clock pin at rest.

Where the power goes
--------------------

Power by part
~~~~~~~~~~~~~

================================= ====== ========== ============ ======
Part                              Cells  Power (mW) Leakage (uW) Share
================================= ====== ========== ============ ======
bank 0 view                       1      3.020      128.9        5.0%
bank 1 view                       1      3.101      128.9        5.1%
bank 2 view                       1      3.102      128.9        5.1%
bank 3 view                       1      3.101      128.9        5.1%
bank 4 view                       1      3.021      128.9        5.0%
bank 5 view                       1      3.106      128.9        5.1%
bank 6 view                       1      3.102      128.9        5.1%
bank 7 view                       1      3.104      128.9        5.1%
table view                        1      0.792      128.9        1.3%
macro figures of the requirements        25.000                  41.2%
registers, gated                  8,355  2.601      13.7         4.3%
registers, always clocked         1,794  2.376      1.7          3.9%
registers, spare (unclocked)      88     0.000      0.2          0.0%
clock gates                       187    0.196      5.7          0.3%
clock buffers, leaf               538    1.716      23.6         2.8%
clock buffers, upper              122    0.840      7.6          1.4%
clock multiplexers                3      0.004      0.0          0.0%
hold buffers                      922    0.097      0.0          0.2%
logic                             26,105 2.398      39.3         4.0%
total                             38,123 60.678     1,251.9      100.0%
================================= ====== ========== ============ ======

Registers by unit
~~~~~~~~~~~~~~~~~

============= ===== ========== ============== =================== ===================== ========
Unit          Gated Gated (mW) Always clocked Always clocked (mW) Their clock pins (mW) All (mW)
============= ===== ========== ============== =================== ===================== ========
lane          2,455 1.581      63             0.088               0.082                 1.669
banks         1,104 0.739      96             0.125               0.120                 0.863
crossbar      0     0.000      546            0.934               0.797                 0.934
drain         2,458 0.247      320            0.397               0.388                 0.644
unpacker      0     0.000      327            0.383               0.375                 0.383
configuration 1,106 0.000      227            0.281               0.278                 0.281
FIFO          1,232 0.033      46             0.038               0.037                 0.071
ring          0     0.000      161            0.126               0.126                 0.126
others        0     0.000      8              0.006               0.006                 0.006
total         8,355 2.601      1,794          2.376               2.209                 4.977
============= ===== ========== ============== =================== ===================== ========

The macros take 50.45 mW, 83% of the figure, and the standard cells 10.23 mW: 4.98 mW in registers,
2.76 mW in the clock network (gates, buffers and multiplexers), 2.40 mW in logic and 0.10 mW in hold
buffers. Of the 10,149 clocked registers, 8,355 sit behind a clock gate and draw 2.60 mW. The other 1,794
draw 2.38 mW, of which 2.21 mW is the energy of their clock pins, and the crossbar and the unpacker are
always clocked in full (546 and 327 registers).

Macro ports and forwarding
--------------------------

Macro clock pins in the steady window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====== ==== ===== ======== ================= ====================
Macro  Pin  Edges Activity View dynamic (mW) Energy per edge (pJ)
====== ==== ===== ======== ================= ====================
bank 0 rclk 2,240 0.534    2.892             2.706
bank 0 wclk 2,240 0.534
bank 1 rclk 2,304 0.550    2.972             2.704
bank 1 wclk 2,304 0.550
bank 2 rclk 2,304 0.550    2.973             2.705
bank 2 wclk 2,304 0.550
bank 3 rclk 2,304 0.550    2.972             2.704
bank 3 wclk 2,304 0.550
bank 4 rclk 2,240 0.534    2.892             2.706
bank 4 wclk 2,240 0.534
bank 5 rclk 2,304 0.550    2.977             2.708
bank 5 wclk 2,304 0.550
bank 6 rclk 2,304 0.550    2.973             2.705
bank 6 wclk 2,304 0.550
bank 7 rclk 2,304 0.550    2.975             2.706
bank 7 wclk 2,304 0.550
table  clk  1,024 0.244    0.663             2.716
====== ==== ===== ======== ================= ====================

Every bank operation reads and writes, so each bank's two ports have the same activity: 0.534 in banks 0
and 4 and 0.550 in the other six. The table's port is clocked in 24.4% of the cycles. Each view draws
2.70 to 2.72 pJ for each edge at a clock pin, which is its 1.345 pJ at each rise and each fall of the pin
and a little on its data pins.

Bank updates served by the forward register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====== ======= ===== ========= ====== =============== ===================== ========================
Bank   Updates Read  Forwarded Clears Forwarded share From the D pins' duty From the registers' duty
====== ======= ===== ========= ====== =============== ===================== ========================
bank 0 1,984   1,232 752       256    37.9%           37.9%                 54.7%
bank 1 2,048   1,024 1,024     256    50.0%           50.0%                 73.6%
bank 2 2,048   1,040 1,008     256    49.2%           49.2%                 72.7%
bank 3 2,048   1,024 1,024     256    50.0%           50.0%                 73.6%
bank 4 1,984   1,232 752       256    37.9%           37.9%                 54.7%
bank 5 2,048   1,024 1,024     256    50.0%           50.0%                 73.6%
bank 6 2,048   1,040 1,008     256    49.2%           49.2%                 72.7%
bank 7 2,048   1,024 1,024     256    50.0%           50.0%                 73.6%
all    16,256  8,640 7,616     2,048  46.9%           46.9%                 68.6%
====== ======= ===== ========= ====== =============== ===================== ========================

The forward register serves 46.9% of the lane's bank updates, 7,616 of 16,256, and 37.9% in banks 0 and
4 against 49.2 to 50.0% in the others. The 2,048 drain clears are not updates. In the window every
forwarded update follows an update of the same word and half, none a clear. select_forward, select_low and
select_high are clocked by the merge stage's gate, so they hold their value through the cycles without
an operation, and their duty gives the share of time and not of updates (68.6%). The duty of their D pins,
which are evaluated in every cycle, gives the counts of the probe exactly.

Planned measures
----------------

Savings of the planned measures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======= =========================================================== =========== ===================
Measure Change                                                      Saving (mW) Of the run's figure
======= =========================================================== =========== ===================
a       bank access skip                                            9.907       16.3%
b       clock gates on the crossbar's and unpacker's data registers 0.682       1.1%
c       leaf buffers that then sit behind those gates               0.092       0.2%
d       LVT twins for the SLVT registers and logic, leakage         0.038       0.1%
all                                                                 10.719      17.7%
======= =========================================================== =========== ===================

The bank access skip brings almost all of it: 9.91 mW, which takes sign-off's figure from 60.68 mW to
about 50.8 mW, and the four measures together to about 50.0 mW. The requirements' 25.0 mW stay as they are.

Measure (a): bank access skip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====== ============= ============== ================= ========== ================ ===========
Bank   Reads skipped Writes skipped Pin edges skipped Views (mW) Pin buffers (mW) Saving (mW)
====== ============= ============== ================= ========== ================ ===========
bank 0 752           752            33.6%             0.971      0.008            0.978
bank 1 1,024         1,024          44.4%             1.321      0.010            1.331
bank 2 1,008         1,008          43.8%             1.301      0.010            1.311
bank 3 1,024         1,024          44.4%             1.321      0.010            1.331
bank 4 752           752            33.6%             0.971      0.008            0.978
bank 5 1,024         1,024          44.4%             1.323      0.010            1.333
bank 6 1,008         1,008          43.8%             1.301      0.010            1.311
bank 7 1,024         1,024          44.4%             1.322      0.010            1.332
all    7,616         7,616          41.6%             9.830      0.077            9.907
====== ============= ============== ================= ========== ================ ===========

Measure (a) drops the read of a forwarded update and the write of an update that the next cycle's update of
the same word and half overwrites, 7,616 of each, 41.6% of the banks' port edges. Each skipped edge saves
the view's energy per edge (table Macro clock pins in the steady window) and that of the buffer between
the port's clock gate and the pin.

Enables of the gates of measure (b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ==================== ==================== ====================== ============= ==================== ====================
Registers     Stage 0 valid (duty) Stage 1 valid (duty) Stage 0 or queue loads Stage 1 loads Stage 0 toggles kept Stage 1 toggles kept
============= ==================== ==================== ====================== ============= ==================== ====================
bank 0        0.534                0.534                2,240                  2,240         62.7%                62.7%
bank 1        0.550                0.550                2,304                  2,304         63.8%                63.8%
bank 2        0.550                0.550                2,304                  2,304         64.5%                64.5%
bank 3        0.550                0.550                2,304                  2,304         63.7%                63.7%
bank 4        0.534                0.534                2,240                  2,240         62.4%                62.4%
bank 5        0.550                0.550                2,304                  2,304         63.3%                63.3%
bank 6        0.550                0.550                2,304                  2,304         63.7%                63.7%
bank 7        0.550                0.550                2,304                  2,304         63.3%                63.3%
unpacker head                                           256
unpacker tail                                           256
============= ==================== ==================== ====================== ============= ==================== ====================

Measure (b): clock gates on the crossbar's and unpacker's data registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ======== =============== ====== ================== ========= ================= ===== ============== =========== =====
Registers        Count Now (mW) Clock pins (mW) Enable Clock removed (mW) Data (mW) Data removed (mW) Gates Gate cost (mW) Saving (mW) Share
================ ===== ======== =============== ====== ================== ========= ================= ===== ============== =========== =====
unpacker head    154   0.180    0.176           0.061  0.166              0.003     0.000             1     0.001          0.165       91.5%
unpacker tail    154   0.180    0.176           0.061  0.165              0.004     0.000             1     0.001          0.164       91.3%
crossbar stage 0 256   0.432    0.374           0.546  0.170              0.058     0.021             8     0.017          0.174       40.3%
crossbar stage 1 256   0.446    0.374           0.546  0.170              0.072     0.026             8     0.017          0.179       40.2%
all              820   1.238    1.100                  0.671              0.137     0.047             18    0.036          0.682       55.1%
================ ===== ======== =============== ====== ================== ========= ================= ===== ============== =========== =====

Measure (b) puts 16 gates on the crossbar's 512 data registers, one a bank and stage, enabled by the valid
that enters the stage, and two on the unpacker's 308 head and tail registers, enabled when each loads. The
crossbar's valids are set in 53.4 to 55.0% of the cycles, and the beat queue loads its head and its tail
256 times each in the 4,192 cycles. The removed clock power is the clock pins' part times the share of
cycles without a load. The crossbar's stages now load zeros in an idle cycle, and with a gate they keep
their value, so their output toggles fall to the share that the probe counts (62 to 65%), and the rest of
their power is taken to fall with them. The unpacker's registers already hold their value between loads.
A new gate is priced at the median power of the five existing gates of one drive whose enable rate is
nearest. Together the gates remove 0.68 mW of the 1.24 mW of these registers.

Measure (c): clock buffers by what they drive
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================== ===== ================ ========== ============================
Buffers                                  Count Registers driven Power (mW) Behind the gates of (b) (mW)
======================================== ===== ================ ========== ============================
leaf: free registers of measure (b) only 16    277              0.121      0.092
leaf: gated registers only               405   8,355            0.719
leaf: one macro clock pin                17    0                0.192
leaf: other free registers only          100   1,517            0.685
upper: buffers and clock gates           122   0                0.840
all clock buffers                        660   10,149           2.556      0.092
======================================== ===== ================ ========== ============================

No leaf buffer drives both gated and always-clocked registers, because each clock gate drives its own
leaves. The 405 leaves behind gates draw 0.72 mW for the 8,355 gated registers, and the 116 leaves of
always-clocked registers 0.81 mW for 1,794. Of those, 16 drive only registers of measure (b), and once
behind its gates they would run at its enable rates, which saves a further 0.09 mW. The 17 buffers that
drive one macro clock pin each are counted in measure (a).

Measure (d): leakage by threshold flavour at TT
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========== ====== ============ ==========
Cells       Count  Leakage (uW) Power (mW)
=========== ====== ============ ==========
SLVT        5,433  81.5         3.585
LVT         5,470  6.1          0.818
RVT         27,211 4.2          5.826
macro views 9      1,160.1      25.449
total              1,251.9
=========== ====== ============ ==========

SLVT cells against their LVT twins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ========== ============ ================ ================== ================= =================
Part          SLVT cells Leakage (uW) With an LVT twin Their leakage (uW) Twins at LVT (uW) Cost of SLVT (uW)
============= ========== ============ ================ ================== ================= =================
clock network 850        36.9         172              2.8                0.4               2.4
registers     357        11.0         356              10.9               1.1               9.9
logic         4,226      33.7         4,127            32.1               3.6               28.5
============= ========== ============ ================ ================== ================= =================

Leakage is 1.252 mW at TT, 1,160.1 uW of it in the macro views (128.9 uW each) and 91.8 uW in the standard
cells, of which the 5,433 SLVT cells leak 81.5 uW. The clock network is SLVT by the specification's rule.
The 4,583 SLVT registers and logic cells off it leak 44.7 uW, and those with an LVT twin in the run would
leak 38.4 uW less as their twins, taken at the twins' mean leakage in this run. That is 0.1% of the figure
at TT. The derivative leaks 1.79 mW at SS (make leakage-ss), which this census does not split.

Not checked
-----------

The savings are taken from SO-8's figures and its workload window, and none of the measures has been
built. Measure (a) puts the forward compare into the enables of the banks' port gates, whose timing was
not examined. The data part of measure (b) is taken to fall in proportion to the output toggles, and the
new gates and the leaves behind them are priced from the existing tree rather than from a tree built with
them. Only the seed-1 workload was counted, and shift-mode power is not measured.
