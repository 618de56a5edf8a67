# Gonbad-ADR

Gonbad-ADR is the automatic defect re-detection engine of a defect-review SEM image computer,
built as one flat ASAP7 hard macro (`gonbad_adr`). It takes a 256 x 256 frame on a 128-bit
AXI4-Stream input, finds the cell pitch from the frame's projections, scores the 32 x 32 repeat
vectors around it by exact normalized cross-correlation on 8 lanes, and returns the winning
vector and the eight 8 x 8 blocks with the largest difference from the frame's two repeats on a
64-bit AXI4-Stream output. Configuration is AHB-Lite on a 400 MHz fabric clock, and the core
runs at 1.35 GHz. A 256-bit pass-through bus crosses the block with two register stages.

![routed layout](runs/routed.png)

The specification is in `doc/` (`plan.rst`, `interface.rst`, `integration.rst`,
`design_review.rst`), with the statement of work's report in `doc/report.rst`, the release
notes in `doc/release.rst` and the small hand-off views in `views/`. The run records are in
`runs/`, and the tools with their versions and the step each one runs are listed in
`tools/README.rst`.

## Release

Release 1.0 is commit 829d92b, whose layout is that of the flow at 6d2c788. `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of that commit, with an empty `build/`, rebuilt
synthesis, layout and views from the committed files and ended in `SIGNOFF PASS gonbad_adr: 31
passed; not applicable: frozen, antenna, levels`, with its figures equal to the record and the
project's own checks passing. It took 1 hour 28 minutes on this machine (15 cores), and the
machine's memory in use peaked at 27.8 GB, its largest process at 17.2 GB (runs/signoff.rst,
section Release run). The release notes, with the views' checksums, the listed misses and the
known weaknesses, are in `doc/release.rst`.

## Targets and results

The figures are those of the whole sign-off run made with `--record` on the final layout (the
flow at 6d2c788, RTL at 28d13a3), recorded in runs/signoff.rst and runs/signoff.csv, unless the
row names another run.

| Target (statement of work) | Measured | Run |
|---|---|---|
| Core clock 1.35 GHz (740.7 ps) at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty | setup slack +24.5 ps at SS, +114.5 ps at TT, +164.7 ps at FF | whole sign-off run 2 |
| Hold at every corner, 8 ps uncertainty | hold slack +7.2 ps at FF, +20.6 ps at SS, +12.0 ps at TT | whole sign-off run 2 |
| Fabric clock 400 MHz, 75 ps setup uncertainty | met (in the slack figures above) | whole sign-off run 2 |
| Scan shift at 200 MHz on 24 balanced chains, full scan | setup +2.25 ns at SS, hold as in func; 24 chains of 721 to 722 flip-flops, 17,326 scan flip-flops; chain flush passes | whole sign-off run 2; `make chain-flush` on the final layout |
| Clock gating | 15 clock gates (8 lanes and 7 units) | runs/area.rst |
| Port delays (frame 333 ps, pass-through 407 ps, AHB-Lite 1.25 and 1.1 ns, result 296 ps) | as specified (sdc check); worst port setup slack +22.3 ps at SS, on the frame inputs | whole sign-off run 2; `make port-slack` |
| Frame at most 46,192 cycles at 8 lanes (38,000 at 11 lanes plus one pass) | 44,027 cycles | whole sign-off run 2, goals |
| About 82,000 cells, LANES 5 to 11 | 82,450 at synthesis with LANES = 8; 95,353 standard cells after repair, clock tree and hold repair | whole sign-off run 2 |
| Outline 1.4 : 1 at 56% starting utilization, die area at most 69,300 um² | core 307.692 x 219.780 um (56.0%), die 311.472 x 222.480 um = 69,296 um²; 57.3% routed | whole sign-off run 2, goals; `make layout-figures` |
| Edges: frame north, result and AHB-Lite south, pass-through west to east | as specified | floorplan check; doc/pins.rst |
| SLVT at most 25% of cells | 10.7% | `make layout-figures` on the final layout |
| Static IR drop within 3% per rail | VDD 1.71%, VSS 1.94% at 185.2 mW | whole sign-off run 2, ir (runs/power.rst) |
| Signals on M1 to M7, grid on M8 and M9 | routed so; 0 router violations; DRC clean on the sampled windows | whole sign-off run 2 |
| Bank-to-lane and pass-through setup slack and wire length; overflow in the central third | +24.5 ps and +65.1 ps; 0 overflow on every layer | doc/report.rst |
| Clock latency, skew and clock-pin slew (60 ps at TT) | mean register arrival 310.5 ps at SS, skew 32.1 ps, port skew 14.9 ps, slew 24.6 ps | whole sign-off run 2 |

## Building and testing

The test command, which `.ci/run` calls, is `make ci`. It runs the model's tests, checks that
the generated cases are current, lints the RTL, runs the testbench, short runs of the bench at
5 and 11 lanes, coverage and mutants through the sign-off command, synthesizes, runs the layout
flow through detailed routing, checks the floorplan and scan rules, runs the early sign-off on
the placed layout and proves the routed netlist equal to the RTL. It took 16 minutes in a fresh
clone with an empty home folder at commit 1c83a3b.

`make signoff` rebuilds everything from the committed files (synthesis, the layout to GDS, the
views), runs the whole sign-off and then the project's own checks (`make checks`: four-state
simulation, equivalence, chain flush, layout figures, the statement of work's report, the check
of the fast Liberty view, hold buffers by class). `make signoff SIGNOFF_FLAGS=--release` applies
the release bars. Other targets: `make synth`, `make flow-final` (to GDS), `make views` (GDS,
LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/views/`; `make views-only
FINAL_DIR=DIR` builds them from a given layout without the flow, and `make views-copy` copies
the small ones to `views/`), `make random-start` (every bench run on the RTL from random
starts) and `make bench-lanes`.

Tools needed: the sign-off command `signoff`, which is the project's sign-off,
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys, Verilator,
KLayout, Python 3 with numpy and pytest, and the synthesis, layout, simulation and equivalence
tools listed in `tools/README.rst`.

## RTL freeze

The RTL is frozen at the content of commit 28d13a3 (`rtl/`). It was declared first at ecee146
with 11 lanes. The lane count was then set to 8 (acae4f8), because 11 lanes were 13% over the
statement of work's size (review finding LR-1), and the assertions were given the reset
condition that they need for runs from random starts (28d13a3, LR-7), which leaves the
synthesized netlist unchanged. The outline was fixed with the lane count: die 311.472 x
222.480 um. After freeze an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit.

## Status

The block is signed off: whole sign-off run 2 on the final layout ended in SIGNOFF PASS with
30 checks passed and four not applicable (frozen, antenna, levels, and record, which that run
wrote), the release run above passed 31 with the release bars, and `signoff/pending` is empty. The project's own checks (chain flush, four-state
simulation, equivalence, layout figures, port slack, hold buffers, the check of the fast Liberty
view, the statement of work's report) pass on the same layout.

Closed: specification, reference model and 34 cases, full-size RTL at 8 lanes with short bench
runs at 5 and 11, testbench (ten runs, coverage 99.8% of lines and 99.4% of branches, mutants 28
of 30 and 18 of 20, three planted faults caught), constraints by mode, synthesis, floorplan,
power grid, scan, placement, clock tree, routing, the ECO stage after routing, GDS, hand-off
views with their checks, integration notes and the statement of work's report. Each review
finding (DR-1 to DR-9, SR-1 to SR-5, LW-1 to LW-3, LR-1 to LR-9) stands in
`doc/design_review.rst` with its fix and the test or run that covers it.

Open and listed: four mutant survivors that no port value shows (LW-3, runs/mutants.rst); the
weaknesses of `doc/release.rst`, among them the pass-through hold buffers, the tree depth that
the gated trees of two units set, the typical-only SRAM timing views, and the three memory
wrappers and models that repeat each other's code.
