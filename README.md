# Gonbad-ADR

Gonbad-ADR is the automatic defect re-detection engine of a defect-review SEM image computer,
built as one flat ASAP7 hard macro (`gonbad_adr`). It takes a 256 x 256 frame on a 128-bit
AXI4-Stream input, finds the cell pitch from the frame's projections, scores the 32 x 32 repeat
vectors around it by exact normalized cross-correlation on 8 lanes, and returns the winning
vector and the eight 8 x 8 blocks with the largest difference from the frame's two repeats on a
64-bit AXI4-Stream output. Configuration is AHB-Lite on a 400 MHz fabric clock, and the core
runs at 1.5 GHz (releases 2.0 to 2.3; 1.35 GHz up to release 1.3). A 256-bit pass-through bus crosses
the block with two register stages.

![routed layout](runs/release22_routed.png)

The specification is in `doc/` (`plan.rst`, `interface.rst`, `integration.rst`,
`design_review.rst`), with the statement of work's report in `doc/report.rst`, the release
notes in `doc/release.rst` and the small hand-off views in `views/`. The run records are in
`runs/` (the speed grade's in `runs/speed.rst`), and the tools with their versions and the step
each one runs are listed in `tools/README.rst`.

## Release

Release 2.3 is the current release: release 2.2's layout with Liberty views whose clock-to-output
tables are written from flat timing of the layout. `flow/views.tcl` writes each clock-to-output
table of every output at every corner from the flat arrival at each of the output's eight loads
and the timing model writer's own change with the clock slew, in place of the writer's tables,
which lay above flat timing by an offset that differs from path to path and kept only some loads;
release 2.2's slow view failed `make liberty-check-SS` by 0.01 ps through them (integration notes,
section Views; runs/release23.rst). The RTL, testbench, constraints and flow are release 2.2's: `make
flow-final` gives release 2.2's DEF (SHA-256 `75a420b8...`) and netlist (`18d475e9...`) byte for
byte, and the SPEF, LEF and SDC views are unchanged. The interface specification and the
integration notes state the condition under which a pair of `FRAMES` and `LAST` reads matches
across a core reset (interface specification, sections Status and Change record). Its
configuration is `signoff/gonbad_adr_1500.toml`, the speed grade's limits. `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout of f1891df rebuilt the layout and the committed views
and ended in whole sign-off run 9, `SIGNOFF PASS gonbad_adr_1500: 30 passed; not applicable:
frozen, antenna, levels, record`, followed by every own check passing, `make liberty-check` at SS,
TT and FF among them (runs/signoff.rst); `signoff/pending` is empty. No release run (`make signoff
SIGNOFF_FLAGS=--release`) was made for release 2.3, so no release commit is named.

Release 2.2 is the 1.5 GHz block laid out again from RTL that holds change request CR-2 and one
mend of the register map: `STATUS.config_pending` reads 1 in every `hclk` cycle in which either
domain is in reset as seen on `hclk`, where release 2.1 returned 0x0000_0002 in the first cycle of
a core reset (runs/release22.rst). CR-2, which release 2.1 made in metal, is in `rtl/`, `tb/` and
`design.json`. Its layout is `make flow-final` of this tree with release 2.0's floorplan, grid,
clock tree and repair steps; its cells were placed and routed anew, and the outline and all 851
pins are release 1.3's (`make pin-check`). The change in metal of release 2.1 (`eco/`,
`signoff/gonbad_adr_cr2.toml`) stays in the tree outside the build and CI; it runs in a checkout of
commit 37f5f34, where `make signoff` rebuilds release 2.0's layout and makes the change on it. No
release commit was named for release 2.2.

Release 2.1, release 2.0 with CR-2 made in metal, has release commit ca424bc; release 2.0, the
1.5 GHz block without CR-2, f95b7f6. A checkout of 37f5f34 rebuilds both: there `make
flow-final` rebuilt release 2.0's DEF (`0104d5e9...`) and `make eco-final` release 2.1's
(`fd98ace4...`), byte for byte, on this machine. Release 1.3, the 1.35
GHz block, is commit 4702345: `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of it
with an empty `build/` rebuilds release 1.2's and release 1.3's layouts, byte for byte in its
release run (runs/signoff.rst, release run of release 1.3). Next to today's lock its sign-off
fails its `lock` check (its `tb/` is release 1.2's bench, with CR-1 as a patch, and it has no
`signoff/gonbad_adr_1500.limits.toml`). Release 1.2 is commit d9a0bf8, release 1.1 commit 56846c2
and release 1.0 commit 829d92b, each rebuilt the same way; their sign-off was not run again next
to today's lock. The release notes of all eight releases, with the views' checksums, the listed
misses and the known weaknesses, are in `doc/release.rst`.

## Targets and results

The figures are those of whole sign-off run 9, made with `--record` by `make signoff` in a clean
checkout of f1891df (release 2.3: release 2.2's layout, `make flow-final` with the flow on 6
threads, DEF `75a420b8...`), recorded in runs/signoff.rst and runs/signoff.csv, unless the row
names another run; its figures equal those of run 8 on release 2.2. The own checks (`make
checks`) ran after it in the same checkout, and `make port-slack` on the same layout. The targets
are the statement of work's at the speed grade's clock, with the margins that releases 1.0 to 2.2
kept.

| Target | Measured | Run |
|---|---|---|
| Core clock 1.5 GHz (666.7 ps) at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty; setup at least +10 ps at SS in func | setup slack +18.5 ps at SS (bank read to column projection), +91.3 ps at TT, +119.6 ps at FF; no class under +15.1 ps on the flow's extraction | whole sign-off run 9; `make speed-timing` |
| Hold at every corner at least +5 ps, 8 ps uncertainty | hold slack +7.7 ps at FF (a scan hop), +13.1 ps at TT, +23.1 ps at SS | whole sign-off run 9 |
| Fabric clock 400 MHz, 75 ps setup uncertainty | met (in the slack figures above) | whole sign-off run 9 |
| Scan shift at 200 MHz on 24 balanced chains, full scan | setup +2.25 ns at SS, hold as in func; 24 chains of 722 to 723 flip-flops (the 153 spare scan flip-flops are in no chain); chain flush passes | whole sign-off run 9; `make chain-flush` |
| Clock gating | 35 clock gates (8 lanes, 7 units, 16 bank read registers, 3 network window groups, the result data) | doc/plan.rst, sections Clock gates and Speed grade 1.5 GHz |
| Port delays (frame 333 ps, pass-through 407 ps, AHB-Lite 1.25 and 1.1 ns, result 296 ps), in ps as before | as specified (sdc check); port setup at SS: frame inputs +21.3 ps, `pt_in` +17.7 ps, result outputs +79.3 ps on the flow's extraction | whole sign-off run 9; `make port-slack` |
| Frame at most 46,192 cycles at 8 lanes | 44,028 cycles | whole sign-off run 9, goals |
| About 82,000 cells, LANES 5 to 11 | 80,388 in the synthesized netlist with LANES = 8; 97,906 standard cells in the layout, of them 3,060 spare cells in 153 islands, all free, every flip-flop within 22.9 um of a free spare of each kind (bar 25 um); 3,231 hold buffers | whole sign-off run 9; `make layout-figures`, `make spare-check` |
| Outline 1.4 : 1 at 56% starting utilization, die 69,296 um² with release 1.3's pins | core 307.692 x 219.780 um, die 311.472 x 222.480 um = 69,296 um²; 57.6% routed; 851 pins and 935 shapes equal to release 1.3's | whole sign-off run 9, goals; `make pin-check` |
| Edges: frame north, result and AHB-Lite south, pass-through west to east | as specified; pins at release 1.0's positions | floorplan check; doc/pins.rst |
| SLVT at most 25% of cells | 13.0% | `make layout-figures` |
| Static IR drop within 3% per rail | VDD 1.82%, VSS 2.22% at 197.9 mW | whole sign-off run 9, ir |
| Power: standard cells at most 43.3 mW (39.0 mW scaled with the clock) | standard cells 40.86 mW (`cell_power_mw`); sign-off `power_mw` 197.88 mW, which counts the SRAMs twice (their views' own power and the scaled estimates) | whole sign-off run 9, power and goals |
| Signals on M1 to M7, grid on M8 and M9 | routed so, 0 router violations; DRC clean on the sampled windows | whole sign-off run 9; `make route-check` |
| Bank-to-lane and pass-through setup slack and wire length; overflow in the central third | bank to lane +17.1 ps and 448,979 um of wire, pass-through +17.7 ps (`pt_in` to stage 1) and 86,519 um, on the flow's extraction; 0 overflow in the central third | doc/report.rst (release 2.2's layout) |
| Clock latency, skew and clock-pin slew (60 ps at TT) | mean register arrival 307.7 ps at SS, skew 38.8 ps, port skew 21.8 ps (bar 33.3 ps), slew 26.5 ps | whole sign-off run 9 |
| `STATUS` never reads 0x0000_0002; `config_pending` at 1 while either domain is in reset | 74 `rst_n` pulses at swept phases, 7,499 back-to-back reads, none of 0x2; the same run fails on release 2.1's RTL | whole sign-off run 9, bench; runs/release22.rst |
| CR-2: no first beat later than 3 `hclk` + 6 `clk` cycles (11.5 ns) after `hresetn` falls, until `CTRL.enable` is written 1 | latest first beat 8.33 ns after the fall over the sweep of both clocks' phases (bound monitor in every run) | whole sign-off run 9, bench |
| Hand-off views | rebuilt and equal to the committed ones (rebuilt check); SDC views on 132 group sides within 0.00 ps; Liberty views within the bars at SS, TT and FF (faster than flat timing by at most 0.25, 0.10, 0.16 ps, slower by at most 0.43, 0.36, 0.08 ps) | whole sign-off run 9, rebuilt; `make view-timing`, `make liberty-check` |

## Building and testing

The test command, which `.ci/run` calls, is `make ci`. It runs the model's tests, checks that
the generated cases are current, lints the RTL, runs the testbench through the sign-off command
and short runs of it at 5 and 11 lanes, coverage and mutants, synthesizes the RTL, runs the layout
flow to GDS, checks the routed layout's router violations and slack against `signoff/pending`
(`make route-check` and its fault target), checks the floorplan and scan rules, runs the early
sign-off on the placed layout and proves the routed netlist equal to the RTL. It passed at
8aed24c in a fresh clone with an empty home folder and a clean environment in 50 minutes, its flow
giving release 2.2's DEF byte for byte; the commit after it changes this README alone.

`make signoff` builds release 2.3 from the committed files (synthesis, layout, views), runs the
whole sign-off with `signoff/gonbad_adr_1500.toml` and then the project's own checks (`make
checks`: four-state simulation, the equivalence proof, chain flush, layout figures, the statement
of work's report, the Liberty views at SS, TT and FF, the SDC views' timing at every corner, hold
buffers by class, the spare cells, the pins against release 1.3's, timing by class, the tree's
cells and the routed layout's check). `make signoff SIGNOFF_FLAGS=--release` applies the release
bars. Other targets: `make synth`, `make flow-final` and `make views` (the layout in
`build/flow/final`, the views in `build/views/`; `make views-copy` copies the small ones to
`views/`), `make port-slack`, `make power-table`, `make random-start`, and the fault targets of
the own checks (`make route-check-fault`, `make speed-timing-fault`, `make pin-check-fault`,
`make spare-check-fault`, `make view-timing-fault`, `make liberty-check-fault`).

Tools needed: the sign-off command `signoff` (1.6d), which is the project's sign-off,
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
The tree holds release 1.3's function since commit 5cf48a5, which applied the change's patches
to `rtl/`, `tb/` and `design.json` as they were. Release 2.0 changes the RTL twice for the 1.5
GHz speed grade, each commit naming the path and slack that it closes: the frame input's row
sums start from the registered bank-write beat (0f117d8), and the sequencer registers the
framing-error pulse before its count (5c4d76c); both were reviewed before they landed (design
review SG-1 to SG-7), and the locked testbench passes on them unchanged. Release 2.1 changes the
RTL for change request CR-2 (`eco/cr2_rtl.patch`, commit bddf65f: the core's copy of the enable
in `adr_cdc` is cleared while the fabric reset, as the core sees it, is 1), as a patch on release
2.0's RTL that make applies to a copy, so that `rtl/` keeps release 2.0's RTL and release 2.0's
layout is still rebuilt from it; the change was reviewed before it was made (CR2-1 to CR2-7).
Release 2.2 applies CR-2's patches to `rtl/`, `tb/` and `design.json` as they were (3903d3b) and
changes the RTL once more, for the `STATUS` read that returned 0x0000_0002 in the first cycle of
a core reset: the configuration crossing's pending output includes its clear (3903d3b; the
failing test is the `STATUS` poll of `+test=domain_reset`).

## Status

Release 2.3 is signed off: `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of f1891df
rebuilt release 2.2's layout byte for byte and the committed views, and whole sign-off run 9 ended
in SIGNOFF PASS with 30 checks passed and four not applicable (frozen, which this configuration
does not use, antenna, levels, and record, which that run wrote), with every target of the speed
grade met: setup +18.5 ps at SS, hold +7.7 ps at FF, 40.86 mW of standard cells against at most
43.3, 44,028 cycles a frame, drop 1.82% and 2.22%, SLVT 13.0%. The own checks (`make checks`)
that followed in the same checkout all passed: four-state from X and from three random starts,
the equivalence proof (EQUIVALENT), chain flush of the 24 chains, layout figures, the statement of
work's report, the Liberty views at SS, TT and FF (faster than flat timing by at most 0.25, 0.10
and 0.16 ps, slower by at most 0.43, 0.36 and 0.08 ps), the SDC views' timing on 132 group sides,
3,231 hold buffers, the spare check, the pin check, timing by class (worst +15.1 ps at SS), 949
tree cells with 35 BUFx24, and the routed layout's check (0 router violations, setup +14.87 ps
slow, hold +7.79 ps fast in the flow's report). `signoff/pending` is empty. No release run was
made for release 2.3. The figures of this README come from that checkout (f1891df; the layout the
same as `make flow-final` at 3903d3b, the views those of 1a3b070); later commits change records,
documents and two comments (the views' generator, the Makefile's on `make liberty-check`).

Closed: specification, reference model and 34 cases, full-size RTL at 8 lanes with short bench
runs at 5 and 11, testbench (12 runs, coverage 99.8% of lines and 99.4% of branches, mutants 28
of 30 and 18 of 20, three planted faults caught), constraints by mode, synthesis, floorplan,
power grid, scan, placement, clock tree with clock gating of the registers that hold, spare
cells, routing, the repair stages after routing, CI's check of the routed layout, change requests
CR-1 and CR-2 (each first made in metal, releases 1.3 and 2.1, now in the RTL), the 1.5 GHz speed
grade with its plan, review and two RTL changes, the `STATUS` mend of release 2.2 with its test,
GDS, hand-off views for every corner with their checks and clock-to-output arcs from flat timing, integration notes, the statement of
work's report and the power table. Each review finding (DR-1 to DR-9, SR-1 to SR-5, LW-1 to LW-3,
LR-1 to LR-9, PR-1 to PR-4, PR1-R1 to PR1-R7, SC-1 to SC-10, RV-1 to RV-3, RS-1 and RS-2, EC-1 to
EC-10, SG-1 to SG-7, CR2-1 to CR2-7) stands in `doc/design_review.rst` with its fix and the test
or run that covers it, or as open. PR1-R7 is closed by the integration notes' figures.

Open and listed: no release run of release 2.3; the Liberty views' clock-to-output tables take their change with the clock
slew from the timing model writer, compared with flat timing at 80 ps alone, and `make
liberty-check` compares eight of the 381 outputs; the testbench has no
late-sampling model of the synchronizers, so the `STATUS` poll never sees `core_in_reset` at its
later allowed edge and CR-2's bound (11.5 ns) is never approached within a `clk` cycle in
simulation (the design review's own bench with such models reached 11.39 ns; CR2-2); the poll does
not cover a core reset while a configuration write is in flight, or both resets together under
back-to-back reads; `make route-check` reads the flow's final report, which times the functional
mode alone; RS-1 (the tree builder's BUFx24 count, 127 in release 2.0 and 35 in release 2.2, has
no cause found); the hold margin at FF of +7.7 ps, 2.7 ps over the target, on a scan hop; the
setup margin of +18.5 ps, and class margins that moved by 5 to 10 ps between flow runs
(runs/speed.rst); four mutant survivors that no port value shows (LW-3; no test was added for
them); PR1-R4 (the window gates repeat the network gate's enable term in their own module); SC-3
(the spare cells serve no function, kept as asked for changes in metal); RV-3 (the Liberty views'
input arcs follow the data slew less than flat timing, so the chip keeps a hold margin at the
inputs); ten of the twelve new row-sum flags repeat what the bank write registers hold (SG-5); the
weaknesses of `doc/release.rst`, among them the delay that a spare adds at the distance bar, the
pass-through hold buffers, the typical-only SRAM timing views, and the three memory wrappers and
models that repeat each other's code.
