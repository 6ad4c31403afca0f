# Dunlin-BIA slice

bia_slice is one slice of the beamlet image assembler of a multi-beam inspection image processor: 32
beamlets, two warp lanes, ten SRAM macros and about 59,000 placed cells in ASAP7 at a 1.0 GHz core clock.
It takes 16-pixel raster runs from the detector readout, places every pixel in a 64 x 32 pixel mosaic
window with sub-pixel accuracy through each beamlet's distortion grid, splats it into eight tile banks,
and sends finished mosaic rows to the frame-store writer. The RTL, testbench, constraints, layout flow
and sign-off configuration in this repository take it from SystemVerilog to GDS.

![Routed layout: tables at the west, banks north and south in pin-to-pin pairs](doc/images/layout.png)

## Targets and results

Figures come from the routed layout of `make final` at commit 537a265 (run 3 in runs/runs.rst) and
the whole sign-off run on it at commit eb56e37, recorded in runs/signoff.csv (SO-1 below), unless the row
says otherwise. Excerpts of that run's report are in runs/signoff_excerpt.txt.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Sustained workload | at least 1.6 pixels a cycle | 1.777 | bench workload, SO-1 | met |
| Setup, SS 0.63 V 100 C, 5% OCV | slack at least 0 | +22.0 ps | SO-1 slack | met |
| Hold, SS and FF 0.77 V 0 C | slack at least 0 | +12.3 ps (shift, FF) | SO-1 slack | met |
| Insertion delay, every sink of every clock | at most 350 ps | 271.3 ps (clk_scan, SS) | clock report, run 3 | met |
| Skew among unscheduled sinks | at most 80 ps | 28.8 ps (clk_core, SS) | clock report, run 3 | met |
| Scheduled sinks against plan | within 15 ps | 19.2 ps (bank_write, SS); 14.4 ps at TT, 13.6 ps at FF | clock report, run 3 | open |
| Hold buffers | under 8% of cell area | 5.40% | route report, run 3 | met |
| SLVT share of cells | at most 32% | 7.9% | route report, run 3 | met |
| Static IR drop per rail | at most 3% | 2.18% (VDD, 15.2 mV at 83.6 mW) | SO-1 ir, bumps aligned as doc/integration.rst states | met |
| Outline | 1.4:1 from 53% starting utilization | 173.664 x 124.032 um (1.40:1) | floorplan | met |
| Cells | about 50,000 placed | 59,046 placed, 48,861 synthesized | SO-1 placement, size | at LANES = 2 |

## What is closed and what is open

The RTL is frozen at commit ad3b3fb, its last change; later RTL changes need a reason from a report, a
review or a failing test. The outline that 53% starting utilization of that netlist gives at 1.4:1 is a
die of 173.664 x 124.032 um (21,540 um2), with a core of 169.344 x 119.610 um.

Closed, by the whole sign-off run SO-1, which ended SIGNOFF PASS: lock, design, bench (12 runs), coverage (99.4% of lines and 98.1% of
branches), mutants (30 of 30 and 19 of 20 in control logic), gate simulation of the synthesized and final netlists, size,
equivalence, RTL match, structure, crossings, placement, macros, grid, routing (no violation), power,
IR drop, DRC, LVS, corners, parasitics, slack in both modes at SS and FF, clocks, electrical rules,
constraints, exceptions and goals. The project's own checks pass for insertion delay and skew at SS,
TT and FF, hold-buffer and SLVT shares, the outline ratio, the floorplan and scan targets, the scan
shift through all 16 chains, the four-state check and the hand-off views.

Open, and listed in signoff/pending: the scheduled groups bank_read and bank_write land 18.6 and
19.2 ps before their planned arrival at SS, against a tolerance of 15 ps, because the routed clock tree's
mean is 11 ps below the placement estimate from which the plan was taken. Two attempts to bring the
estimate nearer the routed tree (arrivals on global routes, and another clock wire layer for the
estimate) changed nothing, since the estimator prices clock trunks by their routing layers. Because this own check
fails, the block is not signed off, although sign-off's own verdict is PASS. Also open, as weaknesses rather than misses: one surviving mutant in the
drain's fill flags (doc/verification.rst), the power and IR figures rest on typical-only macro views and
are estimates, and the testbench's scoreboard and the Python reference model have not been run side by
side on one stream.

## Building

The block's test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the function checks of sign-off (lock, design, bench, mutants), the flow through placement with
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
- signoff/pending: every miss of the last sign-off run with its figure
