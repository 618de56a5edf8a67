Whole sign-off runs
===================

Release 2.1
-----------

Release run of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run of release 2.1 was made from commit ca424bc by the Makefile's own sign-off
target, in a clean clone of the repository next to this one whose ``build/`` was a link to an
empty folder::

    make signoff SIGNOFF_FLAGS=--release

It synthesized release 2.0's RTL and ran the layout flow to GDS, whose DEF and netlist were byte
for byte release 2.0's (SHA-256 ``0104d5e9...`` and ``35fb7a09...``); it then synthesized the
change's RTL and made the change in metal on that layout, whose DEF and netlist were byte for byte
run 7's (``fd98ace4...`` and ``02f5d0ab...``); it built the views, equal to the committed ones,
and ran the sign-off command with the release bars. Its verdict line::

    SIGNOFF PASS gonbad_adr_cr2: 32 passed; not applicable: antenna, levels

The checks, in the order they ended (times left out)::

    PASS  rebuilt      10 of 10 items passed
    PASS  lock         1 of 1 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed
    PASS  frozen       16 of 16 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  rtl          7 of 7 items passed
    PASS  macros       15 of 15 items passed
    PASS  power        4 of 4 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed
    PASS  faults       3 of 3 items passed
    PASS  record       17 of 17 items passed

The record check compared its 17 figures with run 7's in ``runs/signoff.csv`` and found them
equal. The synthesis, flow, change and views took about 10 minutes, the sign-off about 115 minutes
on 4 cores, of which about 50 minutes beside a CI run and 46 minutes beside the own checks of run
7 (its ``drc`` check ended at 105 minutes); the machine's memory in use, sampled every 10 s,
peaked at 27.4 GB over the run with those beside it, the largest process at 18.4 GB.
The project's own checks of the change then passed in the same clone (``make eco-checks``: the
negative proof, the slack of the changed nets, the change's checks on bad inputs, its record, and
``make checks`` on the changed layout: four-state simulation, the equivalence proof in two steps,
chain flush, layout figures, the statement of work's report, the Liberty checks at SS, TT and FF,
the SDC views' timing, the hold buffers, the spare check, the pin check against release 1.3's
list, timing by class and the tree's cells). The whole target took 2 hours 51 minutes on this machine.

Run 7, the closing run of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command ran every check of the change's configuration (``signoff/gonbad_adr_cr2.toml``,
the speed grade's limits with a ``[frozen]`` table against release 2.0's layout) on release
2.1's layout, change request CR-2 made in metal on release 2.0's (``make eco-final``, which the
target ran again from the tree at commit a910717 with the flow on 6 threads), with ``--record``,
which added release 2.1's figures to ``runs/signoff.csv`` under the configuration's name
``gonbad_adr_cr2``, by the Makefile's own target::

    make signoff SIGNOFF_FLAGS=--record

(``signoff run signoff/gonbad_adr_cr2.toml --record --out build/signoff/gonbad_adr_cr2 -j 4``,
then the own checks of the change, ``make eco-checks``). The sign-off took about 95 minutes on 4
cores; the last checks to end were ``drc`` (at 86 minutes) and ``mutants`` (at 90); beside it ran, for part of the
time, an equivalence run of 10 minutes and testbench simulations. The machine's memory in use,
sampled every 10 s, peaked at 29.6 GB, the largest process at 17.5 GB. Its verdict line::

    SIGNOFF PASS gonbad_adr_cr2: 31 passed; not applicable: antenna, levels, record

The checks, in the order they ended (times left out)::

    PASS  rebuilt      10 of 10 items passed
    PASS  lock         1 of 1 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    8 of 8 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    4 of 4 items passed
    PASS  frozen       16 of 16 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  macros       15 of 15 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed
    PASS  faults       3 of 3 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared

Its figures: ``bench_frame_cycles`` 44,028, ``synth_cells`` 82,611 (the change's RTL synthesized
anew for the proof; the layout keeps release 2.0's netlist), die 69,296.3 um², cell area 15,071.1
um², wire 1,087,187 um, ``power_mw`` 198.32, ``macro_power_mw`` 157.26, ``cell_power_mw`` 41.05
(at most 43.3), clock power 8.67 mW, IR drop 1.83% on VDD and 2.14% on VSS; setup slack +15.7 ps
at SS, +86.5 ps at TT, +117.0 ps at FF in func and +2.19 ns at SS in shift; hold slack +7.7 ps at
FF, +12.8 ps at TT, +22.7 ps at SS (both modes); mean register arrival of ``clk`` 341.0 ps at SS
and 220.6 ps at FF, skew 52.6 ps, port skew 28.7 ps at SS (bar 33.3 ps), clock-pin slew at most
23.7 ps at TT; 74,844 timed endpoints, 17 exceptions; coverage 99.85% of lines and 99.44% of
branches, mutants 93.3% and 90.0% of the control mutants (28 of 30 and 18 of 20, as in run 6); ``frozen``: base layers, pins, pin order, outline,
clock tree, ports and V4 to M9 unchanged, one cell added and one removed (the renamed spare), none
moved or resized, 4 nets rerouted. The figures equal run 6's on release 2.0's layout but for the
wire (1,087,187 um against run 6's 1.08716e6 um in ``runs/signoff.csv``), the synthesized cells and the branch coverage (99.44%
against 99.43%, with the change's testbench).

Release 2.0
-----------

Release run of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run of release 2.0 was made from commit f95b7f6 by the Makefile's own sign-off
target, in a clean clone of the repository next to this one whose ``build/`` was a link to an
empty folder::

    make signoff SIGNOFF_FLAGS=--release

It synthesized the RTL, ran the layout flow to GDS, whose DEF and netlist were byte for byte
run 6's (SHA-256 ``0104d5e9...`` and ``35fb7a09...``), built the views, equal to the committed
ones, and ran the sign-off command with the release bars. Its verdict line::

    SIGNOFF PASS gonbad_adr_1500: 31 passed; not applicable: frozen, antenna, levels

The checks, in the order they ended (times left out)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      10 of 10 items passed
    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  macros       15 of 15 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    PASS  faults       3 of 3 items passed
    PASS  record       17 of 17 items passed

The record check compared its 17 figures with run 6's in ``runs/signoff.csv`` and found them
equal. The synthesis, flow and views took under 6 minutes, the sign-off 79 minutes on 4 cores
(with a CI run beside it for 22 minutes); the machine's memory in use, sampled every 10 s,
peaked at 22.8 GB, the largest process at 11.9 GB. The project's own checks then passed in the same clone (``make
checks``: four-state simulation, the equivalence proof, chain flush, layout figures, the
statement of work's report, the Liberty checks at SS, TT and FF, the SDC views' timing, the
hold buffers, the spare check, the pin check against release 1.3's list, timing by class and the
tree's cells, 1,000 with 127 BUFx24). The whole target took 1 hour 53 minutes on this machine.

Run 6, the closing run of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command ran every check of the speed grade's configuration on release 2.0's layout
(``make flow-final`` at commit ff22eac on 6 threads, views of commit 8169a59), from a checkout of
8169a59, with ``--record``, which added release 2.0's figures to
``runs/signoff.csv`` under the configuration's name ``gonbad_adr_1500``, by the Makefile's own
target::

    make signoff SIGNOFF_FLAGS=--record

(``signoff run signoff/gonbad_adr_1500.toml --record --out build/signoff/gonbad_adr -j 4``, then
the own checks). The sign-off took 83 minutes on 4 cores, with a CI run beside it for about 22
minutes; the machine's memory in use, sampled every 10 s, peaked at 23.0 GB, the largest process
at 12.5 GB. Its verdict line::

    SIGNOFF PASS gonbad_adr_1500: 30 passed; not applicable: frozen, antenna, levels, record

The checks, in the order they ended (times left out)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      10 of 10 items passed
    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    8 of 8 items passed
    PASS  placement    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  macros       15 of 15 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    PASS  faults       3 of 3 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared

Its figures: ``bench_frame_cycles`` 44,028, ``synth_cells`` 80,841, die 69,296.3 um², cell area
15,071.1 um², 97,916 placed cells, utilisation 57.6%, wire 1,087,160 um, ``power_mw`` 198.32,
``macro_power_mw`` 157.26, ``cell_power_mw`` 41.05 (at most 43.3), clock power 8.67 mW, IR drop
1.83% on VDD and 2.14% on VSS; setup slack +15.7 ps at SS, +86.5 ps at TT, +117.0 ps at FF in
func and +2.19 ns at SS in shift; hold slack +7.7 ps at FF, +12.8 ps at TT, +22.7 ps at SS (both
modes); mean register arrival of ``clk`` 341.0 ps at SS and 220.6 ps at FF, skew 52.6 ps, port
skew 28.7 ps at SS (bar 33.3 ps), clock-pin slew at most 23.7 ps at TT; 74,844 timed endpoints,
17 exceptions; coverage 99.85% of lines and 99.43% of branches, mutants 28 of 30 and 18 of 20.
The worst paths with their classes are in runs, speed grade 1.5 GHz. ``frozen`` does not apply:
release 2.0 is a new layout, whose pins are checked against release 1.3's by ``make
pin-check``.

Release 1.3
-----------

Release run of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run of release 1.3 was made from commit 4702345 by the Makefile's own sign-off
target, in a clean clone of the repository next to this one whose ``build/`` was a link to an
empty folder::

    make signoff SIGNOFF_FLAGS=--release

It synthesized release 1.2's RTL, ran the layout flow to GDS, whose DEF and netlist were byte for
byte release 1.2's, made the change's copy, its synthesis and the change in metal, whose DEF and
netlist were byte for byte run 5's, built the views and ran the sign-off command with the
release bars. Its verdict line::

    SIGNOFF FAIL gonbad_adr_cr1 (not signed off): 31 passed; failed: faults; not applicable: antenna, levels

Every check but ``faults`` passed, ``frozen`` and ``rebuilt`` (10 views) among them, and the
record check found all 17 figures equal to runs/signoff.csv. ``faults`` could not run: the
machine's disk was full when the check copied the project for each planted fault ("No space
left on device"), after the other folders of this machine had grown during the day. The target
stopped there, before the project's own checks. The sign-off took 86 minutes; the machine's
memory in use peaked at 24.7 GB, the largest process at 15.9 GB.

With the disk freed, ``signoff run signoff/gonbad_adr_cr1.toml --only faults`` in the same clone
passed its 3 items (each planted fault fails the bench, with the change's copy rebuilt from the
faulted RTL), and ``make eco-checks`` there passed the project's own checks in 29 minutes: both
proofs EQUIVALENT, the proof against release 1.2's netlist failing on exactly the 17 changed
registers, the slack through the changed nets, the checks' faults, the change's record, the
abstract the same as release 1.2's, four-state simulation, chain flush (24 chains), layout
figures, the statement of work's report, the Liberty checks at SS, TT and FF (faster by at most
0.09, 0.00 and 0.00 ps, slower by at most 0.99, 0.58 and 0.61 ps), the SDC views' timing (132
group sides within 0.00 ps), the hold buffers by class and the spare check. The report rewrote
doc/report.rst with one line changed: it names 0d4515c as the last commit that changed the flow's
inputs, where the file of 4702345 names 3ef6546; commit 2fd3102 carries the rewritten file. 

The release run was then made again, the same way, from a new clean clone of 4702345 next to
this one with an empty ``build/``. It rebuilt release 1.2's and release 1.3's DEF and netlist
byte for byte (the first release run's and run 5's), built the views in 8 minutes from the
start, and the sign-off command, 80 minutes, ended in::

    SIGNOFF PASS gonbad_adr_cr1: 32 passed; not applicable: antenna, levels

with ``frozen`` (16 items), ``rebuilt`` (10 views), ``faults`` (3 planted faults caught) and
``record`` (17 figures equal to runs/signoff.csv) among the checks passed. The machine's memory
in use peaked at 26.0 GB, the largest process at 15.0 GB, with the first clone's own checks
beside it for its first half hour. The target then ran the project's own checks (``make eco-checks``), which passed: both
proofs EQUIVALENT, the proof against release 1.2's netlist failing on exactly the 17 changed
registers, the slack through the changed nets, the checks' faults, the change's record, the
abstract the same as release 1.2's, four-state simulation, chain flush, layout figures, the
statement of work's report, the Liberty checks at SS, TT and FF, the SDC views' timing (132
group sides within 0.00 ps), the hold buffers by class and the spare check. The report rewrote
doc/report.rst with the one line that names the last commit of the flow's inputs (0d4515c, as
commit 2fd3102 has it). The whole target took 1 hour 55 minutes.

Run 5, the closing run of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command ran every check of the change's configuration on release 1.3's layout
(change request CR-1 made in metal on release 1.2's layout, ``make eco-final``; the change's
copy of the RTL and testbench; views of commit cdf0bdb), from the repository at a58d848, with
``--record``, which added release 1.3's figures to ``runs/signoff.csv`` under the
configuration's name ``gonbad_adr_cr1``::

    signoff run signoff/gonbad_adr_cr1.toml --record --out build/signoff/gonbad_adr_cr1 -j 4

The run took 91 minutes on 4 cores, with a CI run and the change's own checks beside it for
about half of that time; the machine's memory in use, sampled every 10 s, peaked at 31.5 GB, the
largest process at 16.0 GB. Its verdict line::

    SIGNOFF PASS gonbad_adr_cr1: 31 passed; not applicable: antenna, levels, record

The checks, in the order they ended (times left out)::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      10 of 10 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    8 of 8 items passed
    PASS  frozen       16 of 16 items passed
    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  macros       15 of 15 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed
    PASS  faults       3 of 3 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared

Its figures: ``bench_frame_cycles`` 44,027, ``synth_cells`` 78,551 (the change's synthesized
netlist), die 69,296.3 um², cell area 14,862.7 um², wire 1,070,430 um, ``power_mw`` 178.117,
``cell_power_mw`` 36.674, setup slack +19.6 ps and hold slack +7.2 ps (the worst of every mode
and corner, as in run 4), 74,788 timed endpoints, 17 exceptions. ``frozen`` passed its 16 items
(base layers, pins, pin order, outline, clock tree, ports, and V4 to V8 and M5 to M9 unchanged),
with cells_added 14, cells_removed 14 (the renamed spares), cells_resized 0, cells_moved 0 and
nets_rerouted 40, which the change's goals allow. The bench ran its 12 runs (16 items), faults
caught all three planted faults with the change's copy rebuilt from each faulted RTL, and
mutants and coverage passed on the change's RTL.

Release 1.2
-----------

Release run of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run of release 1.2 was made from commit d9a0bf8 by the Makefile's own sign-off
target, in a clean clone of the repository next to this one whose ``build/`` was a link to an
empty folder::

    make signoff SIGNOFF_FLAGS=--release

It synthesized the RTL, ran the layout flow to GDS, built the views, ran the sign-off command
with the release bars and then the project's own checks. Its verdict line::

    SIGNOFF PASS gonbad_adr: 31 passed; not applicable: frozen, antenna, levels

The rebuilt views equalled the committed ones (check rebuilt, 10 views), and the record check
found all 17 figures equal to runs/signoff.csv from run 4 below (``cell_power_mw`` 36.69 among
them). The rebuilt DEF and netlist are byte for byte those of run 4. The own checks passed:
four-state simulation, equivalence (EQUIVALENT), chain flush (24 chains), layout figures, the
statement of work's report, which rewrote doc/report.rst to the committed file exactly (the
clone's ``git status`` stayed clean), the Liberty checks at SS, TT and FF, the SDC views' timing
(132 group sides), the hold buffers by class and the spare check. The whole target took 1 hour
48 minutes on this machine (15 cores; the flow at 6 threads, the sign-off command with 4). Its
largest process held 13.6 GB, and the machine's memory in use, sampled every 10 s, peaked at
21.5 GB. A first attempt from a clone in another folder, where the sign-off command found no
locked limits to compare and would have left the lock check out, was stopped after 12 minutes
and made again from the clone next to this one.

Run 4, the closing run of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command ran every check on the final layout of release 1.2 (flow at d9c47d9, with
the islands of spare cells; views of e093001), from the repository at e093001, with
``--record``, which wrote ``runs/signoff.csv``::

    signoff run signoff/gonbad_adr.toml --record --out build/signoff/gonbad_adr -j 4

The run took 72 minutes on 4 cores; a CI run took 18 of those minutes beside it. Its verdict line::

    SIGNOFF PASS gonbad_adr: 30 passed; not applicable: frozen, antenna, levels, record

The checks, in the order they ended (times left out)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      10 of 10 items passed
    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    8 of 8 items passed
    PASS  placement    4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  ir           2 of 2 items passed
    PASS  macros       15 of 15 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    PASS  faults       3 of 3 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared

Its main figures::

    figures: bench_frame_cycles=44027 synth_cells=78416 die_area_um2=69296 core_area_um2=67625
      cell_area_um2=14863 wire_length_um=1.0699e+06 power_mw=178.13 period_ns=0.7407
      setup_slack_ns=0.019622 hold_slack_ns=0.007154 timed_endpoints=74788 exceptions=17
      excepted_endpoints=254 max_delays_ns=5.7407 cell_power_mw=36.686

==================  ==========  ==========  ==========
Slack, ps           SS          TT          FF
==================  ==========  ==========  ==========
setup, func         +19.6       +123.0      +173.0
hold, func          +18.2       +12.8       +7.2
setup, shift        +2,236      +2,316      +2,326
hold, shift         +18.2       +12.8       +7.2
==================  ==========  ==========  ==========

The goal ``cell_power_mw`` (at most 39.0 mW) read 36.69 mW, with ``power_mw`` 178.13 and
``macro_power_mw`` 141.44 (runs/power.rst); the 3,060 spare cells leak 0.009 mW of it. Static
drop with the feed model of 24 bumps for each supply: VDD 1.68% (11.8 mV), VSS 1.94% (13.6 mV),
at 178.1 mW on the workload at TT. Clock figures: mean register arrival of ``clk`` 328.5 ps at SS
and 212.1 ps at FF, skew 52.4 ps, port skew 25.7 ps (scan shift at SS; 18.7 ps in functional
mode), clock-pin slew at most 25.0 ps at TT; the spare flip-flops, whose clock is tied, are no
clock pins of the tree (17,353 clock pins, as in run 3). The drc deck ran on 148 of the die's
736 windows, with 141,587 markers in 17 rules that stock blocks break too and none other.
Mutants: 28 of 30 over all modules and 18 of 20 in control logic caught, with the same four
survivors as run 3. The rtl check rests on random cycles for 1,835 of 54,732 compare points.
No check needed an entry for the spare cells: the equivalence and rtl checks, the structure,
constrained and clocks checks and the gate-level simulations passed with the tied flip-flops
and the open outputs.

The worst setup path at SS, from the run's ``timing/func/SS/setup.rpt``, lies inside lane 1:
``u_lane[1].inc_f[0]`` to ``u_lane[1].sum_f[17]``, through the lane's adder, with +19.6 ps. The
worst hold path at FF, from ``timing/func/FF/hold.rpt``, is a scan hop inside the period
estimator, ``u_period.u_col.op_b[46]`` to ``op_b[43]``, with +7.2 ps.

Release 1.1
-----------

Release run of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run of release 1.1 was made from commit 56846c2 by the Makefile's own sign-off
target, in a clean clone of the repository next to this one whose ``build/`` was a link to an
empty folder::

    make signoff SIGNOFF_FLAGS=--release

It synthesized the RTL, ran the layout flow to GDS, built the views, ran the sign-off command
with the release bars and then the project's own checks. Its verdict line::

    SIGNOFF PASS gonbad_adr: 31 passed; not applicable: frozen, antenna, levels

The rebuilt views equalled the committed ones (check rebuilt), and the record check found all
17 figures equal to runs/signoff.csv from run 3 below (``cell_power_mw`` 36.05 among them). The
rebuilt DEF and netlist are byte for byte those of run 3. The own checks passed: four-state
simulation, equivalence (EQUIVALENT), chain flush (24 chains), layout figures, the statement of
work's report, which rewrote doc/report.rst to the committed file exactly (the clone's
``git status`` stayed clean), the Liberty checks (1.49 ps at FF, 3.49 ps at SS), the SDC views'
timing (88 group sides) and the hold buffers by class. The whole target took 1 hour 40 minutes
on this machine (15 cores; the flow at 6 threads, the sign-off command with 4). Its largest
process held 13.8 GB, and the machine's memory in use, sampled every 10 s, peaked at 21.9 GB,
which includes the first 18 minutes of a CI run (``.ci/run`` in another fresh clone, at
798c203) that ran beside it.

Run 3, the closing run of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command ran every check on the final layout of release 1.1 (flow at ea22c3f, views
of 269a9e5), from the repository at 269a9e5 with its records of that hour, with ``--record``,
which wrote ``runs/signoff.csv`` (commit 56846c2)::

    signoff run signoff/gonbad_adr.toml --record --out build/signoff/gonbad_adr -j 4

The run took 70 minutes on 4 cores, beside the project's own checks (``make -k checks``, all of
which passed). Its verdict line::

    SIGNOFF PASS gonbad_adr: 30 passed; not applicable: frozen, antenna, levels, record

The checks, in the order they ended (times left out)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed
    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    8 of 8 items passed
    PASS  bench        14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  macros       15 of 15 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    PASS  faults       3 of 3 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared

Its main figures::

    figures: bench_frame_cycles=44027 synth_cells=78416 die_area_um2=69296 core_area_um2=67625
      cell_area_um2=14544 wire_length_um=1.0718e+06 power_mw=177.58 period_ns=0.7407
      setup_slack_ns=0.015375 hold_slack_ns=0.007992 timed_endpoints=74788 exceptions=17
      excepted_endpoints=254 max_delays_ns=5.7407 cell_power_mw=36.052

==================  ==========  ==========  ==========
Slack, ps           SS          TT          FF
==================  ==========  ==========  ==========
setup, func         +15.4       +115.3      +165.7
hold, func          +23.9       +13.9       +8.0
setup, shift        +2,242      +2,318      +2,325
hold, shift         +23.9       +13.9       +8.0
==================  ==========  ==========  ==========

The goal ``cell_power_mw`` (at most 39.0 mW) read 36.05 mW, with ``power_mw`` 177.58 and
``macro_power_mw`` 141.52 (runs/power.rst). Static drop with the feed model of 24 bumps for each
supply: VDD 1.67% (11.7 mV), VSS 1.97% (13.8 mV), at 177.6 mW on the workload at TT. Clock
figures: mean register arrival of ``clk`` 322.9 ps at SS and 209.3 ps at FF, skew 45.6 ps, port
skew 19.1 ps, clock-pin slew at most 23.0 ps at TT. 92,714 standard cells were placed. The drc
deck ran on 148 of the die's 736 windows, with 139,738 markers in 17 rules that stock blocks
break too and none other. Mutants: 28 of 30 over all modules and 18 of 20 in control logic
caught; the four survivors are ``adr_score.sv:306`` (bit 0 of the candidate product
inverted), ``adr_ingest.sv:377`` (the ingest unit's busy flag, its clock gate's enable, stuck
at 1), ``adr_corrseq.sv:252`` (``next_valid`` stuck at 1) and ``adr_diff.sv:285``
(``ref_valid`` stuck at 1). The rtl check rests on random cycles for 1,834 of 54,732 compare
points (``u_colproj.tile_sum`` among them).

The worst setup path at SS, from the run's ``timing/func/SS/setup.rpt`` (ns; the clock paths
shortened to their ends)::

    Startpoint: s_axis_tdata[88] (input port clocked by clk)
    Endpoint: u_ingest.sum1_quad[2][7]$_DFFE_PP_
      0.3472 ^ u_bank[8].rd_data[23]$_DFF_P_/CLK        reference pin
      0.6802 ^ input external delay                     333 ps budget
      0.7145 ^ input541/Y (BUFx6f_ASAP7_75t_SL)
      ...     eleven cells of the first row sums
      0.9758 ^ u_ingest.sum1_quad[2][7]$_DFFE_PP_/D     data arrival
      1.0366 ^ u_ingest.sum1_quad[2][7]$_DFFE_PP_/CLK   behind u_ingest_gate
     -0.0250   clock uncertainty
     -0.0204   library setup time
      0.9912   data required time
      0.0154   slack (MET)

The worst hold path at FF, from ``timing/func/FF/hold.rpt``, is a scan hop inside the period
estimator, ``u_period.u_col.op_b[12]`` to ``op_b[65]``, with +8.0 ps.

Release 1.0
-----------

Release run
~~~~~~~~~~~

Release 1.0 was made from commit 829d92b by the Makefile's own sign-off target, in a clean clone
of the repository next to this one whose ``build/`` was a link to an empty folder::

    make signoff SIGNOFF_FLAGS=--release

It synthesized the RTL, ran the layout flow to GDS, built the views, ran the sign-off command
with the release bars (``signoff run signoff/gonbad_adr.toml --release --out
build/signoff/gonbad_adr -j 4``) and then the project's own checks. Its verdict line::

    SIGNOFF PASS gonbad_adr: 31 passed; not applicable: frozen, antenna, levels

The rebuilt views equalled the committed ones (check rebuilt), and the record check found the
main figures equal to runs/signoff.csv, from run 2 below. The rebuilt DEF (apart from its header
lines) and netlist are the same as those of run 2, byte for byte. The own checks passed: four-state simulation, equivalence (EQUIVALENT),
chain flush (24 chains), layout figures, the statement of work's report (the same figures as
doc/report.rst), the check of the fast Liberty view (within 0.95 ps) and the hold buffers by
class. The whole target took 1 hour 28 minutes on this machine (15 cores; the flow at 6
threads, the sign-off command with 4). Its largest process held 17.2 GB, and the machine's
memory in use, sampled every 10 s, peaked at 27.8 GB, which includes two drc runs with seeds
that ran beside it.

Run 2, the closing run
~~~~~~~~~~~~~~~~~~~~~~

The sign-off command ran every check on the final 8-lane layout (flow at 6d2c788, RTL at
28d13a3), from the repository at 51e9d8b, in both modes and at every corner, with
``--record``, which wrote ``runs/signoff.csv``::

    signoff run signoff/gonbad_adr.toml -D final=build/final --record -j 4 --out build/signoff/gonbad_adr

``build/final`` held a copy of the flow's final DEF, GDS and netlist. The run took 66 minutes
on 4 cores. Its verdict line::

    SIGNOFF PASS gonbad_adr: 30 passed; not applicable: frozen, antenna, levels, record

The checks, in the order they ended (times left out)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    8 of 8 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  macros       15 of 15 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    PASS  faults       3 of 3 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared

Its main figures::

    figures: bench_frame_cycles=44027 synth_cells=82450 die_area_um2=69296 core_area_um2=67625
      cell_area_um2=14843 wire_length_um=1.0765e+06 power_mw=185.15 period_ns=0.7407
      setup_slack_ns=0.024506 hold_slack_ns=0.007217 timed_endpoints=74782 exceptions=17

==================  ==========  ==========  ==========
Slack, ps           SS          TT          FF
==================  ==========  ==========  ==========
setup, func         +24.5       +114.5      +164.7
hold, func          +20.6       +12.0       +7.2
setup, shift        +2,251      +2,341      +2,387
hold, shift         +20.6       +12.1       +7.2
==================  ==========  ==========  ==========

The worst setup path at SS runs from ``s_axis_tdata[80]`` into the first row sums of
``u_ingest`` (``sum1_quad[2][5]``), whose budget of 333 ps counts from the registers' mean clock
arrival. The worst hold path at FF is a scan hop inside lane 4 (``prod_tf[48]`` to
``prod_tf[1]``/SI). Static drop with the feed model of 24 bumps for each supply: VDD 1.709%
(12 mV at ``u_passthru.stage[166]``), VSS 1.936% (13.6 mV at ``u_tbank.u_ram``), at 185.2 mW on
the workload at TT. Clock figures: mean register arrival of ``clk`` 310.5 ps at SS, 199.5 ps at
FF; largest port skew 14.9 ps against the 37.0 ps allowed; clock-pin slew at most 24.6 ps at TT.
The drc deck ran on 148 of the die's 736 windows, with 142,212 markers in 13 rules that stock
blocks break too and none other. The four mutant survivors and the note that 1,813 of 54,731
compare points of the rtl check rest on random cycles are as in runs/mutants.rst and run 1.

The drc check was also run alone on the same layout with two other draws of windows, each with
its own output folder::

    signoff run signoff/gonbad_adr.toml --only drc --seed 2 -D final=build/final --out build/signoff_drc_seed2 -j 2
    signoff run signoff/gonbad_adr.toml --only drc --seed 3 -D final=build/final --out build/signoff_drc_seed3 -j 2

=========  ==================  =======  ==========================================
Seed       Windows             Result   Markers not judged (rules that stock blocks
                                        break too)
=========  ==================  =======  ==========================================
default    148 of 736 (run 2)  PASS     142,212 in 13 rules
2          148 of 736          PASS     140,955 in 16 rules
3          148 of 736          PASS     140,564 in 16 rules
=========  ==================  =======  ==========================================

No other marker was found in any draw. The command does not say how far the three draws
overlap, so the number of distinct windows checked is not known.

The worst setup path at SS, from the run's ``timing/func/SS/setup.rpt`` (ns; the clock paths
shortened to their ends)::

    Startpoint: s_axis_tdata[80] (input port clocked by clk)
    Endpoint: u_ingest.sum1_quad[2][5]$_DFFE_PP_
      0.3334 ^ u_ingest.tmpl_buf[41]$_DFFE_PP_/CLK      reference pin at the mean arrival
      0.6664 v input external delay                     333 ps budget
      0.7001 v input471/Y (BUFx6f_ASAP7_75t_SL)
      0.8039 v u_ingest._5597_/SN (FAx1_ASAP7_75t_SL)
      0.9592 ^ u_ingest.sum1_quad[2][5]$_DFFE_PP_/D     data arrival time
      1.0295 ^ u_ingest.sum1_quad[2][5]$_DFFE_PP_/CLK
     -0.0250   clock uncertainty
     -0.0208   library setup time
      0.0245   slack (MET)

The worst hold path at FF, from ``timing/func/FF/hold.rpt``, a scan hop on one leaf of the
network's gated tree::

    u_network.lane_pix[193]$_DFF_P_/CLK   0.1910   (launch, early)
    u_network.lane_pix[196]$_DFF_P_/SI    0.2143   data arrival time
    u_network.lane_pix[196]$_DFF_P_/CLK   0.2190   (capture, late)
      0.0080   clock uncertainty
     -0.0277   clock reconvergence pessimism
      0.0078   library hold time
      0.0072   slack (MET)

Against run 1 every failure is mended: structure, placement and crossings by the fixes of
layout B, the VSS drop by the mesh and the feed model (runs/power.rst), and the record by this
run. ``signoff/pending`` is empty.

Run 1
-----

The sign-off command ran every check on layout A (flow at 4d9eaa9, RTL at ecee146, bench at
d3d5b6d, configuration at 8cfd022), in both modes and at every corner::

    signoff run signoff/gonbad_adr.toml -D final=build/snap1 --out build/signoff/gonbad_adr -j 4

``build/snap1`` held a copy of the final DEF and GDS of that flow, so that later flow runs could
not change them under the run. The run took about an hour on 4 cores.

Results
~~~~~~~

Excerpt of the run's lines (notes shortened)::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    FAIL  structure    3 of 6 items passed
            fail latch: 3 latches not listed: scan_lockup_13_0, scan_lockup_14_1, scan_lockup_15_2
            fail unread_input: 25 unread inputs not listed: ahb_htrans[0], ahb_hwdata[10] ...
            fail drivers: 24 nets with drivers that can fight: scan_out[0], scan_out[10] ...
    PASS  design       14 of 14 items passed
    FAIL  placement    3 of 4 items passed
            fail legal: check_placement: region placement (822): _07902_, _07903_ and 820 more
    PASS  equiv        6 of 6 items passed
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 83 crossings with no [[crossing]] entry
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 2154 of 59537 compare points rest on 20000 random cycles
    PASS  grid         7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    PASS  gatesim      20 of 20 items passed
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 3.1024 % (at most 3), 21.7 mV at clk_memory_north (152.442, 224.91)
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  macros       15 of 15 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 148 of the die's 736 windows; --seed draws others
            note: 100836 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for gonbad_adr: run once with --record, and commit it
    figures: bench_frame_cycles=35869 synth_cells=93033 die_area_um2=72529 core_area_um2=70818
      cell_area_um2=17210 wire_length_um=1.204e+06 power_mw=192.17 period_ns=0.7407
      setup_slack_ns=0.006751 hold_slack_ns=0.000996 timed_endpoints=81170 exceptions=17
    SIGNOFF FAIL gonbad_adr (not signed off): 24 passed; failed: structure, crossings, placement,
      ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

VDD dropped 2.44% and VSS 3.10% at the bump feed model of the plan, at 192 mW of workload power. Power and IR drop rest on
the SRAM power estimates of the statement of work and are estimates.

Diagnosis and fixes
~~~~~~~~~~~~~~~~~~~

* structure, latch and unread inputs: the three lockup latches of the chains that pass from
  ``hclk`` to ``clk`` flip-flops, and the AHB-Lite inputs that the design never stores
  (``ahb_htrans[0]``, ``ahb_hwdata[31:8]``), are now listed with their reasons.
* structure, drivers: where a scan output had no port buffer, the stitch script gave the port a
  new buffer but left the RTL's tie cell on the old net, which kept the port's name. The stitch
  now destroys that tie and its net.
* placement: the regions that held the small memories' read registers and the pass-through
  stages at placement also held the hold buffers of the last ECO, which landed outside them.
  The ECO now removes every region before its hold repair.
* crossings: each crossing is now listed: the request and acknowledge synchronisers, the two
  reset pins, the registered resets into the other domain, and the two held words.

Layout B (flow at c406684) carries these fixes. On it the same three checks pass::

    signoff run signoff/gonbad_adr.toml -D final=build/snap2 \
        --only structure,placement,macros,routing,crossings --out build/signoff_snap2 -j 4

    PASS  structure    7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  placement    4 of 4 items passed
    PASS  macros       15 of 15 items passed
    PASS  routing      6 of 6 items passed
    figures: die_area_um2=72529 core_area_um2=70818 cell_area_um2=17265 wire_length_um=1.2043e+06

The VSS drop is open and listed in ``signoff/pending``. The record check needs a whole run made
with ``--record``, whose figures are then committed in ``runs/signoff.csv``; run 1 was made
without it, and the row stands in ``signoff/pending`` until the next whole run. The whole run
has not been repeated on layout B. The DRC deck ran on a sample of 148 of the 736 windows, as
the command draws them.
