Change request CR-2 in metal (release 2.1)
==========================================

Release 2.1 makes change request CR-2 in the metal and via layers of release 2.0's routed layout
(plan, section Change request CR-2 in metal). The figures below come from ``make eco-final`` at
commit 8315776 (flow at that commit, ``FLOW_THREADS=6``) and from the targets named with each
table. Release 2.0's layout is the one ``make flow-final`` rebuilds from the tree: its DEF and
netlist were byte for byte those of release 2.0's release run (DEF SHA-256 ``0104d5e9...``,
netlist ``35fb7a09...``). Two runs of ``make eco-final`` (the first with the RTL patch alone in
the copy, the second with the testbench patch too) gave the same DEF (SHA-256 ``fd98ace4...``)
and netlist (``02f5d0ab...``), byte for byte, and the third, in whole sign-off run 7 (``make signoff``), gave them again.

Testbench
---------

The change's testbench (``eco/cr2_tb.patch``, plan, section Change request CR-2 in metal) on the
change's RTL: ``make eco-bench`` at commit 8315776 passed all 16 items, the twelve runs of the
change's run list among them (``+test=fabric_reset_enable +seed=91`` included), with 44,028
cycles a frame. In ``+test=fabric_reset_enable`` the latest first beat after the fall of
``hresetn`` came at 8.33 ns, 12.5 ``clk`` cycles, where ``fab_rst`` rose exactly on a ``clk``
edge, against the bound of 11.5 ns (3 ``hclk`` plus 6 ``clk``), with the fall swept over 8
offsets in the ``hclk`` cycle and 4 in the ``clk`` cycle (the log of that run in the whole
sign-off run 7, which prints the bound as 11.502 ns).

The same testbench on release 2.0's RTL (Verilator, ``+period_ns=0.6667``, the runs of the
change's run list named below) fails, as it must:

* ``+test=fabric_reset_enable +seed=91``: "first beat taken at the clk edge 11.954 ns (18 clk
  edges) after hresetn fell, later than 3 hclk plus 6 clk cycles (11.502 ns), while hresetn is
  low, with no write of CTRL.enable = 1 since the release", and more;
* ``+test=enable_reset +seed=71``: a first beat 35.378 ns after the fall while ``hresetn`` was
  low, and one 16.041 ns after the fall after the release;
* ``+test=domain_reset +seed=61``: "s_axis_tready high while CTRL.enable is 0".

A mutant of the change's RTL with the clear driven by ``core_rst`` instead of ``fab_rst_seen``
failed ``fabric_reset_enable`` and ``enable_reset`` in the test's draft (bound 2 ``hclk`` plus 6
``clk``); it was not run again with the committed bound.

Spare used
----------

One spare of island i07_00 (``make eco-final``, log of its first step, ``6_0_eco_edit.log``).
Distance: Manhattan, from the spare's centre to the mean centre of the two registers that it
connects to.

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 24

   * - Spare, renamed
     - Serves
     - Distance
     - New output net
   * - ``eco_i07_00_AO21x1_0`` (was ``spare_i07_00_AO21x1_0``)
     - ``u_cdc.cfg_enable`` (``D``), ``u_cdc.u_fab_rst_to_core.q`` (``QN``)
     - 11.2 um
     - ``eco_cr2_enable_next``

Free spares left (``make spare-check`` on the changed layout with one used ``AO21x1`` expected,
``SPARE CHECK PASS``): 3,059 of 3,060, ``AO21x1`` 152, every other kind as in release 2.0 (153
each, ``INVx2``, ``NAND2x1`` and ``NOR2x1`` 306, ``TIELOx1`` 459). Every flip-flop is within
22.9 um of a free spare of each kind (``AO21x1``: 22.9 um, ``u_bank[7].rd_data[53]``, as in
release 2.0), so the bar of 25 um holds for the free spares as well.

Nets changed
------------

Four nets, wire length by layer (um) before and after the change (``make eco-record``,
``eco_wires.tsv``, ``eco/nets.py report`` on the two DEFs). M1 and M5 to M9 carry no wire of
these nets before or after. Before: 9.7 um on the three base nets; after: 37.6 um on all four.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Net
     - M2
     - M3
     - M4
     - Vias after the change
   * - ``eco_cr2_enable_next`` (new)
     - 0.12
     - 5.47
     - 0.54
     - VIA12:1 VIA23:2 VIA34:2
   * - ``net21619`` (old next state)
     - 0.50 to 0.18
     - 0.20 to 5.60
     - 0.00 to 0.07
     - VIA12:2 VIA23:2 VIA34:2
   * - ``u_cdc._076_`` (reset's complement)
     - 0.92 to 0.95
     - 0.20 to 8.00
     - 0.00 to 8.21
     - VIA12:3 VIA23:7 VIA34:4
   * - ``spare_i07_00_tie2`` (tie net)
     - 3.24 to 2.86
     - 2.92 to 2.92
     - 0.68 to 0.68
     - VIA12:10 VIA23:11 VIA34:3

The change's check
------------------

The change's own sign-off, ``signoff run signoff/gonbad_adr_cr2.toml --only
frozen,equiv,rtl,structure,goals`` on this layout (build/eco/so_partial): ``frozen`` passed all
16 items (base layers, pins, pin order, outline, clock tree and ports: 0 changes; V4 to V8 and M5
to M9: 0 changes). Figures: cells_added 1, cells_removed 1, cells_resized 0, cells_moved 0,
nets_rerouted 4. The one cell added and the one removed are the renamed spare, the same cell in
the same place (base layers: 0 changes). ``equiv`` (against the change's synthesized netlist) and
``rtl`` (against the change's RTL; 1,943 of 54,771 compare points on 20,000 random cycles, as the
tool notes) passed, and ``structure`` passed. ``goals`` reported three of the specification's
goals as not measured, since that run left the bench and the power checks out; the whole run
measures them (runs/signoff.rst).

Equivalence
-----------

* ``make eco-equiv``: the change's synthesized netlist against the change's RTL (with its
  synthesis stages as hints) and the changed netlist against that synthesized netlist (registers
  free): both EQUIVALENT. The change's synthesis has 82,630 cells against release 2.0's 80,860
  (gatesyn's own count, FLOW-040): the same RTL but one register, synthesized anew, which only the
  proof uses; the layout keeps release 2.0's netlist.
* A direct proof of the changed netlist against the change's RTL was not run in the tree; the
  design review's trial of it ended undecided when its budget of 500 s ran out (finding CR2-6).
* ``make eco-equiv-fault``: release 2.0's netlist (proved equal to release 2.0's RTL by ``make
  equiv``) against the changed netlist, registers paired by name and every compare point listed:
  the proof does not pass ("1 compare points seem to differ and 0 are not decided"), and the one
  point that differs is the next state of ``u_cdc.cfg_enable``.

Slack of the changed paths
--------------------------

Worst setup and hold slack (ps) of the paths through each changed net, at SS and FF in both
modes (``make eco-slack``; ``scripts/eco_slack.tcl`` with the layout's SPEF and the project's
constraints). The tie net carries no timed path. The verdict passed. Release 2.0's figures are
the same script on release 2.0's layout, for the two base nets that carry timed paths.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 10 10 10 10 10 10

   * - Net
     - setup SS func
     - hold SS func
     - setup FF func
     - hold FF func
     - setup SS shift
     - hold SS shift
     - setup FF shift
     - hold FF shift
   * - ``eco_cr2_enable_next``
     - +24.0
     - +94.3
     - +305.4
     - +41.4
     - +4,357.3
     - +94.3
     - +4,638.7
     - +41.4
   * - ``net21619``
     - +24.0 (+54.9)
     - +204.5 (+176.6)
     - +305.4 (+320.7)
     - +100.6 (+85.4)
     - +4,357.3
     - +183.9
     - +4,638.7 (+4,654.0)
     - +69.5 (+54.3)
   * - ``u_cdc._076_``
     - +134.5 (+171.0)
     - +58.6 (+40.9)
     - +368.7 (+391.4)
     - +24.5 (+15.6)
     - +4,467.8
     - +58.6
     - +4,702.0 (+4,724.7)
     - +24.5 (+15.6)

In brackets: release 2.0, where measured. The worst setup at SS runs through the new gate into
``u_cdc.cfg_enable/D`` (+24.0 ps against +54.9 ps: 30.9 ps taken by the ``AO21x1`` and the
detour, against about 40 ps in the plan). The reset's complement lost 36.5 ps of setup at SS on
its worst path, which is now into ``u_cdc.cfg_enable/D`` through the new gate; its hop into
``u_cdc.u_status.hold[1]/SI`` gained 8.9 ps of hold at FF. The new path from the synchronizer
register through ``A2`` holds with +41.4 ps at FF in both modes.

Layers and masks
----------------

``make eco-record`` (``gds_layers.tsv``; ``scripts/gds_layers.py`` on the two GDS files): the
masks that differ from release 2.0's are V1, M2, V2, M3, V3 and M4, the six that a chip would
make anew. Pieces that differ: V1 9 (0.0029 um2), M2 23 (0.0392 um2), V2 30 (0.0097 um2), M3 18
(0.4586 um2), V3 10 (0.0043 um2), M4 4 (0.2155 um2), all in one window of 28.8 um2 around the
island and the two registers. The new vias to pins carry M1 enclosures within the cells' own M1
pin shapes: the M1 mask does not change. Every other layer, the base layers and V4 to M9
included, is the same.

Picture
-------

``eco_cr2_nets.png`` (``make eco-image``): the four changed nets' wires over the cells, in the
window from (140, 0) to (180, 24) um, which holds island i07_00, the copy ``u_cdc.cfg_enable`` at
(153.8, 8.1) um and the synchronizer register at (163.7, 10.3) um.

.. image:: eco_cr2_nets.png

Checks seen to fail
-------------------

``make eco-check-faults`` runs the change's own checks on bad inputs, each of which must fail:
the splice, on a routed layout in which one held net moved on M3; the slack verdict, on a table
with a slack of -1.0 ps through the new gate; the register list of ``eco-equiv-fault`` with
``u_cdc.cfg_thresh[0]`` in place of the changed register; the same report with one compare
point made undecided (finding CR2-7); the GDS layer comparison with M4 left out of the layers
that may differ (exit 2). In the own checks after run 7 (``make eco-checks``) each failed as it
must: "1 held nets changed in routing: ['_0002_']"; "FAIL func_SS setup: -1.0 ps through
eco_cr2_enable_next"; "expected to differ, does not: u_cdc.cfg_thresh[0]"; "1 compare points
undecided and 0 open: the proof did not decide every point"; and exit 2 of the layer comparison.

Own checks on the changed layout
--------------------------------

``make eco-checks`` after run 7 ran ``make checks`` on the changed layout, and every check
passed: four-state simulation from X and from three random starts; the equivalence proof in two
steps (``make eco-equiv``, both EQUIVALENT); chain flush of the 24 chains (256 bits each); layout
figures (97,916 standard cells, SLVT 10.7%); the statement of work's report (``doc/report.rst``
written from release 2.1's layout: bank to lane +11.9 ps, pass-through +11.8 ps, 0 overflow in
the central third); the Liberty views at SS, TT and FF; the SDC views' timing on 132 group sides
within 0.00 ps; 3,871 hold buffers; the spare check; the pin check against release 1.3's list;
timing by class (worst +11.8 ps at SS, pass-through; +7.8 ps at FF, scan hops; every class's
worst setup at SS as on release 2.0's layout (runs, speed grade 1.5 GHz) but control's, +23.9 ps
against +32.9 ps, whose worst path now runs through the new gate into ``u_cdc.cfg_enable``; hold
at FF by class as on release 2.0's layout); the tree's
cells (1,000, 127 BUFx24). In their first pass the four-state check stopped on its watchdog: its
sequence offered a frame after a fabric reset without writing the enable again, which CR-2 no
longer takes; the sequence writes the enable there since commit ca424bc (on release 2.0's RTL
the write changes nothing), and the checks were run again from the start, in 46 minutes beside
other runs. FAULTS_RESULT

Not done
--------

* The bench has no late-sampling model of the synchronizers: in simulation every asynchronous
  change is taken at the first edge, so the bench's monitor, which checks the bound of 3 ``hclk``
  plus 6 ``clk`` cycles, is never approached within a ``clk`` cycle. The design review's bench
  with such models reached 11.39 ns against the bound of 11.5 ns (finding CR2-2); it is not part
  of the tree.
* A direct proof of the changed netlist against the change's RTL (see Equivalence).
