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

Release 1.2 is the current release: the block of release 1.1 (same function, clocks, outline,
pin positions, port budgets and targets) with islands of spare cells in its base layers, so
that a later change can be made in the metal and via layers alone, and hand-off views for every
corner. Its layout is that of the flow at d9c47d9 and its views those of e093001. Whole
sign-off run 4 on that layout ended in `SIGNOFF PASS gonbad_adr: 30 passed; not applicable:
frozen, antenna, levels, record` (runs/signoff.rst). The release commit is d9a0bf8: `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout of it with an empty `build/` ended in
`SIGNOFF PASS gonbad_adr: 31 passed; not applicable: frozen, antenna, levels`, with every own
check passing, in 1 hour 48 minutes on this machine (15 cores); memory in use peaked at 21.5 GB,
the largest process at 13.6 GB (runs/signoff.rst, section Release 1.2). What changed since
release 1.1:

- Spare cells: 153 islands of 20 cells (inverters and buffers of two strengths, NAND2, NOR2,
  AO21, OA21, XOR2, XNOR2, AO22 as a multiplexer, AND4, a scan flip-flop, TIEHI, and three TIELO
  that tie the inputs) on a 22 um grid, every flip-flop within 22.5 um of a spare of each kind;
  3,060 cells, 2.15% of the standard-cell area, 9 uW of leakage (`flow/spare_cells.tcl`, plan
  section Spare cells, runs/spares.rst, `make spare-check`). The plan's section was reviewed
  before the flow changed (findings SC-1 to SC-10 in doc/design_review.rst).
- SDC views for each mode at SS, TT and FF, each with that corner's clock arrivals (finding
  RV-1), and Liberty views at SS, TT and FF whose output tables take the chip's load alone
  (RV-2); `make view-timing` and `make liberty-check` compare them at every corner.

Release 1.1 is commit 56846c2 (layout of the flow at ea22c3f) and release 1.0 commit 829d92b
(layout of the flow at 6d2c788). Each is rebuilt by `make signoff SIGNOFF_FLAGS=--release` in a
clean checkout of its commit with an empty `build/`; those runs ended in `SIGNOFF PASS
gonbad_adr: 31 passed; not applicable: frozen, antenna, levels` in 1 hour 40 minutes and 1 hour
28 minutes on this machine (runs/signoff.rst). The release notes of all three releases, with the
views' checksums, the listed misses and the known weaknesses, are in `doc/release.rst`.

## Targets and results

The figures are those of whole sign-off run 4, made with `--record` on the final layout of
release 1.2 (the flow at d9c47d9, RTL at f21a163), recorded in runs/signoff.rst and
runs/signoff.csv, unless the row names another run. Release 1.1's figure is given where it
changed.

| Target (statement of work) | Measured | Run |
|---|---|---|
| Core clock 1.35 GHz (740.7 ps) at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty | setup slack +19.6 ps at SS (1.1: +15.4), +123.0 ps at TT, +173.0 ps at FF | whole sign-off run 4 |
| Hold at every corner, 8 ps uncertainty | hold slack +7.2 ps at FF (1.1: +8.0), +18.2 ps at SS, +12.8 ps at TT | whole sign-off run 4 |
| Fabric clock 400 MHz, 75 ps setup uncertainty | met (in the slack figures above) | whole sign-off run 4 |
| Scan shift at 200 MHz on 24 balanced chains, full scan | setup +2.24 ns at SS, hold as in func; 24 chains of 721 to 722 flip-flops, 17,326 scan flip-flops (the 153 spare scan flip-flops are in no chain); chain flush passes | whole sign-off run 4; `make chain-flush` on the final layout |
| Clock gating | 35 clock gates (8 lanes, 7 units, 16 bank read registers, 3 network window groups, the result data) | doc/plan.rst, section Clock gates |
| Port delays (frame 333 ps, pass-through 407 ps, AHB-Lite 1.25 and 1.1 ns, result 296 ps) | as specified (sdc check); worst port setup slack +26.0 ps at SS, on the frame inputs (1.1: +13.1) | whole sign-off run 4; `make port-slack` (doc/integration.rst) |
| Frame at most 46,192 cycles at 8 lanes (38,000 at 11 lanes plus one pass) | 44,027 cycles | whole sign-off run 4, goals |
| About 82,000 cells, LANES 5 to 11 | 78,416 at synthesis with LANES = 8; 95,857 standard cells after repair, clock tree and hold repair, of them 3,060 spare cells (1.1: 92,714, no spares) | whole sign-off run 4; `make spare-check` |
| Outline 1.4 : 1 at 56% starting utilization, die area at most 69,300 um² | core 307.692 x 219.780 um (56.0% at the floorplan), die 311.472 x 222.480 um = 69,296 um²; 57.3% routed with the spares, 56.9% without | whole sign-off run 4, goals; `make spare-check` |
| Edges: frame north, result and AHB-Lite south, pass-through west to east | as specified; pins at release 1.0's positions | floorplan check; doc/pins.rst |
| SLVT at most 25% of cells | 8.3%, with the 306 SLVT spare cells (1.1: 7.7%) | `make layout-figures` on the final layout |
| Static IR drop within 3% per rail | VDD 1.68%, VSS 1.94% at 178.1 mW | whole sign-off run 4, ir |
| Power (goal since release 1.1: standard cells at most 39.0 mW) | sign-off `power_mw` 178.13 mW, which counts the SRAMs twice: their views' own 72.9 mW and the statement of work's 68.5 mW; standard cells 36.69 mW (1.1: 36.05), of it 0.009 mW spare cells; the block with the statement of work's SRAM estimates standing for the SRAMs 105.19 mW (1.1: 104.55) | whole sign-off run 4, power and goals; `make power-table` (runs/power.rst) |
| Signals on M1 to M7, grid on M8 and M9 | routed so; 0 router violations; DRC clean on the sampled windows | whole sign-off run 4 |
| Bank-to-lane and pass-through setup slack and wire length; overflow in the central third | +17.5 ps and +83.6 ps; 0 overflow on every layer | doc/report.rst |
| Clock latency, skew and clock-pin slew (60 ps at TT) | mean register arrival 328.5 ps at SS (1.1: 322.9), skew 52.4 ps (1.1: 45.6), port skew 25.7 ps (1.1: 19.1), slew 25.0 ps | whole sign-off run 4 |

## Building and testing

The test command, which `.ci/run` calls, is `make ci`. It runs the model's tests, checks that
the generated cases are current, lints the RTL, runs the testbench, short runs of the bench at
5 and 11 lanes, coverage and mutants through the sign-off command, synthesizes, runs the layout
flow through detailed routing, checks the floorplan and scan rules, runs the early sign-off on
the placed layout and proves the routed netlist equal to the RTL. It passed in 18 minutes in a
fresh clone with an empty home folder at commit e093001 (the flow and views of release 1.2; later
commits change records, documents and the power table's script).

`make signoff` rebuilds everything from the committed files (synthesis, the layout to GDS, the
views), runs the whole sign-off and then the project's own checks (`make checks`: four-state
simulation, equivalence, chain flush, layout figures, the statement of work's report, the check
of the Liberty views at SS, TT and FF, the SDC views' timing at every corner, hold buffers by
class, the spare cells). `make power-table` sorts the sign-off's power by class and unit. `make
signoff SIGNOFF_FLAGS=--release` applies the release bars. Other targets: `make synth`, `make
flow-final` (to GDS), `make views` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the
SDC of each mode at each corner in `build/views/`; `make views-only
FINAL_DIR=DIR` builds them from a given layout without the flow, and `make views-copy` copies
the small ones to `views/`), `make random-start` (every bench run on the RTL from random
starts) and `make bench-lanes`.

Tools needed: the sign-off command `signoff`, which is the project's sign-off,
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD, Yosys, Verilator,
KLayout, Python 3 with numpy and pytest, and the synthesis, layout, simulation and equivalence
tools listed in `tools/README.rst`.

## RTL freeze

The RTL was frozen at the content of commit 28d13a3 (`rtl/`) for release 1.0. It was declared
first at ecee146 with 11 lanes. The lane count was then set to 8 (acae4f8), because 11 lanes
were 13% over the statement of work's size (review finding LR-1), and the assertions were given
the reset condition that they need for runs from random starts (28d13a3, LR-7), which leaves the
synthesized netlist unchanged. The outline was fixed with the lane count: die 311.472 x
222.480 um. After freeze an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit. Release 1.1 changed the RTL once, at f21a163, for the power
table of release 1.0's sign-off: clock gates on the bank read, network window and result data
registers, with the same ports, cycle counts and outputs; it was reviewed as a change to the
architecture (doc/design_review.rst, reviews of release 1.1), and the locked testbench passes
on it unchanged. Release 1.2 leaves the RTL as it is: the spare cells are added by
the layout flow.

## Status

Release 1.2 is signed off on its final layout: whole sign-off run 4 ended in SIGNOFF PASS with
30 checks passed and four not applicable (frozen, antenna, levels, and record, which that run
wrote), with the power goal met (36.69 mW of standard cells against at most 39.0), and
`signoff/pending` is empty. The project's own checks (four-state simulation, equivalence, chain
flush, layout figures, the statement of work's report, the Liberty checks at SS, TT and FF, the
SDC view timing, hold buffers by class, the spare check, power table, port slack) pass on the
same layout, and the release run from a clean checkout of d9a0bf8 passed 31 checks with the
release bars. The figures of this README come from the layout of the flow at d9c47d9 and the
views of e093001; later commits change records and documents only.

Closed: specification, reference model and 34 cases, full-size RTL at 8 lanes with short bench
runs at 5 and 11, testbench (ten runs, coverage 99.8% of lines and 99.4% of branches, mutants 28
of 30 and 18 of 20, three planted faults caught), constraints by mode, synthesis, floorplan,
power grid, scan, placement, clock tree with clock gating of the registers that hold, spare
cells, routing, the repair stages after routing, GDS, hand-off views for every corner with their
checks, integration notes, the statement of work's report and the power table. Each review
finding (DR-1 to DR-9, SR-1 to SR-5, LW-1 to LW-3, LR-1 to LR-9, PR-1 to PR-4, PR1-R1 to
PR1-R7, SC-1 to SC-10, RV-1 to RV-3) stands in `doc/design_review.rst` with its fix and the test
or run that covers it, or as open.

Open and listed: four mutant survivors that no port value shows (LW-3, runs/mutants.rst and
runs/signoff.rst run 4); PR1-R4 (the window gates repeat the network gate's enable term in
their own module); SC-3 (the spare cells serve no function, kept as asked for changes in metal);
RV-3 (the Liberty views' input arcs follow the data slew less than flat timing, so the chip
keeps a hold margin at the inputs); the weaknesses of `doc/release.rst`, among them the delay
that a spare adds at the distance bar, the larger clock tree of release 1.2 (tree power 7.54 to
8.32 mW, skew 45.6 to 52.4 ps), the pass-through hold buffers, the typical-only SRAM timing
views, and the three memory wrappers and models that repeat each other's code.
