# Dunlin-BIA slice

bia_slice is one slice of the beamlet image assembler of a multi-beam inspection image processor: 32
beamlets, two warp lanes, ten SRAM macros and about 54,000 placed cells in ASAP7 at a 1.0 GHz core clock.
It takes 16-pixel raster runs from the detector readout, places every pixel in a 64 x 32 pixel mosaic
window with sub-pixel accuracy through each beamlet's distortion grid, splats it into eight tile banks,
and sends finished mosaic rows to the frame-store writer. The RTL, testbench, constraints, layout flow
and sign-off configuration in this repository take it from SystemVerilog to GDS and to the views that
chip integration takes.

![Routed layout: tables at the west, banks north and south in pin-to-pin pairs](doc/images/layout.png)

## Releases

Release 1.2 is commit 7559243. It adds STATUS bit 3, `dropped`, a sticky summary of the three drop counters, as a metal-only
ECO on release 1.1's routed database: 16 spare cells of one group and 37 nets on M1 to M6, with no cell
added, removed, resized or moved, and the base layers, M7 to M9 and the grid unchanged. The frozen RTL,
bench, model and flow stay as release 1.1 has them; the functional change is the patch set of eco/eco1/,
and `make eco` builds the ECO'd layout in build/bia_slice_eco1/. Its figures come from the whole sign-off
run SO-5 of signoff/bia_slice_eco1.toml at commit 5c91f3e (runs/signoff_excerpt_eco1.txt, runs/signoff.csv)
and from the project's own checks on the same layout (run 9 in runs/runs.rst); runs/eco1.rst records the
ECO, and doc/release.rst gives the change, the masks that change and the limitations. From a clean clone
of the release commit, `make signoff` rebuilt both final DEFs byte-identical and ended SIGNOFF PASS for
both configurations with every project check passing, `signoff run signoff/bia_slice_eco1.toml
--release` ended SIGNOFF PASS with nothing pending, and `make handoff` had every view of both releases
built and checked (runs/release.rst). Later commits add records only.

Release 1.1 is commit 3c17bfc, the hold and area recovery of release 1.0: the scan chains follow the
clock tree, hold is repaired with margins measured against sign-off and the open timer, and the hold
buffers fell from 7,124 to 1,408. It changes no RTL, port, outline, supply or constraint. Its layout is
the one that `make final` builds at commit d12b587 and at the release commit (run 8 in runs/runs.rst);
its figures come from the whole sign-off run SO-4 at commit d12b587 (runs/signoff_excerpt.txt,
runs/signoff.csv) and from the project's own checks on the same layout. From a clean clone of the release
commit, `make signoff` rebuilt a byte-identical final DEF, passed every project check and ended SIGNOFF
PASS, `signoff run --release` ended SIGNOFF PASS with nothing pending, and `make handoff` had every view
built and checked (runs/release.rst). Later commits add records and documents (the IR drop of release 1.1
at the worst bump offset and around it) and change no flow input. doc/release.rst gives what changed and
why, the figures beside release 1.0's, and the limitations.

Release 1.0 is commit 361d484, built and checked from a clean clone of that commit (runs/release.rst,
SO-3); a clone checked out there still builds it.

## Targets and results

| Target | Limit | Release 1.2 (SO-5, run 9) | Release 1.1 (SO-4, run 8) | Release 1.0 (SO-3, run 6) | Status |
|---|---|---|---|---|---|
| Sustained workload | at least 1.6 pixels a cycle | 1.777 | 1.777 | 1.777 | met |
| Setup, SS 0.63 V 100 C, 5% OCV | slack at least 0 | +22.8 ps | +22.8 ps | +23.4 ps | met |
| Hold, SS, TT and FF, both modes | slack at least 0 | +6.9 ps (FF) | +6.9 ps (FF) | +6.0 ps (shift, FF) | met |
| Hold, flat, clock gates opened, every mode and corner (make flat-timing) | slack at least 0 | +7.0 ps; +16.9 ps at the scan inputs | +6.9 ps; +17.2 ps at the scan inputs | -1.3 ps at scan_in[12] | met in 1.1 and 1.2 |
| Insertion delay, every sink of every clock (make clocks) | at most 350 ps | 274.5 ps (clk_scan, SS) | 274.0 ps (clk_scan, SS) | 274.6 ps | met |
| Skew among unscheduled sinks (make clocks) | at most 80 ps | 32.5 ps (SS) | 32.4 ps (SS) | 31.7 ps | met |
| Scheduled sinks against plan (make clocks) | within 15 ps | 13.3 ps (bank_loop, shift, SS) | 12.9 ps (bank_loop, shift, SS) | 13.5 ps | met |
| Hold buffers, release 1.1 target | at most 2,000 and under 2% of cell area | 1,408, 0.97% | 1,408, 0.97% | 7,124, 5.58% | met |
| Hold buffers, flow limit (check-shares) | under 8% of cell area | 0.97% | 0.97% | 5.58% | met |
| SLVT share of cells (check-shares) | at most 32% | 10.8% | 10.8% | 8.7% | met |
| Static IR drop per rail, worst bump offset | at most 3% | 2.91% (VSS, 20.3 mV) | 2.91% (VSS, 20.3 mV) | 2.91% (VSS, 20.4 mV) | met |
| Outline | 1.4:1, at most 21,540 um2 | the same | 173.664 x 124.032 um (1.400, 21,540 um2) | the same | met |
| Cells | about 50,000 placed | 54,282 placed (16 spares in use) | 54,282 placed, 48,680 synthesized | 60,008 placed | at LANES = 2 |
| ECO, no cell added, removed, resized or moved (frozen, goals) | 0 of each | 0, 0, 0, 0; 37 nets rerouted | n/a | n/a | met |
| ECO, base layers, pins, outline, clock tree but the flag's sink (frozen) | unchanged | unchanged; M1 to M6 change | n/a | n/a | met |

Release 1.2's synthesized netlist, the patched RTL's, has 50,478 cells; it serves as the reference of
the ECO's equivalence check, and the layout keeps release 1.1's cells. Release 1.0's hold-buffer count
takes all 7,124 of its hold buffers; its flow list gave 6,959 (5.44%),
missing those of the setup repair's own hold pass (runs/hold_census.rst). Power in steady traffic is
87.0 mW at TT (87.2 in release 1.0), 71.3 mW of it in the macros, whose views are estimates; leakage is
1.41 mW at TT and 2.11 mW at SS (doc/integration.rst, Power).

## What is closed and what is open

Release 1.2 is closed by SO-5 (SIGNOFF PASS, 30 checks: those of SO-4 below, and frozen against release
1.1's final DEF and the ten faults of the flag's wrong-rule variants) and by the project's own checks on
its layout (`make eco-own-checks`, run 9): the unit bench of cfg_regs and the caught variants of both
benches, the clocks, shares, the scan shift through release 1.2's chains, flat timing, the four-state
check on the patched sources and the hand-off views.

Release 1.1 is closed by SO-4 (SIGNOFF PASS, 28 checks): lock, design, bench (12 runs), coverage (99.4% of lines, 98.3%
of branches), mutants (30 of 30, and 19 of 20 in control logic), gate simulation of the synthesized and
final netlists, size, equivalence, RTL match, structure, crossings, placement, macros, grid, routing (no
violation), power, IR drop at the worst bump offset, DRC, LVS (metal and vias traced to the cells' pins,
since the kit has no LVS deck), corners, parasitics, slack in both modes at SS, TT and FF, clocks,
electrical rules, constraints, the SDC, exceptions and goals. Closed by the project's own checks
(`make own-checks`, run 8): insertion delay, skew and the schedule of every clock at SS, TT and FF in
both modes, the hold-buffer and SLVT shares, the outline ratio, the floorplan and scan targets, the scan
shift through all 16 chains in their clock-tree order, the flat timing of every mode and corner in the
open timer with the clock gates opened, the four-state check, and the hand-off views with their
stand-alone constraints and the abstract against the block. No check is pending (signoff/pending does
not exist).

Release 1.1 differs from release 1.0 in these points (runs/hold_census.rst, runs/worst_paths.rst):
- The scan chains are re-stitched along the clock tree after it is built: 12,726 of 13,475 scan steps
  within one leaf buffer, 267 across gate branches or units. A step across branches is padded at its SI pin
  alone, and no hold cell lies on a functional path.
- Hold repair keeps 5 ps, and 11 ps on input-port paths in mode shift, from the correlation of the flow's
  slack with sign-off's and the open timer's; the eco stage repairs hold again on the extracted wires.
- Hold repair uses the kit's hold cells, and setup repair after the tree aims at -4 ps.

Release 1.0 differs from the first signed-off layout (SO-2) in the IR limit at every bump offset (wider
M8 and M9 straps, denser M7, M6 over each macro), the macro port clock gates, power from steady traffic,
870 spare cells, plain SDC hand-off constraints and the model comparison in CI; rows P1 to P6 and G1 to
G6 of doc/design_review.rst give the findings behind these points.

Open, as weaknesses rather than misses:
- Release 1.2's router adds its branches on M1 to M6, since it routes anew a net with wires above its
  top layer and the nets that the flag taps reach M6; four attempts to hold it lower failed
  (runs/eco1.rst). M7 to M9 and the base layers are unchanged.
- With LANES = 2 no beat is dropped for its beamlet number, so the block's bench cannot reach the beat
  term of STATUS.dropped; the unit bench of cfg_regs checks it (doc/verification.rst).
- Release 1.2's test patterns are not generated; the scan shift through its chains is simulated.
- Two more draws of sign-off's mutants check on release 1.2 (seeds 2 and 3) passed the bars but left 13
  survivors in release 1.1's logic, none in the new logic; they are not answered yet (runs/eco1.rst).
- Placed cells are 54,282 against about 50,000. The synthesized netlist has 48,680; spares, the clock
  tree, port buffers, repairs and 1,408 hold buffers add the rest, each held by a requirement, a check or a
  real hold miss (runs/hold_census.rst, Cells by kind).
- One control mutant survives sign-off's draw (the clear term of the drain's fill flags, rtl/drain.sv line
  390). `make formal` proves it equivalent in the drain's context (doc/verification.rst), which sign-off's
  own proof leaves undecided, so sign-off still counts 19 of 20.
- Power and IR rest on typical-only macro views, with the requirements' macro figures added on top.
- The IR study sampled 51 offsets on release 1.0's layout, not every one; release 1.1 was re-run at the
  worst of them and 13 around it (runs/ir_alignment.rst), and the worst leaves 0.09 points of margin.
- Sign-off's DRC ran on 47 of the die's 234 windows, as it does by default; for release 1.2 two more
  seeds drew five windows over the ECO's wires, and the router's own check covered the whole block.
- The equivalence and RTL match checks compare mode func only, and the RTL match rests 381 of its 41,984
  compare points on 20,000 random cycles rather than a proof (notes of the equiv and rtl checks).
- Shift-mode power is not measured, because no bench run toggles clk_scan.
- The setup aim of -4 ps rests on sign-off reading setup at least 3.6 ps above the flow on run 8 (3.9 on
  release 1.0); the flow's own setup slack after the eco is +14.1 ps, so no endpoint is near that edge.
- The simulators draw different stimulus from one seed, so the local and sign-off runs differ in their
  random inputs (doc/verification.rst).

## Building

The block's test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the function checks of sign-off (lock, design, bench, coverage, mutants), the comparison of the
reference model with the bench's streams, the flow through the spare cells with its checks (constraints
that match nothing, unconstrained endpoints, macros, supplies, the floorplan and scan targets, each seen
to fail on a bad input), the equivalence of the placed netlist with the RTL, and the early sign-off on
the placed DEF with the spare cells, and the same function checks of release 1.2's configuration on
the patched copy of the sources. It ends with a line `N passed, N failed`.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in build/bia_slice/synth |
| `make place` | floorplan, scan swap, power grid, scan stitching, placement, each saved as a database |
| `make spares` | spare cells for metal-only ECOs over the lanes, crossbar, drain and ring node |
| `make final` | clock tree, routing, the clock ECO, GDS, final DEF, netlist and SPEF in build/bia_slice/final |
| `make clocks` | insertion, skew and schedule of every clock at SS, TT and FF in each mode |
| `make handoff` | GDS, LEF, Liberty of both modes at SS, TT and FF, netlist, SPEF, plain SDC of both modes at each corner, the schedule with its achieved arrivals and the spare-cell list, each checked, for release 1.1 and (`make eco-handoff`) release 1.2 |
| `make signoff` | the whole sign-off run and the project's own checks, of release 1.1 and then of release 1.2 |
| `make eco-src`, `make eco-synth` | the patched copy of the sources for release 1.2 in build/bia_slice_eco1/src, and its synthesis |
| `make eco` | release 1.2: the ECO of STATUS.dropped on release 1.1's final database, with its views in build/bia_slice_eco1/final |
| `make eco-own-checks`, `make eco-signoff` | the project's checks on release 1.2, and those with the sign-off run of signoff/bia_slice_eco1.toml |
| `make eco-unit`, `make eco-unit-faults`, `make eco-bench-faults` | the unit bench of the flag, and the wrong-rule variants that it and the block's bench must catch |
| `make eco-picture` | the picture of the ECO's region (doc/images/eco1.png) |
| `make ir-study` | sign-off's ir check at every bump offset of the study, with a table; `make bumps` takes the worst |
| `make hold-census` | hold buffers by class, with the slack correlation against a sign-off run (`CENSUS_SIGNOFF`) and the open timer (`CENSUS_FLAT`) |
| `make flat-timing` | every mode and corner in the open timer with the clock gates opened, held to 0 ps (a project check) |
| `make worst-paths`, `make cell-kinds`, `make leakage-ss` | the worst sign-off paths, placed cells by kind, leakage at SS |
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
- doc/release.rst: releases 1.2, 1.1 and 1.0, their figures and their known limitations
- runs/runs.rst: the table of runs and a record of each run that decided something; runs/eco1.rst
  records release 1.2's ECO
