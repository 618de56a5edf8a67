# Gonbad-ADR

Gonbad-ADR is the automatic defect re-detection engine of a defect-review SEM image computer,
built as one flat ASAP7 hard macro (`gonbad_adr`). It takes a 256 x 256 frame on a 128-bit
AXI4-Stream input, finds the cell pitch from the frame's projections, scores the 32 x 32 repeat
vectors around it by exact normalized cross-correlation on 11 lanes, and returns the winning
vector and the eight 8 x 8 blocks with the largest difference from the frame's two repeats on a
64-bit AXI4-Stream output. Configuration is AHB-Lite on a 400 MHz fabric clock; the core runs at
1.35 GHz. A 256-bit pass-through bus crosses the block with two register stages.

![placed layout](runs/placed.png)

The specification is in `doc/` (`plan.rst`, `interface.rst`, `integration.rst`,
`design_review.rst`); run records are in `runs/`; the tools and their versions are listed in
`tools/README.rst`.

## Targets and results

The figures come from the commit named in each row. The design is **not signed off**: it has
reached placement and global route, and no whole sign-off run has been made yet.

| Target (statement of work) | Measured | Run, commit |
|---|---|---|
| Core clock 1.35 GHz (740.7 ps), SS 0.63 V 100 C, OCV, 25 ps setup uncertainty | placed WNS +12.7 ps, TNS 0 (ideal clocks) | runs/placement.rst, ecfa60c |
| Fabric clock 400 MHz, 75 ps uncertainty | placed slack above 500 ps | runs/placement.rst, ecfa60c |
| Hold at SS and FF, 8 ps uncertainty | not yet measured | |
| Frame at most 38,000 cycles at 11 lanes | see the bench figure below | |
| About 82,000 cells, LANES 5 to 11 | 93,033 cells at LANES = 11 (72,879 at 5, 82,450 at 8) | runs/area.rst, 8969f58 |
| 19 SRAM macros | 16 x 256x128, 1 x 128x64, 2 x 256x32 | runs/area.rst |
| Outline 1.4 : 1 at 56% starting utilization | 314.874 x 224.910 um core, 55.9% computed, 56.7% placed | runs/area.rst, runs/placement.rst |
| SLVT at most 25% of cells | 10.3% at synthesis | runs/area.rst, 8969f58 |
| Signals on M1 to M7, grid on M8 and M9 | set in the flow; not yet routed | |
| Static IR drop within 3% per rail | not yet measured | |
| Global-route overflow | 189 edges, to be 0 before detailed routing | runs/placement.rst, ecfa60c |
| Scan: 24 balanced chains | 24 chains of 788 to 789 flip-flops | runs/placement.rst, ecfa60c |

## Building and testing

The test command, which `.ci/run` calls, is `make ci`. It runs the model's tests, checks that the
generated cases are current, lints the RTL, runs the testbench through the sign-off command
(`signoff run signoff/gonbad_adr.toml --only lock,design,bench`), synthesizes, runs the layout
flow through global route, checks the floorplan and scan rules and runs the early sign-off on the
placed layout.

Other targets: `make synth`, `make flow-grt`, `make flow-figures`, `make flow-image`,
`make signoff` (the whole sign-off on the final layout).

Tools needed: the sign-off command `signoff`, OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ASAP7 platform, OpenROAD, Yosys, Verilator, KLayout, Python 3 with numpy and pytest, and the
synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`.

## Status

Closed: specification, reference model and cases, full-size RTL, testbench, constraints by mode,
synthesis, floorplan, power grid, scan stitching, placement and global route.

Open: zero global-route overflow, designed clock tree, hold repair, detailed routing, GDS,
hand-off views, the whole sign-off run, coverage and mutants, gate-level simulation,
equivalence, IR drop and power.
