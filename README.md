# Gonbad-ADR

Gonbad-ADR is the automatic defect re-detection engine of a defect-review SEM image computer,
built as one flat ASAP7 hard macro (`gonbad_adr`). It takes a 256 x 256 frame on a 128-bit
AXI4-Stream input, finds the cell pitch from the frame's projections, scores the 32 x 32 repeat
vectors around it by exact normalized cross-correlation on 11 lanes, and returns the winning
vector and the eight 8 x 8 blocks with the largest difference from the frame's two repeats on a
64-bit AXI4-Stream output. Configuration is AHB-Lite on a 400 MHz fabric clock, and the core
runs at 1.35 GHz. A 256-bit pass-through bus crosses the block with two register stages.

![routed layout](runs/routed.png)

The specification is in `doc/` (`plan.rst`, `interface.rst`, `integration.rst`,
`design_review.rst`), with the statement of work's report in `doc/report.rst` and the small
hand-off views in `views/`. The run records are in `runs/`, and the tools with their versions and
the step each one runs are listed in `tools/README.rst`.

## Targets and results

The design is **not signed off**. The whole sign-off run on the routed layout passed 24 checks,
DRC, LVS, timing in both modes and gate-level simulation among them, and ended in FAIL on five
(runs/signoff.rst). Structure, placement and crossings were mended in the next layout and pass
there in a run of those checks alone; a whole run on that layout has not been made. The static
drop on VSS, 3.10% against 3%, and the record of figures, which needs a whole run with
`--record`, are open and listed in `signoff/pending`. Layout A is the flow at
4d9eaa9, layout B the flow at c406684, both from the RTL at ecee146.

| Target (statement of work) | Measured | Run |
|---|---|---|
| Core clock 1.35 GHz (740.7 ps) at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty | setup slack +6.75 ps at SS, +106 ps at TT, +162 ps at FF | sign-off slack, layout A |
| Hold at every corner, 8 ps uncertainty | hold slack +1.0 ps at FF, +21.4 ps at SS, +12.4 ps at TT | sign-off slack, layout A |
| Scan shift at 200 MHz on both clocks | setup +2.26 ns at SS, hold as in func | sign-off slack, layout A |
| Fabric clock 400 MHz, 75 ps uncertainty | met (in the slack figures above) | sign-off slack, layout A |
| Frame at most 38,000 cycles at 11 lanes | 35,869 cycles | bench workload run, cb0a06b |
| About 82,000 cells, LANES 5 to 11 | 93,033 at synthesis with LANES = 11; 113,431 after repair and clock tree | runs/area.rst, runs/route.rst |
| Outline 1.4 : 1 at 56% starting utilization | core 314.874 x 224.910 um (55.9%), die 318.654 x 227.610 um; 58% routed | runs/area.rst, runs/route.rst |
| SLVT at most 25% of cells | 12.2% | layout figures script, layout A |
| Static IR drop within 3% per rail | VDD 2.44%, **VSS 3.10% (over)** | sign-off ir, layout A (runs/signoff.rst) |
| Signals on M1 to M7, grid on M8 and M9 | routed so; 0 router violations | runs/route.rst |
| Global-route overflow in the central third | 0 on every layer | doc/report.rst, layout B |
| 24 balanced scan chains | 24 chains of 788 to 789 flip-flops; chain flush passes | runs/route.rst |
| Clock skew, latency, clock-pin slew (60 ps at TT) | skew 49 ps, latency 386 ps, slew 25.9 ps, port skew 22.5 ps | sign-off clocks, layout A |

## Building and testing

The test command, which `.ci/run` calls, is `make ci`. It runs the model's tests, checks that
the generated cases are current, lints the RTL, runs the testbench, coverage and mutants through
the sign-off command, synthesizes, runs the layout flow through detailed routing, checks the
floorplan and scan rules, runs the early sign-off on the placed layout and proves the routed
netlist equal to the RTL. It took 17 minutes on this machine.

Other targets: `make synth`, `make flow-final` (to GDS), `make views` (GDS, LEF, Liberty at SS
and FF, netlist, SPEF and SDC in `build/views/`; `make views-only FINAL_DIR=DIR` builds them from
a given layout without the flow, and `make views-copy` copies the small ones to `views/`),
`make checks` (four-state check, equivalence, chain flush, layout figures, the statement of
work's report, the check of the fast Liberty view) and `make signoff` (the views, the whole
sign-off and the checks).

Tools needed: the sign-off command `signoff`, OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ASAP7 platform, OpenROAD, Yosys, Verilator, KLayout, Python 3 with numpy and pytest, and the
synthesis, layout, simulation and equivalence tools listed in `tools/README.rst`.

## RTL freeze

The RTL is frozen at the content of commit ecee146 (`rtl/`), declared with the routed layout and
the first whole sign-off run. After freeze an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

## Status

Closed: specification, reference model and 31 cases, full-size RTL, testbench (ten runs,
coverage 99.8% of lines and 99.6% of branches, mutants 29 of 30 and 18 of 20), constraints by
mode, synthesis, floorplan, power grid, scan, placement, clock tree, global route without
overflow, detailed routing, GDS, hand-off views, equivalence.

Open: the VSS drop; a whole sign-off run on layout B; the items in `signoff/pending`; the three surviving
mutants that no port can show and the other weaknesses listed in `doc/design_review.rst`.
