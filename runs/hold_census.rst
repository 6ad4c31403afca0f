Hold buffers at their cause
===========================

Release 1.0 carried 7,124 hold buffers. The flow's own list named 6,959 of them: it took the instances
that the hold repair call added and missed the 165 that the setup repair's own hold pass adds in the same
stage. The flow now lists both (flow/hold_margins.tcl, ``repair_hold``). This record classifies the
release 1.0 buffers, measures the flow's slack against sign-off's and the open timer's, derives the hold
and setup margins from that, and follows the changes that took the count to 1,408.

What was run: ``make hold-census`` (scripts/hold_census.tcl in the router's timer on the eco database with
its own extraction, scripts/hold_census.py for the tables), the open timer's flat tables of
``make flat-timing`` (scripts/flat_timing.tcl: one mode and corner a session, the clock gates' SE held at
0 in shift, as the timing views and the tester read the block), and sign-off's per-endpoint timing tables
(``timing/MODE/CORNER/sta.tsv``). Release 1.0 is the layout of run 6 (final DEF sha256 293f18b6...) with
sign-off run SO-3; release 1.1 is run 8 with sign-off run SO-4.

Classes
-------

A buffer's class comes from the worst hold path through the first buffer of its chain: a scan step (QN to
SI) within one leaf buffer, within one clock-gate branch, across branches of one unit or across units; a
scan input; a functional path by the capturing unit, with the macros' input pins apart; an input port; a
crossing between functional clocks. "Before" is the end's hold slack with every hold buffer taken out and
the wires estimated from placement, in the scene that reads least; "needing most" counts the ends by that
scene. Slacks in ps.

Release 1.0 (7,124 buffers):


========================================== ======= ================ ==== ========================== ============ ============= ================
Class                                      Buffers Not in tree list Ends Scenes needing most        Worst before Median before Ends >= 0 before
========================================== ======= ================ ==== ========================== ============ ============= ================
shift Q-to-SI, across branches             4066    144              3959 func_ff 3820, shift_ff 139 -11.6        14.3          3935
shift Q-to-SI, across units                834     46               708  func_ff 708                -11.7        11.7          681
functional, macro inputs in banks          504     91               290  func_ff 290                -19.6        13.2          214
input ports                                473     78               183  shift_ss 119, shift_ff 63  -28.1        -9.3          25
functional, lanes                          309     60               296  func_ff 296                5.8          17.6          296
shift Q-to-SI, one leaf buffer             268     21               268  func_ff 268                8.3          18.1          268
shift Q-to-SI, one gate branch             260     33               255  func_ff 255                1.6          18.0          255
functional, macro inputs in lanes (tables) 203     62               139  func_ff 139                -4.8         8.8           126
functional, banks                          87      27               75   func_ff 75                 5.8          15.6          75
crossings                                  60      47               59   shift_ff 59                8.4          24.4          59
shift, from scan_in                        48      3                16   shift_ss 11, shift_ff 5    -42.5        -26.8         4
functional, drain                          11      3                11   func_ff 11                 12.4         18.4          11
functional, crossbar                       1       0                1    func_ff 1                  10.0         10.0          1
========================================== ======= ================ ==== ========================== ============ ============= ================

Hold buffers of a scan path whose chain also drives a functional pin: 280.

- 5,476 buffers (77%) sit on scan steps, and 5,143 of their 5,206 ends met hold with no buffer at all
  (median 14 ps): they were there for the blanket 20 ps margin. 4,900 of them are on steps across gate
  branches or units, which the placement-order chains made at 6,904 of 13,475 steps; sign-off's worst hold
  paths in mode func are such steps, with the capturing clock 25 to 35 ps after the launching one at FF
  (runs/worst_paths.rst).
- The input ports in shift are real misses (worst -28 ps at SS): the budget's 0 ps minimum input delay
  counts from the mean clock arrival, and a register behind a late branch needs padding.
- The banks' and tables' macro input pins are real misses too (worst -19.6 ps at FF), from the macros' hold
  requirement.
- 280 buffers of scan paths also drive a functional pin, so a functional path went through them.

Correlation
-----------

Every endpoint within 40 ps of hold or 100 ps of setup in the flow that the other timer also reports, not
a sample. Input-port paths are those whose sign-off startpoint is a port.

Release 1.0, the flow's scenes against SO-3 and the open timer:

::

  ========== ===== ======== ================= ===== ===== ===== ============== =====
  Timer      Check Scene    Endpoints         Count Mean  Least 1st percentile Most
  ========== ===== ======== ================= ===== ===== ===== ============== =====
  sign-off   setup func_ss  register data (D) 641   +9.1  +3.9  +4.6           +22.2
  sign-off   setup func_ss  macro inputs      3     +4.7  +4.4  +4.4           +5.1
  open timer setup func_ss  register data (D) 641   +3.0  -0.1  -0.0           +16.4
  open timer setup func_ss  macro inputs      3     +0.1  +0.1  +0.1           +0.2
  sign-off   hold  func_ff  from input ports  1243  +1.5  -1.3  -0.8           +9.0
  sign-off   hold  func_ff  scan inputs (SI)  13107 -0.6  -3.1  -1.6           +1.8
  sign-off   hold  func_ff  register data (D) 2946  -0.3  -3.3  -2.1           +9.1
  sign-off   hold  func_ff  macro inputs      799   -0.2  -4.2  -3.1           +13.3
  open timer hold  func_ff  from input ports  1243  +2.0  -0.5  -0.3           +9.7
  open timer hold  func_ff  scan inputs (SI)  13107 -0.0  -0.1  -0.1           +0.1
  open timer hold  func_ff  register data (D) 2946  +0.5  -0.1  -0.1           +9.9
  open timer hold  func_ff  macro inputs      799   +1.3  -0.2  -0.1           +15.9
  sign-off   hold  shift_ss from input ports  7     +12.2 +2.1  +2.1           +16.8
  sign-off   hold  shift_ss register data (D) 4     +0.3  +0.2  +0.2           +0.4
  open timer hold  shift_ss from input ports  7     +2.8  -10.0 -10.0          +8.1
  open timer hold  shift_ss register data (D) 4     -0.5  -0.5  -0.5           -0.5
  sign-off   hold  shift_ff from input ports  1265  -2.2  -3.7  -3.3           +7.8
  sign-off   hold  shift_ff scan inputs (SI)  13107 -0.6  -3.1  -1.6           +1.8
  sign-off   hold  shift_ff register data (D) 3010  -0.2  -3.3  -2.1           +9.1
  sign-off   hold  shift_ff macro inputs      799   -0.2  -4.2  -3.1           +13.3
  open timer hold  shift_ff from input ports  1265  -6.5  -6.6  -6.6           +3.8
  open timer hold  shift_ff scan inputs (SI)  13107 -0.0  -0.1  -0.1           +0.1
  open timer hold  shift_ff register data (D) 3010  +0.5  -4.1  -0.1           +9.9
  open timer hold  shift_ff macro inputs      799   +1.3  -0.2  -0.1           +15.9
  ========== ===== ======== ================= ===== ===== ===== ============== =====
  
  Margin that the correlation calls for (the most by which the timer reads less slack than the flow, rounded up to 1 ps):
  
  ========== ===== ================= ==========
  Timer      Check Endpoints         Margin, ps
  ========== ===== ================= ==========
  open timer hold  from input ports  11
  open timer hold  macro inputs      1
  open timer hold  register data (D) 5
  open timer hold  scan inputs (SI)  1
  open timer setup macro inputs      0
  open timer setup register data (D) 1
  sign-off   hold  from input ports  4
  sign-off   hold  macro inputs      5
  sign-off   hold  register data (D) 4
  sign-off   hold  scan inputs (SI)  4
  sign-off   setup macro inputs      0
  sign-off   setup register data (D) 0
  ========== ===== ================= ==========

The margins that follow, and that the flow now uses (flow/settings.tcl, flow/hold_margins.tcl):

- Hold, every path: 5 ps. Sign-off read at most 4.2 ps less than the flow (macro input pins; 3.1 on SI,
  3.3 on D). The open timer agrees with the flow within 0.2 ps inside the block.
- Hold, input-port paths in mode shift: 6 ps more, 11 ps in all, as hold uncertainty on the capturing
  registers' clock pins in that mode alone. The open timer resolves the ports' reference registers apart
  from the router's timer and read these paths 6.6 ps (FF) to 10.0 ps (SS) under the flow; the -1.3 ps at
  ``scan_in[12]`` is this difference. Sign-off itself read them at most 3.7 ps under the flow.
- Setup: sign-off read at least 3.9 ps more than the flow at every endpoint within 100 ps, so setup repair
  after the tree aims at -4 ps in place of 0.

A per-scene margin was not needed beyond this: the SS and FF rows differ only on the input-port paths, and
11 ps covers both.

Changes and runs
----------------

========================================================== === ======= ====== ====== ====== ======= =======
Change                                                     Run Buffers Share  Cells  Setup  Hold    Commit
========================================================== === ======= ====== ====== ====== ======= =======
Release 1.0                                                6   7,124   5.58%  60,008 +23.4  +6.0    cd80105
Scan order from the tree, margins 5 and 11 ps              7   1,637   1.44%  54,606 +25.4  +6.4    64c3760
Kit's hold cells, hold ECO on extracted wires, setup -4 ps 8   1,408   0.97%  54,282 +22.8  +6.9    d12b587
========================================================== === ======= ====== ====== ====== ======= =======

Buffers count every instance that hold repair made, and share is their area over the cell area (the
flow's lists gave 6,959 and 5.44% for run 6 and 1,569 and 1.37% for run 7, missing the setup pass's
buffers). Setup and hold are
sign-off's (SO-3, the whole run of run 7's layout, SO-4), setup at SS in mode func and hold at the worst
corner and mode.

- Run 7: the clock-tree stage re-stitches each domain's chains by a walk of its clock tree
  (flow/scan_restitch.tcl), with the ports, chain count, lengths and domains unchanged. Scan steps within
  one leaf buffer went from 5,601 to 12,726 of 13,475, across branches or units from 6,904 to 267. With the
  margins of the correlation the tree stage added 1,028 hold buffers where run 6 added 6,509.
- Run 8: hold repair may use the kit's HB1xp67 to HB4xp67 hold cells, each of which holds the delay of two
  or three buffers; the eco stage repairs hold once more on the extracted wires, since detailed routing had
  taken input-port paths in shift under their margin (the open timer read -7.2 ps on a trial of this run
  before the ECO, +7.0 after); setup repair aims at -4 ps (175 logic cells fewer than with 0 ps in a trial).

Release 1.1 (run 8, 1,408 buffers):


========================================== ======= ================ ==== ========================= ============ ============= ================
Class                                      Buffers Not in tree list Ends Scenes needing most       Worst before Median before Ends >= 0 before
========================================== ======= ================ ==== ========================= ============ ============= ================
input ports                                415     158              216  shift_ss 119, shift_ff 96 -28.0        -6.2          46
functional, macro inputs in banks          316     58               267  func_ff 267               -16.0        11.2          194
functional, lanes                          302     282              280  func_ff 280               7.1          15.2          280
functional, macro inputs in lanes (tables) 159     35               139  func_ff 139               -7.0         8.6           121
crossings                                  83      73               60   shift_ff 60               8.5          23.8          60
functional, banks                          73      52               59   func_ff 59                5.9          13.9          59
shift, from scan_in                        21      12               11   shift_ff 6, shift_ss 5    -26.6        11.3          6
shift Q-to-SI, across branches             18      9                18   func_ff 16, shift_ff 2    4.3          11.1          18
shift Q-to-SI, across units                12      8                11   func_ff 11                4.0          7.8           11
functional, drain                          6       6                6    func_ff 6                 14.1         17.6          6
functional, crossbar                       2       2                2    func_ff 2                 11.3         12.0          2
shift Q-to-SI, one leaf buffer             1       1                1    func_ff 1                 7.1          7.1           1
========================================== ======= ================ ==== ========================= ============ ============= ================

Hold buffers of a scan path whose chain also drives a functional pin: 0.

- Scan steps now hold 52 buffers (3.7%), 21 of them behind scan inputs; no hold buffer of a scan path drives
  a functional pin, so every scan step is padded at its SI pin alone.
- What is left is the input-port paths of mode shift (415), the macros' input pins (475) and functional
  paths of the lanes (302, all but 20 added on the global routes or by the ECO). These are real misses or
  within the 5 ps margin on the routed wires.

Release 1.1, the flow's scenes against SO-4 and the open timer:

::

  ========== ===== ======== ================= ===== ==== ===== ============== =====
  Timer      Check Scene    Endpoints         Count Mean Least 1st percentile Most
  ========== ===== ======== ================= ===== ==== ===== ============== =====
  sign-off   hold  func_ss  scan inputs (SI)  72    -0.6 -1.8  -1.8           -0.0
  open timer hold  func_ss  scan inputs (SI)  72    +0.0 -0.0  -0.0           +0.0
  sign-off   setup func_ss  register data (D) 678   +9.3 +4.1  +5.2           +25.6
  sign-off   setup func_ss  macro inputs      4     +4.7 +3.6  +3.6           +5.8
  open timer setup func_ss  register data (D) 678   +2.6 -0.0  +0.0           +16.6
  open timer setup func_ss  macro inputs      4     +0.1 +0.0  +0.0           +0.2
  sign-off   hold  func_ff  from input ports  533   +2.1 -0.2  +1.2           +4.9
  sign-off   hold  func_ff  scan inputs (SI)  12775 -0.6 -2.3  -1.5           +2.5
  sign-off   hold  func_ff  register data (D) 2862  -0.4 -4.3  -2.2           +9.1
  sign-off   hold  func_ff  macro inputs      745   -0.0 -4.3  -3.0           +14.8
  open timer hold  func_ff  from input ports  533   +2.7 +0.1  +2.7           +5.4
  open timer hold  func_ff  scan inputs (SI)  12775 -0.0 -0.1  -0.0           +0.1
  open timer hold  func_ff  register data (D) 2862  +0.4 -0.2  -0.1           +9.5
  open timer hold  func_ff  macro inputs      745   +1.2 -0.2  -0.1           +17.2
  sign-off   hold  shift_ss scan inputs (SI)  72    -0.6 -1.8  -1.8           -0.0
  open timer hold  shift_ss scan inputs (SI)  72    +0.0 -0.0  -0.0           +0.0
  sign-off   hold  shift_ff from input ports  605   -3.0 -8.0  -4.0           +6.9
  sign-off   hold  shift_ff scan inputs (SI)  12775 -0.6 -2.3  -1.5           +2.5
  sign-off   hold  shift_ff register data (D) 2907  -0.4 -4.3  -2.2           +9.1
  sign-off   hold  shift_ff macro inputs      745   -0.0 -4.3  -3.0           +14.8
  open timer hold  shift_ff from input ports  605   -7.4 -7.5  -7.5           +2.7
  open timer hold  shift_ff scan inputs (SI)  12775 -0.0 -0.1  -0.0           +0.1
  open timer hold  shift_ff register data (D) 2907  +0.5 -0.3  -0.1           +9.5
  open timer hold  shift_ff macro inputs      745   +1.2 -0.2  -0.1           +17.2
  ========== ===== ======== ================= ===== ==== ===== ============== =====
  
  Margin that the correlation calls for (the most by which the timer reads less slack than the flow, rounded up to 1 ps):
  
  ========== ===== ================= ==========
  Timer      Check Endpoints         Margin, ps
  ========== ===== ================= ==========
  open timer hold  from input ports  8
  open timer hold  macro inputs      1
  open timer hold  register data (D) 1
  open timer hold  scan inputs (SI)  1
  open timer setup macro inputs      0
  open timer setup register data (D) 1
  sign-off   hold  from input ports  9
  sign-off   hold  macro inputs      5
  sign-off   hold  register data (D) 5
  sign-off   hold  scan inputs (SI)  3
  sign-off   setup macro inputs      0
  sign-off   setup register data (D) 0
  ========== ===== ================= ==========

On run 8, sign-off read one macro input 3.6 ps above the flow at setup (the least of four), so the -4 ps
setup aim is at its edge there; the flow's own setup slack stayed at +14.1 ps after the eco, and sign-off's
at +22.8 ps. The input-port paths in shift read up to 7.5 ps under the flow in the open timer and 8.0 ps in
sign-off, within their 11 ps.

Cells by kind
-------------

``make cell-kinds`` (scripts/cell_kinds.py) on the synthesized netlist and on each routed netlist:

=============== ========= =========== ===========
Kind            Synthesis Release 1.0 Release 1.1
=============== ========= =========== ===========
Logic           34,918    37,044      36,869
Registers       13,497    13,497      13,497
Clock tree      263       1,245       1,245
Hold buffers    0         7,124       1,408
Port buffers    0         359         359
Spares          0         870         870
Ties            2         34          34
Placed cells    48,680    60,008      54,282
=============== ========= =========== ===========

Logic counts repair buffers and rebuilt logic, the scan-enable tree (602 buffers) among them; the clock
tree counts the clock buffers, the clock gates and the clock multiplexers; spares count the 780 spare cells
and their 90 ties. The release 1.0 column counts its 165 unlisted hold buffers as hold buffers, where the
flow's list had left them among the logic.

The target of at most 2,000 hold buffers and under 2% of cell area is met (1,408, 0.97%). Placed cells are
54,282 against the requirements' about 50,000: the synthesized netlist already has 48,680, and the spare
cells (870), the clock tree (982 buffers), the port buffers (359), the repairs (1,951 logic cells) and the
hold buffers add the rest. Each of these is held by a requirement or a check: the spares by the spare-cell
requirement, the port buffers by the electrical check, the hold buffers left by real misses at the ports
and macros.
