# Dunlin-BIA slice

bia_slice is one slice of the beamlet image assembler of a multi-beam inspection image processor: 32
beamlets, two warp lanes, ten SRAM macros and about 60,000 placed cells in ASAP7 at a 1.0 GHz core clock.
It takes 16-pixel raster runs from the detector readout, places every pixel in a 64 x 32 pixel mosaic
window with sub-pixel accuracy through each beamlet's distortion grid, splats it into eight tile banks,
and sends finished mosaic rows to the frame-store writer. The RTL, testbench, constraints, layout flow
and sign-off configuration in this repository take it from SystemVerilog to GDS and to the views that
chip integration takes.

![Routed layout: tables at the west, banks north and south in pin-to-pin pairs](doc/images/layout.png)

## Release 1.0

Release 1.0 is commit 361d484. Its layout is the one that `make final` builds at commit cd80105, whose
flow inputs the release keeps. Its figures come from the whole sign-off run SO-3 at commit 5b635b1
(runs/signoff_excerpt.txt, runs/signoff.csv) and from the project's own checks on the same layout (run 6
in runs/runs.rst). From a clean clone of the release commit, `make signoff` rebuilt a byte-identical
final DEF and passed every project check and sign-off (SIGNOFF PASS), `signoff run --release` ended
SIGNOFF PASS with nothing pending, and `make handoff` built and checked every view (runs/release.rst).
Later commits add records, documents and the fill-flag proof (`make formal`), and change no flow input.
doc/release.rst lists what the release holds and its known limitations.

## Targets and results

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Sustained workload | at least 1.6 pixels a cycle | 1.777 | bench workload, SO-3 | met |
| Setup, SS 0.63 V 100 C, 5% OCV | slack at least 0 | +23.4 ps | SO-3 slack | met |
| Hold, SS, TT and FF, both modes | slack at least 0 | +6.0 ps (shift, FF) | SO-3 slack | met |
| Insertion delay, every sink of every clock | at most 350 ps | 274.6 ps (clk_scan, SS) | make clocks, run 6 | met |
| Skew among unscheduled sinks | at most 80 ps | 31.7 ps (SS) | make clocks, run 6 | met |
| Scheduled sinks against plan | within 15 ps | 13.5 ps (bank_loop, shift, SS) | make clocks, run 6 | met |
| Hold buffers | under 8% of cell area | 5.44% | check-shares, run 6 | met |
| SLVT share of cells | at most 32% | 8.7% | check-shares, run 6 | met |
| Static IR drop per rail, every bump offset | at most 3% | 2.91% (VSS, 20.4 mV, worst of 51 offsets) | SO-3 ir; runs/ir_alignment.rst | met |
| Outline | 1.4:1, at most 21,540 um2 | 173.664 x 124.032 um (1.400, 21,540 um2) | SO-3 placement, goals | met |
| Cells | about 50,000 placed | 60,008 placed, 48,680 synthesized | SO-3 placement, size | at LANES = 2 |

Power in steady traffic is 87.2 mW at TT (SO-3 power), 71.3 mW of it in the macros, whose views are
estimates (doc/integration.rst, Power).

## What is closed and what is open

Closed by SO-3 (SIGNOFF PASS, 28 checks): lock, design, bench (12 runs), coverage (99.4% of lines, 98.3%
of branches), mutants (30 of 30, and 19 of 20 in control logic), gate simulation of the synthesized and
final netlists, size, equivalence, RTL match, structure, crossings, placement, macros, grid, routing (no
violation), power, IR drop at the worst bump offset, DRC, LVS (metal and vias traced to the cells' pins,
since the kit has no LVS deck), corners, parasitics, slack in both modes at SS, TT and FF, clocks,
electrical rules, constraints, the SDC, exceptions and goals. Closed by the project's own checks
(`make own-checks`, run 6): insertion delay, skew and the schedule of every clock at SS, TT and FF in
both modes, the hold-buffer and SLVT shares, the outline ratio, the floorplan and scan targets, the scan
shift through all 16 chains, the four-state check, and the hand-off views with their stand-alone
constraints and the abstract against the block. No check is pending (signoff/pending does
not exist).

Release 1.0 differs from the first signed-off layout (SO-2) in these points:
- The IR limit holds at each of the 51 bump offsets of the study, which sample the whole range of
  offsets, not only at an aligned one. The M8 and M9 straps are wider, the M7 straps twice as dense, and
  each macro has M6 straps of its own.
- Each macro port's clock is gated by its enable.
- Power and IR drop are taken from the steady traffic of the workload run.
- The layout carries 870 spare cells (780 spares and 90 ties) for metal-only ECOs.
- The hand-off constraints are plain SDC.
- The reference model and the bench's scoreboard are compared in CI.

Rows P1 to P6 and G1 to G6 of doc/design_review.rst give the findings behind these points.

Open, as weaknesses rather than misses:
- One control mutant survives sign-off's draw (the clear term of the drain's fill flags, rtl/drain.sv line
  390). `make formal` proves it equivalent in the drain's context (doc/verification.rst), which sign-off's
  own proof leaves undecided, so sign-off still counts 19 of 20.
- Power and IR rest on typical-only macro views, with the requirements' macro figures added on top.
- The IR study sampled 51 offsets, not every one, and the worst leaves 0.09 points of margin.
- Sign-off's DRC ran on 47 of the die's 234 windows, as it does by default.
- The equivalence and RTL match checks compare mode func only, and the RTL match rests 381 of its 41,984
  compare points on 20,000 random cycles rather than a proof (notes of the equiv and rtl checks in SO-3).
- Shift-mode power is not measured, because no bench run toggles clk_scan.
- In mode shift at FF, timed flat with the clock gates' test enables opened, scan_in[12] has -1.3 ps of
  hold against its 0 ps minimum input delay; sign-off's slack check passes shift at +6.0 ps, and the
  timing view reads +1.2 ps there (doc/integration.rst, Hand-off views).
- The simulators draw different stimulus from one seed, so the local and sign-off runs differ in their
  random inputs (doc/verification.rst).

## Building

The block's test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the function checks of sign-off (lock, design, bench, coverage, mutants), the comparison of the
reference model with the bench's streams, the flow through the spare cells with its checks (constraints
that match nothing, unconstrained endpoints, macros, supplies, the floorplan and scan targets, each seen
to fail on a bad input), the equivalence of the placed netlist with the RTL, and the early sign-off on
the placed DEF with the spare cells. It ends with a line `N passed, N failed`.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in build/bia_slice/synth |
| `make place` | floorplan, scan swap, power grid, scan stitching, placement, each saved as a database |
| `make spares` | spare cells for metal-only ECOs over the lanes, crossbar, drain and ring node |
| `make final` | clock tree, routing, the clock ECO, GDS, final DEF, netlist and SPEF in build/bia_slice/final |
| `make clocks` | insertion, skew and schedule of every clock at SS, TT and FF in each mode |
| `make handoff` | GDS, LEF, Liberty of both modes at SS, TT and FF, netlist, SPEF, plain SDC of both modes at each corner, the schedule with its achieved arrivals and the spare-cell list, each checked |
| `make signoff` | the whole sign-off run and the project's own checks |
| `make ir-study` | sign-off's ir check at every bump offset of the study, with a table; `make bumps` takes the worst |
| `make formal` | the proof that the surviving control mutant changes no output of the drain (SymbiYosys) |
| `make model` | the Murphi models of the bank pipeline and the ring handshake (needs Debian's rumur) |
| `make model-compare` | the workload, random and edges runs with their streams dumped, compared with the reference model |

Each stage reruns only when the content of its inputs changes. build/ may be a link to a cache folder.

## Tools

The project needs `signoff`, the sign-off command, which judges what the flow builds; only its verdict
SIGNOFF PASS is sign-off. Synthesis, place and route, simulation and equivalence run on the tools that
tools/README.rst names, with their versions; every file that names them is kept in tools/. OpenROAD,
KLayout, Verilator and Python 3 do the rest. The ASAP7 platform comes from the installed flow scripts
($FLOW_HOME).

## Documents

- doc/spec.rst: the specification, with the floorplan, spare cells, clocking, skew schedule, power and grid
- doc/interface.rst: ports, registers, the ring frame, programming rules and every meeting of requests
- doc/design_review.rst: the review findings and the test or run that covers each
- doc/verification.rst: the bench runs, the models and what each check covers
- doc/integration.rst: notes for chip integration and the hand-off views
- doc/release.rst: release 1.0, its figures and its known limitations
- runs/runs.rst: the table of runs and a record of each run that decided something
