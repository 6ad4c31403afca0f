# Dunlin-BIA slice

bia_slice is one slice of the beamlet image assembler of a multi-beam inspection image processor: 32
beamlets, two warp lanes, ten SRAM macros and about 54,000 placed cells in ASAP7, released at a 1.0 GHz
core clock, with a 1.2 GHz grade in preparation.
It takes 16-pixel raster runs from the detector readout, places every pixel in a 64 x 32 pixel mosaic
window with sub-pixel accuracy through each beamlet's distortion grid, splats it into eight tile banks,
and sends finished mosaic rows to the frame-store writer. The RTL, testbench, constraints, layout flow
and sign-off configuration in this repository take it from SystemVerilog to GDS and to the views that
chip integration takes.

![Routed layout: tables at the west, banks north and south in pin-to-pin pairs](doc/images/layout.png)

## Releases and what main holds

| Release | Commit | What it is | Figures |
|---|---|---|---|
| 1.2 | 7559243 | STATUS bit 3, `dropped`, as a metal-only ECO on release 1.1's routed database (16 spares, 37 nets on M1 to M6) | SO-5 at 5c91f3e, run 9 |
| 1.1 | 3c17bfc | hold and area recovery of release 1.0 (1,408 hold buffers instead of 7,124) | SO-4 at d12b587, run 8 |
| 1.0 | 361d484 | the first release | SO-3 at 5b635b1, run 6 |

Each release is built from its own release commit in a clean clone (doc/integration.rst, Building a
release); runs/release.rst records those builds, each of which rebuilt its final DEF byte-identical, passed
every project check and ended SIGNOFF PASS, with `signoff run --release` passing with nothing pending.
doc/release.rst gives each release's changes, figures and limitations.

Main now holds the first part of the 1.2 GHz grade, which is not a release and is not signed off:
release 1.2's function folded into the RTL, bench and model; constraints and design.json at 833 ps, with
every bound of one core period following the period and a placement check that fails on a longer one; a
bench that holds at 1.0 and 0.833 ns; the trials of the grade at 833 ps, the second on release
1.2's outline and pins (runs 10 and 11, runs/grade_trial.rst);
the grade's plan in doc/spec.rst (section 1.2 GHz grade) with its review rows in doc/design_review.rst;
the grid trials of the grade (runs/grid_grade.rst); and the answers to the extra mutant draws
(runs/mutants_seeds.rst). `make signoff` on main builds and judges the grade's layout, which has not been
closed yet, so its run is not part of this state.

### The 1.2 GHz grade at 833 ps

Figures of the trial on release 1.2's outline and pins (run 11, commit ac5cd07, runs/grade_trial.rst), of
the grid trials (runs/grid_grade.rst) and of the bench and sign-off function checks on main; no layout of
the grade was routed.

| Target | Limit | Grade, trial | Status |
|---|---|---|---|
| Sustained workload | at least 1.6 pixels a cycle | 1.777 at 0.833 ns (sign-off's bench check) | met in simulation |
| Setup at SS, placed, with the schedule's offsets (`make placed-timing`) | WNS at least 0 ps, aim +10 ps | +10.0 ps, no endpoint under 0 | met before retiming |
| Setup at SS on the trial tree (`make placed-trial`) | WNS at least +15 ps (the grade's exit rule) | -14.7 ps, 44 endpoints under 0 (row buffer, normalizers, lanes) | open, the retiming of the plan |
| Merge loop at SS on the trial tree (`make placed-trial`) | at least +41 ps at one cycle | +81.6 ps at the mean, +121.6 ps with the read group 40 ps early | met in the trial |
| Setup and hold after the tree stage's repair | at least 0 ps | +14.4 ps setup, +6.1 ps hold (FF) | met before routing |
| Hold buffers after the tree stage | at most 2,000 and under 2% of cell area | 571, 0.42% | met before routing |
| Insertion delay, trial tree | at most 350 ps | 286.2 ps (clk_scan, SS) | met in the trial |
| SLVT share of cells, trial tree | at most 32% | 15.8% | met in the trial |
| Static IR drop per rail, worst bump offset | at most 3% | 2.832% (VSS) and 2.775% (VDD) with macro figures scaled to 1.2 GHz and the grade's grid (v15), over the worst offsets of both rails and 23 neighbours; 2.679% with the locked figures; release 1.2's grid reads 3.488% and 3.298% | met in the study, not yet routed |
| Outline and pins (`make check-floorplan`) | release 1.2's | 173.664 x 124.032 um, 363 of 363 pins in place | met |
| Cells | about 50,000 placed | 55,888 after the tree stage, 50,957 synthesized | at LANES = 2 |

## Targets and results of the releases

Figures of each release, from the sign-off run and the runs named in the header.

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

The releases are closed, and the grade is open. For the grade, everything after the trial stays open:
the retiming of the plan (normalizers, lanes, retire bound), the clock tree with the early read group,
hold repair, routing, the grid of the grade in the flow, a whole sign-off run and the project's checks on
its layout. Its part 1 is closed by CI (`make ci`, which now holds the grade's bench and constraints)
and by the runs named above.

Release 1.2 is closed by SO-5 (SIGNOFF PASS, 30 checks: those of SO-4 below, and frozen against release
1.1's final DEF and the ten faults of the flag's wrong-rule variants) and by the project's own checks on
its layout (`make eco-own-checks` at its release commit, run 9): the unit bench of cfg_regs and the caught
variants of both benches, the clocks, shares, the scan shift through release 1.2's chains, flat timing,
the four-state check on the patched sources and the hand-off views.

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

Open in the grade's first part, as weaknesses:
- The trial's figures come from placement and the tree stage, without routing; the grade's grid was
  judged on release 1.2's routed layout for the ir check alone, and no routing under its straps was tried.
  Of release 1.2's wires, 4.7 mm on M7 (995 um of it clock), 736 um on M6 and 202 um on M5 lie on tracks
  that the grade's straps take (runs/grid_grade.rst, After the review).
- The grade's grid figures before the review (2.855%) were read with 24 VDD via arrays left out; the
  figures above are of the grid that replaced it. The offsets around 10.4 um by 6.8 um, where VDD reads
  2.775%, were run only at 10.4 um by 10 um.
- The early read group's clock-tree edit is planned but not built, so the trial trees clock the banks at
  the mean and the clock report of the tree stage misses the read group's plan.
- Slack moved by up to 55 ps between the two trial placements, so the plan keeps the run setup and retire
  bound changes in reserve.
- The bench-fault catch lines of clear_wins and counter_clear_loses name the sweep, not the meeting offset
  (doc/verification.rst).
- The sign-off faults check passed its ten faults at 0.833 ns in copies that lacked 748 built files over
  1 MB; each fault runs the bench or the unit bench, which build from the sources.

Open in the releases, as weaknesses rather than misses:
- Release 1.2's router adds its branches on M1 to M6, since it routes anew a net with wires above its
  top layer and the nets that the flag taps reach M6; four attempts to hold it lower failed
  (runs/eco1.rst). M7 to M9 and the base layers are unchanged.
- With LANES = 2 no beat is dropped for its beamlet number, so the block's bench cannot reach the beat
  term of STATUS.dropped; the unit bench of cfg_regs checks it (doc/verification.rst).
- Release 1.2's test patterns are not generated; the scan shift through its chains is simulated.
- Two more draws of sign-off's mutants check (seeds 2 and 3) left 13 survivors in release 1.1's logic.
  The extra bench tb/bia_extra_tb.sv catches six of them, `make formal-seeds` proves three equivalent and
  runs/mutants_seeds.rst argues the last four in writing; sign-off still counts those seven as survivors,
  since its own proofs stop undecided, and the four written arguments are checked by no tool.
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
- Shift-mode power is not measured, because no run of the block's bench toggles clk_scan (the extra bench's
  shift_mode run does, but sign-off's power check takes the workload run).
- The setup aim of -4 ps rests on sign-off reading setup at least 3.6 ps above the flow on run 8 (3.9 on
  release 1.0); the flow's own setup slack after the eco is +14.1 ps, so no endpoint is near that edge.
- The simulators draw different stimulus from one seed, so the local and sign-off runs differ in their
  random inputs (doc/verification.rst).

## Building

The block's test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the function checks of sign-off (lock, design, bench, coverage, mutants), the unit bench of
cfg_regs and the wrong-rule variants of STATUS.dropped at 1.0 and 0.833 ns, the comparison of the
reference model with the bench's streams, the flow through the spare cells with its checks (constraints
that match nothing, unconstrained endpoints, bounds longer than the core period, macros, supplies, the
floorplan and scan targets, each seen to fail on a bad input), the equivalence of the placed netlist with
the RTL, and the early sign-off on the placed DEF with the spare cells. It ends with a line `N passed, N
failed`.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in build/bia_slice/synth |
| `make place` | floorplan, scan swap, power grid, scan stitching, placement, each saved as a database |
| `make spares` | spare cells for metal-only ECOs over the lanes, crossbar, drain and ring node |
| `make final` | clock tree, routing, the clock ECO, GDS, final DEF, netlist and SPEF in build/bia_slice/final |
| `make clocks` | insertion, skew and schedule of every clock at SS, TT and FF in each mode |
| `make handoff` | GDS, LEF, Liberty of both modes at SS, TT and FF, netlist, SPEF, plain SDC of both modes at each corner, the schedule with its achieved arrivals and the spare-cell list, each checked |
| `make signoff` | the whole sign-off run and the project's own checks |
| `make placed-timing`, `make placed-trial` | placed timing at SS with the schedule's offsets as clock latencies (the grade's exit rule), and the trial tree by unit |
| `make placed-sweep`, `make trial-timing`, `make stage-cells` | the bank offsets' sweep, the write-port hold with a late wclk, cells by kind |
| `make unit`, `make unit-faults`, `make bench-faults-periods` | the unit bench of cfg_regs, and the wrong-rule variants of STATUS.dropped that it and the block's bench must catch |
| `make ir-study` | sign-off's ir check at every bump offset of the study, with a table; `make bumps` takes the worst |
| `make grade-grid`, `make grade-ir`, `make grade-ir-locked` | the grade's grid (`GRID_SET=grade`, flow/pdn_grid.tcl) rebuilt on a routed release 1.2 database given as `BUILD_DIR`, and sign-off's ir check at its 25 offsets with the macro figures scaled to 1.2 GHz, and with the locked figures; a study, never a sign-off |
| `make hold-census` | hold buffers by class, with the slack correlation against a sign-off run (`CENSUS_SIGNOFF`) and the open timer (`CENSUS_FLAT`) |
| `make flat-timing` | every mode and corner in the open timer with the clock gates opened, held to 0 ps (a project check) |
| `make worst-paths`, `make cell-kinds`, `make leakage-ss` | the worst sign-off paths, placed cells by kind, leakage at SS |
| `make formal`, `make formal-seeds` | the proofs that the surviving control mutant, and three survivors of the draws with seeds 2 and 3, change no output (SymbiYosys) |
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
  records release 1.2's ECO, runs/grade_trial.rst, runs/bench_periods.rst and runs/grid_grade.rst the
  grade's first part
