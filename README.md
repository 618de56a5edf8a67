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

Release 1.1 is the current release: the same block, clocks, outline, pin positions, port
budgets and function as release 1.0, with the standard cells' power cut from 43.44 to 36.05 mW
(sign-off goal at most 39.0 mW). Its layout is that of the flow at ea22c3f; the release commit
is 56846c2. `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of 56846c2 with an
empty `build/` ended in `SIGNOFF PASS gonbad_adr: 31 passed; not applicable: frozen, antenna,
levels`, with every own check passing, in 1 hour 40 minutes on this machine (15 cores); memory
in use peaked at 21.9 GB, the largest process at 13.8 GB (runs/signoff.rst, section Release
1.1). What changed since release 1.0:

- Clock gates on registers that hold their value (RTL change after freeze, for the power table
  of release 1.0's sign-off): each frame bank's read register, the alignment network's window
  registers and the result buffer's data registers, 20 gates more, 35 in all
  (doc/design_review.rst, the two reviews of release 1.1).
- Each clock gate moved to the centre of its registers before the tree is built.
- Threshold voltage recovery after the hold repair (SLVT 10.7% to 7.7% of cells), and slew repair
  of the scan enable tree on the extracted wires.
- Every signal pin placed where release 1.0's abstract has it (`flow/pin_positions.tsv`).
- Own checks added: the SDC views timed against the block's constraints (`make view-timing`),
  the slow Liberty view against flat timing at SS (`make liberty-check`), and the power table
  (`make power-table`); the statement of work's report names its layout itself.

Release 1.0 is commit 829d92b, whose layout is that of the flow at 6d2c788. It is rebuilt by
`make signoff SIGNOFF_FLAGS=--release` in a clean checkout of that commit, with an empty
`build/`; that run ended in `SIGNOFF PASS gonbad_adr: 31 passed; not applicable: frozen,
antenna, levels` in 1 hour 28 minutes on this machine (runs/signoff.rst, section Release 1.0).
The release notes of both releases, with the views' checksums, the listed misses and the known
weaknesses, are in `doc/release.rst`.

## Targets and results

The figures are those of whole sign-off run 3, made with `--record` on the final layout of
release 1.1 (the flow at ea22c3f, RTL at f21a163), recorded in runs/signoff.rst and
runs/signoff.csv, unless the row names another run. Release 1.0's figure is given where it
changed.

| Target (statement of work) | Measured | Run |
|---|---|---|
| Core clock 1.35 GHz (740.7 ps) at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty | setup slack +15.4 ps at SS (1.0: +24.5), +115.3 ps at TT, +165.7 ps at FF | whole sign-off run 3 |
| Hold at every corner, 8 ps uncertainty | hold slack +8.0 ps at FF (1.0: +7.2), +23.9 ps at SS, +13.9 ps at TT | whole sign-off run 3 |
| Fabric clock 400 MHz, 75 ps setup uncertainty | met (in the slack figures above) | whole sign-off run 3 |
| Scan shift at 200 MHz on 24 balanced chains, full scan | setup +2.24 ns at SS, hold as in func; 24 chains of 721 to 722 flip-flops, 17,326 scan flip-flops; chain flush passes | whole sign-off run 3; `make chain-flush` on the final layout |
| Clock gating | 35 clock gates (8 lanes, 7 units, 16 bank read registers, 3 network window groups, the result data) (1.0: 15) | doc/plan.rst, section Clock gates |
| Port delays (frame 333 ps, pass-through 407 ps, AHB-Lite 1.25 and 1.1 ns, result 296 ps) | as specified (sdc check); worst port setup slack +13.1 ps at SS, on the frame inputs | whole sign-off run 3; `make port-slack` (doc/integration.rst) |
| Frame at most 46,192 cycles at 8 lanes (38,000 at 11 lanes plus one pass) | 44,027 cycles | whole sign-off run 3, goals |
| About 82,000 cells, LANES 5 to 11 | 78,416 at synthesis with LANES = 8 (1.0: 82,450; the gated registers lost their hold multiplexers); 92,714 standard cells after repair, clock tree and hold repair (1.0: 95,353) | whole sign-off run 3 |
| Outline 1.4 : 1 at 56% starting utilization, die area at most 69,300 um² | core 307.692 x 219.780 um (56.0%), die 311.472 x 222.480 um = 69,296 um²; 56.9% routed | whole sign-off run 3, goals; `make layout-figures` |
| Edges: frame north, result and AHB-Lite south, pass-through west to east | as specified; pins at release 1.0's positions | floorplan check; doc/pins.rst |
| SLVT at most 25% of cells | 7.7% (1.0: 10.7%) | `make layout-figures` on the final layout |
| Static IR drop within 3% per rail | VDD 1.67%, VSS 1.97% at 177.6 mW | whole sign-off run 3, ir (runs/power.rst) |
| Power (release 1.1 goal: standard cells at most 39.0 mW) | sign-off `power_mw` 177.58 mW (1.0: 185.15), which counts the SRAMs twice: their views' own 73.0 mW and the statement of work's 68.5 mW; standard cells 36.05 mW (1.0: 43.44); the block with the statement of work's SRAM estimates standing for the SRAMs 104.55 mW (1.0: 111.94) | whole sign-off run 3, power and goals; `make power-table` (runs/power.rst) |
| Signals on M1 to M7, grid on M8 and M9 | routed so; 0 router violations; DRC clean on the sampled windows | whole sign-off run 3 |
| Bank-to-lane and pass-through setup slack and wire length; overflow in the central third | +12.8 ps and +72.9 ps; 0 overflow on every layer | doc/report.rst |
| Clock latency, skew and clock-pin slew (60 ps at TT) | mean register arrival 322.9 ps at SS (1.0: 310.5), skew 45.6 ps (1.0: 32.1), port skew 19.1 ps, slew 23.0 ps | whole sign-off run 3 |

## Building and testing

The test command, which `.ci/run` calls, is `make ci`. It runs the model's tests, checks that
the generated cases are current, lints the RTL, runs the testbench, short runs of the bench at
5 and 11 lanes, coverage and mutants through the sign-off command, synthesizes, runs the layout
flow through detailed routing, checks the floorplan and scan rules, runs the early sign-off on
the placed layout and proves the routed netlist equal to the RTL. It passed in 18 minutes in a
fresh clone with an empty home folder at commit 798c203 (release 1.1's records; the RTL, flow
and Makefile as at the release commit 56846c2).

`make signoff` rebuilds everything from the committed files (synthesis, the layout to GDS, the
views), runs the whole sign-off and then the project's own checks (`make checks`: four-state
simulation, equivalence, chain flush, layout figures, the statement of work's report, the check
of the Liberty views at FF and SS, the SDC views' timing, hold buffers by class). `make power-table` sorts the
sign-off's power by class and unit. `make signoff SIGNOFF_FLAGS=--release` applies the release
bars. Other targets: `make synth`, `make flow-final` (to GDS), `make views` (GDS,
LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/views/`; `make views-only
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
on it unchanged.

## Status

Release 1.1 is signed off on its final layout: whole sign-off run 3 ended in SIGNOFF PASS with
30 checks passed and four not applicable (frozen, antenna, levels, and record, which that run
wrote), with the power goal met (36.05 mW of standard cells against at most 39.0), and
`signoff/pending` is empty. The project's own checks (four-state simulation, equivalence, chain
flush, layout figures, the statement of work's report, the Liberty checks at FF and SS, the SDC
view timing, hold buffers by class, power table, port slack) pass on the same layout, and the
release run from a clean checkout of 56846c2 passed 31 checks with the release bars. The figures
of this README come from commit 56846c2's layout; later commits change records and documents
only.

Closed: specification, reference model and 34 cases, full-size RTL at 8 lanes with short bench
runs at 5 and 11, testbench (ten runs, coverage 99.8% of lines and 99.4% of branches, mutants 28
of 30 and 18 of 20, three planted faults caught), constraints by mode, synthesis, floorplan,
power grid, scan, placement, clock tree with clock gating of the registers that hold, routing,
the repair stages after routing, GDS, hand-off views with their checks, integration notes, the
statement of work's report and the power table. Each review finding (DR-1 to DR-9, SR-1 to
SR-5, LW-1 to LW-3, LR-1 to LR-9, PR-1 to PR-4, PR1-R1 to PR1-R7) stands in
`doc/design_review.rst` with its fix and the test or run that covers it, or as open.

Open and listed: four mutant survivors that no port value shows (LW-3, runs/mutants.rst and
runs/signoff.rst run 3); PR1-R4 (the window gates repeat the network gate's enable term in
their own module); the weaknesses of `doc/release.rst`, among them the pass-through hold
buffers, the tree depth that the gated trees set (now `u_colproj`'s), the mean clock arrival
12 ps later and the skew 13 ps wider than at release 1.0, the slow Liberty view's agreement with
flat timing at 3.49 ps against a tolerance of 3.5 ps, the typical-only SRAM timing views, and
the three memory wrappers and models that repeat each other's code.
