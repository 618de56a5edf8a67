# Gonbad-ADR

Gonbad-ADR is the automatic defect re-detection engine of a defect-review SEM image computer,
built as one flat ASAP7 hard macro (`gonbad_adr`). It takes a 256 x 256 frame on a 128-bit
AXI4-Stream input, finds the cell pitch from the frame's projections, scores the 32 x 32 repeat
vectors around it by exact normalized cross-correlation on 8 lanes, and returns the winning
vector and the eight 8 x 8 blocks with the largest difference from the frame's two repeats on a
64-bit AXI4-Stream output. Configuration is AHB-Lite on a 400 MHz fabric clock, and the core
runs at 1.5 GHz (releases 2.0 and 2.1; 1.35 GHz up to release 1.3). A 256-bit pass-through bus crosses
the block with two register stages.

![routed layout](runs/speed_routed.png)

The specification is in `doc/` (`plan.rst`, `interface.rst`, `integration.rst`,
`design_review.rst`), with the statement of work's report in `doc/report.rst`, the release
notes in `doc/release.rst` and the small hand-off views in `views/`. The run records are in
`runs/` (the speed grade's in `runs/speed.rst`), and the tools with their versions and the step
each one runs are listed in `tools/README.rst`.

## Release

Release 2.1 is the current release: release 2.0 with change request CR-2 made in its metal and
via layers alone, by wiring up one free spare cell. A fabric reset now clears the core's copy of
`CTRL.enable`: from 3 `hclk` plus 6 `clk` cycles after `hresetn` falls (11.5 ns at 400 MHz and
1.5 GHz, inside the minimum reset length), the input takes no first beat until `CTRL.enable` is
written 1 after the release and that write has reached the core, which closes design review
finding EC-3. Release 2.0's base layers are kept as made: no cell was added, removed, moved or
resized, the clock tree, pins, outline and the M8 and M9 grid are release 2.0's, and the masks
that differ are V1, M2, V2, M3, V3 and M4. Its configuration is `signoff/gonbad_adr_cr2.toml`
(the speed grade's limits, `signoff/gonbad_adr_1500.limits.toml`, with a `[frozen]` table against
release 2.0's layout). Whole sign-off run 7 with `--record` on its layout ended in `SIGNOFF PASS
gonbad_adr_cr2: 31 passed; not applicable: antenna, levels, record` (runs/signoff.rst). The
release commit is ca424bc: `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of it
with an empty `build/` rebuilt release 2.0's layout and run 7's changed layout byte for byte and
the committed views, and ended in `SIGNOFF PASS gonbad_adr_cr2: 32 passed; not applicable:
antenna, levels`, the record's 17 figures equal, with every own check of the change passing, in
2 hours 51 minutes on this machine beside other runs (runs/signoff.rst, release run of release 2.1).

What changed since release 2.0:

- Change request CR-2, planned in the plan's section Change request CR-2 in metal and reviewed
  before the change was made (design review CR2-1 to CR2-7; the bound restated by the interface
  specification's own counting rule, CR2-2). The change's RTL and testbench are patches
  (`eco/cr2_rtl.patch`, `eco/cr2_tb.patch`) that `make eco-sources` applies to a copy, so `rtl/`,
  `tb/` and `design.json` keep release 2.0's and `make flow-final` still rebuilds release 2.0's
  layout byte for byte.
- The change in metal is a scripted stage on release 2.0's routed database (`make eco-final`,
  `eco/cr2.tcl` with the steps of `eco/eco.mk`): one `AO21x1` of island i07_00 gates the core's
  copy of the enable with the fabric reset as the core sees it; four nets are routed again on M2
  to M4 with every other net held, then filled, extracted and timed. It repeats byte for byte at
  6 threads (runs/eco_cr2.rst).
- The testbench gains a monitor of the bound and the run `+test=fabric_reset_enable`;
  `enable_reset` and `domain_reset` expect the input to close after `hresetn`; the 34 cases run
  in three runs instead of four, so that the list keeps twelve runs. The new test fails on
  release 2.0's RTL.
- The views are rebuilt from the changed layout (`views/`): the abstract has release 2.0's pins
  and shapes (`make pin-check`), the Liberty and SDC views differ by the re-extraction around the
  four nets.

Release 2.0, the 1.5 GHz block without CR-2, is rebuilt by `make flow-final` and `make views`
from this tree (release 2.1's base); its release commit is f95b7f6, whose release run is recorded
in runs/signoff.rst. `make base-signoff` runs release 2.0's configuration
(`signoff/gonbad_adr_1500.toml`) on it from this tree; it was not run in release 2.1, and its
`rebuilt` check would compare release 2.0's views with the committed ones, which are now release
2.1's. Release 1.3, the 1.35 GHz block, is commit 4702345: `make signoff
SIGNOFF_FLAGS=--release` in a clean checkout of it with an empty `build/` rebuilds release 1.2's
and release 1.3's layouts, byte for byte in its release run (runs/signoff.rst, release run of
release 1.3). Next to the lock that now holds the folded bench and the speed grade's limits, that
commit's sign-off fails its `lock` check (4 of 109 locked files missing or changed: its `tb/` is
release 1.2's bench, with CR-1 as a patch, and it has no `signoff/gonbad_adr_1500.limits.toml`;
shown by `signoff run signoff/gonbad_adr_cr1.toml --only lock` in a checkout of 4702345); the
rest of its sign-off was not run again. Release 1.2 is commit d9a0bf8, release 1.1 commit 56846c2
and release 1.0 commit 829d92b, each rebuilt the same way; their sign-off was not run again next
to today's lock. The release notes of all six releases, with the views' checksums, the listed
misses and the known weaknesses, are in `doc/release.rst`.

## Targets and results

The figures are those of whole sign-off run 7, made with `--record` on release 2.1's layout
(`make eco-final` at a910717, the flow on 6 threads), recorded in runs/signoff.rst and
runs/signoff.csv, unless the row names another run; the own checks of the change (`make
eco-checks`) ran on the same layout. The targets are the statement of work's at the speed grade's
clock, with the margins that releases 1.0 to 2.0 kept. Run 7's figures equal run 6's on release
2.0's layout but for the wire and the synthesized cells (runs/signoff.rst).

| Target | Measured | Run |
|---|---|---|
| Core clock 1.5 GHz (666.7 ps) at SS 0.63 V 100 C, 5% OCV, 25 ps setup uncertainty; setup at least +10 ps at SS in func | setup slack +15.7 ps at SS (lane accumulators), +86.5 ps at TT, +117.0 ps at FF; no class under +11.8 ps on the flow's extraction | whole sign-off run 7; `make speed-timing` |
| Hold at every corner at least +5 ps, 8 ps uncertainty | hold slack +7.7 ps at FF (a scan hop), +12.8 ps at TT, +22.7 ps at SS | whole sign-off run 7 |
| Fabric clock 400 MHz, 75 ps setup uncertainty | met (in the slack figures above) | whole sign-off run 7 |
| Scan shift at 200 MHz on 24 balanced chains, full scan | setup +2.19 ns at SS, hold as in func; 24 chains of 722 to 723 flip-flops, 17,343 scan flip-flops (the 153 spare scan flip-flops are in no chain); chain flush passes | whole sign-off run 7; `make chain-flush` |
| Clock gating | 35 clock gates (8 lanes, 7 units, 16 bank read registers, 3 network window groups, the result data); the new row-sum flags are behind the ingest gate | doc/plan.rst, sections Clock gates and Speed grade 1.5 GHz |
| Port delays (frame 333 ps, pass-through 407 ps, AHB-Lite 1.25 and 1.1 ns, result 296 ps), in ps as before | as specified (sdc check); port setup at SS: frame inputs +15.4 ps, `pt_in` +11.8 ps, result outputs +119.6 ps on the flow's extraction | whole sign-off run 7; `make port-slack` |
| Frame at most 46,192 cycles at 8 lanes | 44,028 cycles (release 1.3: 44,027) | whole sign-off run 7, goals |
| About 82,000 cells, LANES 5 to 11 | 80,841 in release 2.0's synthesized netlist with LANES = 8 (run 6; the change's RTL synthesized anew for its proof: 82,611); 97,916 standard cells in the layout, of them 3,060 spare cells in 153 islands, one used by CR-2, every flip-flop within 22.9 um of a free spare of each kind (bar 25 um); 3,871 hold buffers | whole sign-off run 7; `make layout-figures`, `make spare-check` |
| Outline 1.4 : 1 at 56% starting utilization, die 69,296 um² with release 1.3's pins | core 307.692 x 219.780 um, die 311.472 x 222.480 um = 69,296 um²; 57.6% routed; 851 pins and 935 shapes equal to release 1.3's | whole sign-off run 7, goals; `make pin-check` |
| Edges: frame north, result and AHB-Lite south, pass-through west to east | as specified; pins at release 1.0's positions | floorplan check; doc/pins.rst |
| SLVT at most 25% of cells | 10.7% | `make layout-figures` |
| Static IR drop within 3% per rail | VDD 1.83%, VSS 2.14% at 198.3 mW | whole sign-off run 7, ir |
| Power: standard cells at most 43.3 mW (39.0 mW scaled with the clock) | standard cells 41.05 mW (`cell_power_mw`); sign-off `power_mw` 198.32 mW, which counts the SRAMs twice (their views' own power and the scaled estimates) | whole sign-off run 7, power and goals |
| Signals on M1 to M7, grid on M8 and M9 | routed so, 0 router violations; DRC clean on the sampled windows | whole sign-off run 7 |
| Bank-to-lane and pass-through setup slack and wire length; overflow in the central third | bank to lane +11.9 ps and 461,762 um of wire, pass-through +11.8 ps (`pt_in` to stage 1; the hop +127.7 ps) and 85,619 um, on the flow's extraction; 0 overflow on every layer, in the central third and in the whole die | doc/report.rst (release 2.1's layout) |
| Clock latency, skew and clock-pin slew (60 ps at TT) | mean register arrival 341.0 ps at SS, skew 52.6 ps, port skew 28.7 ps (bar 33.3 ps), slew 23.7 ps | whole sign-off run 7 |
| CR-2 in metal alone on release 2.0's base layers | `frozen` 16 of 16: base layers, pins, pin order, outline, clock tree, ports and V4 to M9 unchanged; one spare used, no cell moved or resized, 4 nets rerouted; the masks that differ are V1, M2, V2, M3, V3 and M4 | whole sign-off run 7, frozen; `make eco-record` |
| CR-2 equivalence with the new RTL | the changed netlist equals the change's synthesized netlist, which equals the change's RTL (both EQUIVALENT); against release 2.0's netlist the proof fails at exactly `u_cdc.cfg_enable` | whole sign-off run 7, equiv and rtl; `make eco-equiv`, `make eco-equiv-fault` |
| CR-2: no first beat later than 3 `hclk` + 6 `clk` cycles (11.5 ns) after `hresetn` falls, until `CTRL.enable` is written 1 | latest first beat 8.33 ns after the fall over the sweep of both clocks' phases; the same test fails on release 2.0's RTL | whole sign-off run 7, bench; runs/eco_cr2.rst |
| CR-2: the new gate's paths | setup +24.0 ps at SS, hold +41.4 ps at FF in both modes (new path), changed nets' worst hold +24.5 ps | `make eco-slack` |

## Building and testing

The test command, which `.ci/run` calls, is `make ci`. It runs the model's tests, checks that
the generated cases are current, lints the RTL, runs release 2.0's testbench through the sign-off
command and short runs of it at 5 and 11 lanes, coverage and mutants, synthesizes the RTL, runs
the layout flow to GDS, checks the floorplan and scan rules, runs the early sign-off on the placed
layout and proves the routed netlist equal to the RTL; then the same for change request CR-2
(`make eco-ci`): the change's copy linted, its testbench (`make eco-bench`), short runs at 5 and
11 lanes, coverage and mutants, the change in metal (`make eco-final`), the two proofs and the
negative one, the slack of the changed nets, and the change's checks on bad inputs. It passed at 82aae02 in a fresh clone with an empty home folder,
in 63 minutes beside the release run and the own checks (CI of release 2.0 alone took 22
minutes); its clean flow rebuilt release 2.0's DEF and release 2.1's changed DEF byte for byte.
Later commits change the four-state check's sequence, which `make ci` does not run, and
documents.

`make signoff` builds release 2.1 from the committed files (synthesis and layout of release 2.0,
the change in metal, views), runs the whole sign-off with `signoff/gonbad_adr_cr2.toml` and then
the project's own checks of the change (`make eco-checks`: the negative proof, the slack of the
changed nets, the change's fault checks, its record of wires, masks and picture, and `make checks`
on the changed layout: four-state simulation, the equivalence proof in two steps, chain flush,
layout figures, the statement of work's report, the Liberty views at SS, TT and FF, the SDC
views' timing at every corner, hold buffers by class, the spare cells, the pins against release
1.3's, timing by class and the tree's cells). `make signoff SIGNOFF_FLAGS=--release` applies the
release bars. Other targets: `make synth`, `make flow-final` and `make views` (release 2.0's
layout and views in `build/flow/final` and `build/views/`), `make eco-final` and `make eco-views`
(release 2.1's in `build/eco/final` and `build/eco/views/`; `make views-copy
VIEWS_DIR=$PWD/build/eco/views` copies the small ones to `views/`), `make base-signoff`, `make
port-slack`, `make power-table`, `make random-start`, and the fault targets of the own checks
(`make eco-check-faults`, `make speed-timing-fault`, `make pin-check-fault`, `make
spare-check-fault`, `make view-timing-fault`, `make liberty-check-fault`).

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

## Status

Release 2.1 is signed off on its layout: whole sign-off run 7 ended in SIGNOFF PASS with 31
checks passed and three not applicable (antenna, levels, and record, which that run wrote), with
`frozen` applicable and passing, and every target of the speed grade met: setup +15.7 ps at SS,
hold +7.7 ps at FF, 41.05 mW of standard cells against at most 43.3, 44,028 cycles a frame, drop
1.83% and 2.14%, SLVT 10.7%; `signoff/pending` is empty. The own checks of the change (`make eco-checks`) pass on the same layout: the negative proof, the changed nets' slack, the change's checks on bad inputs, its record, and `make checks` on the changed layout (four-state from X and from three random starts; the equivalence proof in two steps, EQUIVALENT; chain flush of the 24 chains; layout figures, SLVT 10.7%; the statement of work's report; the Liberty views at SS, TT and FF; the SDC views' timing on 132 group sides; 3,871 hold buffers; the spare check; the pin check; timing by class, worst +11.8 ps at SS and +7.8 ps at FF; 1,000 tree cells with 127 BUFx24). In their first pass after run 7 the four-state check stopped on its watchdog, since its sequence offered a frame after a fabric reset without writing the enable again; the sequence writes it since ca424bc, and the checks were run again from the start. The figures of this
README come from release 2.1's layout (`make eco-final` at a910717) and its views; later commits
change records and documents only.

Closed: specification, reference model and 34 cases, full-size RTL at 8 lanes with short bench
runs at 5 and 11, testbench (release 2.1's: 12 runs, coverage 99.8% of lines and 99.4% of
branches, mutants 28 of 30 and 18 of 20, three planted faults caught), constraints by mode,
synthesis, floorplan, power grid, scan, placement, clock tree with clock gating of the registers
that hold, spare cells, routing, the repair stages after routing, change request CR-1 (release
1.3 in metal, now in the RTL), the 1.5 GHz speed grade with its plan, review and two RTL changes,
change request CR-2 (release 2.1 in metal, with its plan, review, testbench, proofs and record),
GDS, hand-off views for every corner with their checks, integration notes, the statement of
work's report and the power table. Each review finding (DR-1 to DR-9, SR-1 to SR-5, LW-1 to LW-3,
LR-1 to LR-9, PR-1 to PR-4, PR1-R1 to PR1-R7, SC-1 to SC-10, RV-1 to RV-3, RS-1 and RS-2, EC-1 to
EC-10, SG-1 to SG-7, CR2-1 to CR2-7) stands in `doc/design_review.rst` with its fix and the test
or run that covers it, or as open. EC-3 is closed by CR-2.

Open and listed: the testbench has no late-sampling model of the synchronizers, so its monitor of
CR-2's bound (11.5 ns) is never approached within a `clk` cycle in simulation (the design
review's own bench with such models reached 11.39 ns; CR2-2); the direct proof of the changed
netlist against the change's RTL, and of the changed netlist against release 2.0's RTL, ended
without an answer, so both go through a synthesized netlist (runs/eco_cr2.rst); RS-1 (the islands
stand after the tree step, yet the tree builder made 127 BUFx24 against release 1.3's 99, its
power 8.67 mW at 1.5 GHz; the cause is not found); the hold margin at FF of +7.7 ps, 2.7 ps over
the target, on a scan hop; the setup margin of +15.7 ps, and class margins that moved by 5 to 10
ps between flow runs (runs/speed.rst); four mutant survivors that no port value shows (LW-3; no
test was added for them); PR1-R4 (the window gates repeat the network gate's enable term in their
own module); SC-3 (the spare cells serve no function, kept as asked for changes in metal); RV-3
(the Liberty views' input arcs follow the data slew less than flat timing, so the chip keeps a
hold margin at the inputs); ten of the twelve new row-sum flags repeat what the bank write
registers hold (SG-5); the weaknesses of `doc/release.rst`, among them the delay that a spare
adds at the distance bar, the pass-through hold buffers, the typical-only SRAM timing views, and
the three memory wrappers and models that repeat each other's code.
