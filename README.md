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

Release 1.3 is the current release: release 1.2's layout with change request CR-1 made in its
metal and via layers alone, by wiring up 14 of its spare cells. `CTRL.enable` now resets to 0,
so software writes it to 1 after each fabric reset before frames are taken, and the
framing-error count `FRAMES[31:16]` holds at 65,535 until the next core reset (doc/interface.rst,
section Change record; doc/integration.rst, section Release 1.3). Release 1.2's base layers,
pins, outline, clock tree and power grid are unchanged; the masks that differ are V1, M2, V2,
M3, V3 and M4. Whole sign-off run 5 on that layout, with the change's configuration
`signoff/gonbad_adr_cr1.toml`, ended in `SIGNOFF PASS gonbad_adr_cr1: 31 passed; not
applicable: antenna, levels, record` (runs/signoff.rst). The release commit is 4702345: `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout of it with an empty `build/` rebuilt
release 1.2's and release 1.3's layouts byte for byte and ended in `SIGNOFF PASS gonbad_adr_cr1:
32 passed; not applicable: antenna, levels`, with every own check passing, in 1 hour 55 minutes
on this machine (the second release run; the first had failed only on `faults`, which could not
copy the project on a full disk; runs/signoff.rst, Release run of release 1.3).
What changed since release 1.2:

- Change request CR-1 in the specification, the reference model and the testbench (two more
  runs, `enable_reset` and `error_count`, which fail on release 1.2's RTL; runs/mutants.rst).
- As the statement of work asks of a change made as an ECO, release 1.2's RTL, testbench and
  flow stay as they are in `rtl/`, `tb/` and `flow/`, and `make flow-final` rebuilds release
  1.2's layout byte for byte. The change's RTL and testbench are patches in `eco/`
  (`cr1_rtl.patch`, `cr1_tb.patch`) that `make eco-sources` applies to a copy, and the change is
  a script on release 1.2's routed database (`make eco-final`: `eco/edit.tcl`, `eco/cr1.tcl`,
  `eco/layout.tcl`, `eco/nets.py`), with its own sign-off configuration with the same limits, a
  `[frozen]` table and targets of its own. The 40 changed nets are routed on M2 to M4 with every
  other net's wires held, and a splice checks that no other net moved (plan, section Change
  request CR-1 in metal, reviewed as EC-1 to EC-10; runs/eco.rst).
- Proofs: the change's synthesized netlist equals its RTL and the changed netlist equals that
  netlist (`make eco-equiv`), and against release 1.2's netlist exactly the enable and the 16
  count registers differ (`make eco-equiv-fault`).
- The clock tree's growth in release 1.2 (RS-1) and the legaliser's displacement around the
  islands (RS-2) are measured (runs/spares.rst).

Release 1.2 is commit d9a0bf8 (layout of the flow at d9c47d9), release 1.1 commit 56846c2
(flow at ea22c3f) and release 1.0 commit 829d92b (flow at 6d2c788). Each is rebuilt by `make
signoff SIGNOFF_FLAGS=--release` in a clean checkout of its commit with an empty `build/`; those
runs ended in `SIGNOFF PASS gonbad_adr: 31 passed; not applicable: frozen, antenna, levels` in 1
hour 48 minutes, 1 hour 40 minutes and 1 hour 28 minutes on this machine (runs/signoff.rst). In
this tree, `make flow-final` still rebuilds release 1.2's layout, and `make base-signoff` signs
it off with `signoff/gonbad_adr.toml`; its views are `make views`. The release notes of all four
releases, with the views' checksums, the listed misses and the known weaknesses, are in
`doc/release.rst`.

## Targets and results

The figures are those of whole sign-off run 5, made with `--record` on release 1.3's layout
(`make eco-final` with the flow at 3ef6546 on release 1.2's layout; the change's RTL of
eco/cr1_rtl.patch), recorded in runs/signoff.rst and runs/signoff.csv, unless the row names
another run. Release 1.2's figure is given where it changed.

| Target (statement of work) | Measured | Run |
|---|---|---|
| Core clock 1.35 GHz (740.7 ps) at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty | setup slack +19.6 ps at SS, +123.1 ps at TT, +173.1 ps at FF; through the 40 changed nets +38.5 ps at SS | whole sign-off run 5; `make eco-slack` |
| Hold at every corner, 8 ps uncertainty | hold slack +7.2 ps at FF, +18.3 ps at SS, +12.8 ps at TT; through the changed nets +20.0 ps at FF | whole sign-off run 5; `make eco-slack` |
| Fabric clock 400 MHz, 75 ps setup uncertainty | met (in the slack figures above) | whole sign-off run 5 |
| Scan shift at 200 MHz on 24 balanced chains, full scan | setup +2.24 ns at SS, hold as in func; 24 chains of 721 to 722 flip-flops, 17,326 scan flip-flops (the 153 spare scan flip-flops are in no chain, none used by the change); chain flush passes | whole sign-off run 5; `make eco-checks` |
| Clock gating | 35 clock gates (8 lanes, 7 units, 16 bank read registers, 3 network window groups, the result data) | doc/plan.rst, section Clock gates |
| Port delays (frame 333 ps, pass-through 407 ps, AHB-Lite 1.25 and 1.1 ns, result 296 ps) | as specified (sdc check); worst port setup slack +26.0 ps at SS, on the frame inputs, at release 1.2 (the change touches no port path) | whole sign-off run 5; `make port-slack` on release 1.2 (doc/integration.rst) |
| Frame at most 46,192 cycles at 8 lanes (38,000 at 11 lanes plus one pass) | 44,027 cycles | whole sign-off run 5, goals |
| About 82,000 cells, LANES 5 to 11 | 78,551 in the change's synthesized netlist with LANES = 8 (1.2: 78,416); 95,857 standard cells in the layout, of them 3,060 spare cells, 14 used by the change | whole sign-off run 5; `make spare-check` |
| Outline 1.4 : 1 at 56% starting utilization, die area at most 69,300 um² | core 307.692 x 219.780 um (56.0% at the floorplan), die 311.472 x 222.480 um = 69,296 um²; 57.3% routed with the spares, 56.9% without | whole sign-off run 5, goals; `make spare-check` |
| Edges: frame north, result and AHB-Lite south, pass-through west to east | as specified; pins at release 1.0's positions | floorplan check; doc/pins.rst |
| SLVT at most 25% of cells | 8.3%, with the 306 SLVT spare cells | `make layout-figures` on release 1.3 |
| Static IR drop within 3% per rail | VDD 1.68%, VSS 1.94% at 178.1 mW | whole sign-off run 5, ir |
| Power (goal since release 1.1: standard cells at most 39.0 mW) | sign-off `power_mw` 178.12 mW, which counts the SRAMs twice: their views' own 72.9 mW and the statement of work's 68.5 mW; standard cells 36.67 mW (1.2: 36.69); the block with the statement of work's SRAM estimates standing for the SRAMs 105.19 mW at release 1.2 | whole sign-off run 5, power and goals; `make power-table` on release 1.2 (runs/power.rst) |
| Signals on M1 to M7, grid on M8 and M9 | routed so; the change on M2 to M4 alone, 0 router violations; DRC clean on the sampled windows | whole sign-off run 5 |
| Bank-to-lane and pass-through setup slack and wire length; overflow in the central third | +17.5 ps and +83.6 ps; 0 overflow on every layer | doc/report.rst (release 1.3's layout) |
| Clock latency, skew and clock-pin slew (60 ps at TT) | mean register arrival 328.5 ps at SS, port skew 18.7 ps in func and 25.7 ps in shift, slew 25.0 ps; the tree is release 1.2's | whole sign-off run 5 |

## Building and testing

The test command, which `.ci/run` calls, is `make ci`. It runs the model's tests, checks that
the generated cases are current, lints release 1.2's RTL, synthesizes it, runs the layout flow
to GDS, checks the floorplan and scan rules, runs the early sign-off on the placed layout and
proves the routed netlist equal to the RTL; then, on the change's copy (`make eco-ci`), it lints
the RTL, runs the testbench and short runs of it at 5 and 11 lanes, coverage and mutants through
the sign-off command, makes the change in metal, proves it (`eco-equiv`, `eco-equiv-fault`),
times the changed nets and shows the change's checks failing on bad inputs. It passed in 28
minutes in a fresh clone with an empty home folder at the release commit 4702345.

`make signoff` builds release 1.3 from the committed files (synthesis and layout of release 1.2,
the change's copy, synthesis and change in metal, the views), runs the change's whole sign-off
and then the project's own checks (`make eco-checks`: the change's proofs, the slack through the
changed nets, the change's record and the abstract against release 1.2's, four-state
simulation, chain flush, layout figures, the statement of work's report, the check of the
Liberty views at SS, TT and FF, the SDC views' timing at every corner, hold buffers by class,
the spare cells). `make signoff SIGNOFF_FLAGS=--release` applies the release bars. `make
base-signoff` does the same for release 1.2's layout with `signoff/gonbad_adr.toml`. Other
targets: `make synth` and `make flow-final` (release 1.2's netlist and layout), `make
eco-sources`, `make eco-synth` and `make eco-final` (the change's copy, netlist and layout in
`build/eco/`), `make eco-views` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC
of each mode at each corner in `build/eco/views/`; `make views-copy VIEWS_DIR=...` copies the
small ones to `views/`), `make power-table`, `make random-start`, and `make spare-tree` and
`make spare-legalise` (the measures of runs/spares.rst).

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
the layout flow. Release 1.3 changes the RTL for change request CR-1 (852c303), as a patch on
the frozen RTL that make applies to a copy, so that `rtl/` keeps release 1.2's RTL and release
1.2's layout is still rebuilt from it.

## Status

Release 1.3 is signed off on its layout: whole sign-off run 5 ended in SIGNOFF PASS with 31
checks passed, the change's `frozen` check among them, and three not applicable (antenna,
levels, and record, which that run wrote), with the power goal met (36.67 mW of standard cells
against at most 39.0) and the change's own targets met (no cell moved or resized, 14 renamed
spares, 40 nets rerouted); `signoff/pending` is empty. The change's own checks (`make
eco-checks`) pass on the same layout. The figures of this README come from release 1.3's layout
(the change of the flow at 3ef6546 on release 1.2's layout of the flow at d9c47d9) and the views
of cdf0bdb; later commits change records and documents only.

Closed: specification, reference model and 34 cases, full-size RTL at 8 lanes with short bench
runs at 5 and 11, testbench (12 runs, coverage 99.8% of lines and 99.4% of branches, mutants 28
of 30 and 18 of 20, three planted faults caught), constraints by mode, synthesis, floorplan,
power grid, scan, placement, clock tree with clock gating of the registers that hold, spare
cells, routing, the repair stages after routing, change request CR-1 in metal with its proofs
and record, GDS, hand-off views for every corner with their checks, integration notes, the
statement of work's report and the power table. Each review finding (DR-1 to DR-9, SR-1 to
SR-5, LW-1 to LW-3, LR-1 to LR-9, PR-1 to PR-4, PR1-R1 to PR1-R7, SC-1 to SC-10, RV-1 to RV-3,
RS-1 and RS-2, EC-1 to EC-10) stands in `doc/design_review.rst` with its fix and the test or run
that covers it, or as open.

Open and listed: EC-3 (after `hresetn` alone, a frame can start until the fabric's resend of
the configuration reaches the core, about 15 to 19 ns after the release; the interface
specification states it, and removing it needs a change request of its own); the direct proof
of the changed netlist against the change's RTL, which gave no answer (the proof goes through
the synthesized netlist); free spares over the 25 um bar near the three islands that the change
used (up to 33.2 um); the clock tree of release 1.2, whose cause is measured (RS-1) and whose
fix for a next base, islands after the tree step, was not tried; four mutant survivors that no
port value shows (LW-3, runs/mutants.rst); PR1-R4 (the window gates repeat the network gate's
enable term in their own module); SC-3 (the spare cells serve no function, kept as asked for
changes in metal); RV-3 (the Liberty views' input arcs follow the data slew less than flat
timing, so the chip keeps a hold margin at the inputs); the weaknesses of `doc/release.rst`,
among them the delay that a spare adds at the distance bar, the pass-through hold buffers, the
typical-only SRAM timing views, and the three memory wrappers and models that repeat each
other's code.
