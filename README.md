# Dunlin-BIA slice

bia_slice is one slice of the beamlet image assembler of a multi-beam inspection image processor: 32
beamlets, two warp lanes, ten SRAM macros and about 59,000 placed cells in ASAP7 at a 1.0 GHz core clock.
It takes 16-pixel raster runs from the detector readout, places every pixel in a 64 x 32 pixel mosaic
window with sub-pixel accuracy through each beamlet's distortion grid, splats it into eight tile banks,
and sends finished mosaic rows to the frame-store writer. The RTL, testbench, constraints, layout flow
and sign-off configuration in this repository take it from SystemVerilog to GDS.

![Routed layout: tables at the west, banks north and south in pin-to-pin pairs](doc/images/layout.png)

## Targets and results

The block is signed off: the whole sign-off run SO-2 at commit b2f9788, on the layout that `make final`
builds at that commit (run 4 in runs/runs.rst), ended SIGNOFF PASS with 28 checks passed, and every
check of the project's own passed on the same layout (`make own-checks`). runs/signoff.csv holds that
run's figures and runs/signoff_excerpt.txt its summary lines. `make signoff` from a clean clone
rebuilt the same final DEF byte for byte and passed again in 21 minutes (runs/runs.rst).

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Sustained workload | at least 1.6 pixels a cycle | 1.777 | bench workload, SO-2 | met |
| Setup, SS 0.63 V 100 C, 5% OCV | slack at least 0 | +22.0 ps | SO-2 slack | met |
| Hold, SS and FF 0.77 V 0 C, both modes | slack at least 0 | +9.3 ps (func, FF) | SO-2 slack | met |
| Insertion delay, every sink of every clock | at most 350 ps | 271.3 ps (clk_scan, SS) | make clocks, run 4 | met |
| Skew among unscheduled sinks | at most 80 ps | 28.8 ps (clk_core, SS) | make clocks, run 4 | met |
| Scheduled sinks against plan | within 15 ps | 9.3 ps (bank_write, SS) | make clocks, run 4 | met |
| Hold buffers | under 8% of cell area | 5.40% | check-shares, run 4 | met |
| SLVT share of cells | at most 32% | 7.9% | check-shares, run 4 | met |
| Static IR drop per rail | at most 3% | 2.18% (VDD, 15.3 mV at 83.7 mW) | SO-2 ir, bumps as doc/integration.rst states | met |
| Outline | 1.4:1 from 53% starting utilization | 173.664 x 124.032 um (1.400) | check-shares | met |
| Cells | about 50,000 placed | 59,055 placed, 48,861 synthesized | SO-2 placement, size | at LANES = 2 |

## What is closed and what is open

The RTL is frozen at commit ad3b3fb, its last change; later RTL changes need a reason from a report, a
review or a failing test. The outline that 53% starting utilization of that netlist gives at 1.4:1 is a
die of 173.664 x 124.032 um (21,540 um2), with a core of 169.344 x 119.610 um.

Closed by SO-2: lock, design, bench (12 runs), coverage (99.4% of lines, 98.1% of branches), mutants
(30 of 30, and 19 of 20 in control logic, the survivor proven equivalent by `make formal`), gate simulation of the synthesized and final netlists, size,
equivalence, RTL match, structure, crossings, placement, macros, grid, routing (no violation), power,
IR drop, DRC, LVS, corners, parasitics, slack in both modes at SS, TT and FF, clocks, electrical rules,
constraints, exceptions and goals. Closed by the project's own checks: insertion delay, skew and the
schedule at SS, TT and FF, hold-buffer and SLVT shares, the outline ratio, the floorplan and scan
targets, the scan shift through all 16 chains, the four-state check and the hand-off views.
signoff/pending is therefore empty and absent.

The schedule needed an ECO: the routed clock tree's mean came 11 ps below the trial tree's estimate
from which the plan was taken, so nine bank clock pins got one buffer each on the routed database
(runs/clock_eco.rst). The IR figure holds only with the bump grid aligned to the block's edges as the
integration notes state; shifted by half a pitch it read 3.66%.

Still open, as weaknesses rather than misses: power and IR rest on typical-only macro views and are estimates; the
testbench's scoreboard and the Python reference model have not been run side by side on one stream;
sign-off's DRC ran on 47 of 234 windows, as it does by default.

## Building

The block's test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the function checks of sign-off (lock, design, bench, coverage, mutants), the flow through placement with
its checks (constraints that match nothing, unconstrained endpoints, macros, supplies, the floorplan and
scan targets, each seen to fail on a bad input), the equivalence of the placed netlist with the RTL, and
the early sign-off on the placed DEF. It ends with a line `N passed, N failed`.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in build/bia_slice/synth |
| `make place` | floorplan, scan swap, power grid, scan stitching, placement, each saved as a database |
| `make final` | clock tree, routing, GDS, final DEF, netlist and SPEF in build/bia_slice/final |
| `make clocks` | insertion, skew and schedule report at SS, TT and FF in both modes |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes and the schedule |
| `make signoff` | the whole sign-off run and the project's own checks |
| `make model` | the Murphi models of the bank pipeline and the ring handshake (needs Debian's rumur) |
| `make formal` | the proof that the drain's surviving fill-flag mutant is equivalent (needs SymbiYosys and Yosys's slang frontend) |

Each stage reruns only when the content of its inputs changes. build/ may be a link to a cache folder.

## Tools

The project needs `signoff`, the sign-off command, which judges what the flow builds; only its verdict
SIGNOFF PASS is sign-off. Synthesis, place and route, simulation and equivalence run on the tools
that tools/README.rst names, with their versions; every file that names them is kept in tools/.
OpenROAD, KLayout, Verilator and Python 3 do the rest. The ASAP7 platform comes from the installed flow
scripts ($FLOW_HOME).

## Documents

- doc/spec.rst: the specification, with the floorplan, clocking, skew schedule and power plan
- doc/interface.rst: ports, registers, the ring frame, programming rules and every meeting of requests
- doc/design_review.rst: the review findings and the test or run that covers each
- doc/verification.rst: the bench runs, the models and what each check covers
- doc/integration.rst: notes for chip integration and the hand-off views
- runs/runs.rst: the table of runs and a record of each run that decided something
- signoff/pending: every miss of the last sign-off run with its figure (absent while nothing is open)
