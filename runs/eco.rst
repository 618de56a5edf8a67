Change request CR-1 in metal (release 1.3)
==========================================

Release 1.3 makes change request CR-1 in the metal and via layers of release 1.2's routed layout
(plan, section Change request CR-1 in metal). The figures below come from ``make eco-final`` at
commit 3ef6546 (flow at that commit, ``FLOW_THREADS=6``) and from the targets named with each
table; release 1.2's layout is the one ``make flow-final`` rebuilds from the tree, whose DEF and
netlist are byte for byte those of release 1.2 (DEF SHA-256 ``d982e973...``). Two runs of
``make eco-final`` gave the same DEF and netlist, byte for byte.

Spares used
-----------

Fourteen spares of three islands (``make eco-final``, log of its first step). Distance:
Manhattan, from the spare's centre to the mean centre of the cells that it connects to.

.. list-table::
   :header-rows: 1
   :widths: 34 26 12 28

   * - Spare, renamed
     - Serves
     - Distance
     - New output net
   * - ``eco_i07_00_AO21x1_0``
     - ``u_ahb.ctrl_enable``, ``u_fab_rst_sync.rst``
     - 12.9 um
     - ``eco_cr1_enable_next``
   * - ``eco_i08_01_NOR2x1_0``, ``_1``
     - count bits 8 to 11
     - 20.8, 20.1 um
     - ``eco_cr1_count_pair_0``, ``_1``
   * - ``eco_i08_00_NOR2x1_1``, ``_0``
     - count bits 12 to 15
     - 5.4, 4.8 um
     - ``eco_cr1_count_pair_2``, ``_3``
   * - ``eco_i08_00_AND4x1_0``
     - the four pairs (bits 8 to 15)
     - 11.2 um
     - ``eco_cr1_count_high``
   * - ``eco_i08_01_AND4x1_0``
     - count bits 0 to 3
     - 19.5 um
     - ``eco_cr1_count_low``
   * - ``eco_i08_00_AO21x1_0``
     - count bits 4 and 5
     - 12.9 um
     - ``eco_cr1_count_middle_0``
   * - ``eco_i08_01_AO21x1_0``
     - count bits 6 and 7
     - 23.8 um
     - ``eco_cr1_count_middle_1``
   * - ``eco_i08_00_NAND2x1_1``
     - ``count_low``, ``count_high``
     - 11.3 um
     - ``eco_cr1_not_full_a``
   * - ``eco_i08_00_NAND2x1_0``
     - ``count_middle_0``, ``_1``
     - 11.0 um
     - ``eco_cr1_not_full_b``
   * - ``eco_i08_00_OA21x2_0``
     - the chain's first carry ``u_ctrl._006_`` and its three loads
     - 17.9 um
     - ``eco_cr1_count_carry``
   * - ``eco_i08_01_OA21x2_0``
     - bit 1's flag ``net8965``, bit 1's gate ``u_ctrl._101_``
     - 19.9 um
     - ``eco_cr1_count_flag``
   * - ``eco_i08_01_INVx2_1``
     - bit 0's gate ``u_ctrl._121_``
     - 20.8 um
     - ``eco_cr1_count_flag_n``

Free spares left (``make spare-check`` on the changed layout, ``SPARE CHECK PASS``): 3,046 of
3,060; ``AO21x1`` 150, ``NOR2x1`` 302, ``AND4x1`` 151, ``NAND2x1`` 304, ``OA21x2`` 151,
``INVx2`` 305, every other kind as in release 1.2 (153 each, ``TIELOx1`` 459). On the islands
as built every flip-flop is within 22.5 um of each kind (bar 25 um). To a free spare, the
largest distance is 33.2 um for ``AO21x1`` (``u_cdc.frames[20]``), 32.6 um for ``AND4x1`` and
``OA21x2`` (``u_result.rank_word[0][12]``) and 32.0 um for ``NOR2x1``
(``u_diff.u_top8.top_sum[5]``); 22.4 um or less for the other kinds.

Nets changed
------------

Forty nets, wire length by layer before and after the change (``make eco-record``,
``eco_wires.tsv``; ``eco/nets.py report`` on the two DEFs). M1, M5, M6 and M7 carry no wire of
these nets before or after. Before: 72.6 um on the twenty-six base nets (M2 31.4, M3 27.3, M4
13.9). After: 594.9 um, 375.1 um of it on the base nets (M2 59.4, M3 409.2, M4 126.3 for all
forty).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Net
     - M2 (um)
     - M3 (um)
     - M4 (um)
     - Vias after the change
   * - ``eco_cr1_count_carry``
     - 0.8
     - 9.4
     - 8.1
     - VIA12:4 VIA23:4 VIA34:6
   * - ``eco_cr1_count_flag``
     - 4.4
     - 13.6
     - 6.3
     - VIA12:3 VIA23:8 VIA34:6
   * - ``eco_cr1_count_flag_n``
     - 0.1
     - 9.5
     - 11.7
     - VIA12:2 VIA23:4 VIA34:10
   * - ``eco_cr1_count_high``
     - 0.3
     - 0.1
     - 0.0
     - VIA12:2 VIA23:2
   * - ``eco_cr1_count_low``
     - 0.8
     - 21.3
     - 0.2
     - VIA12:2 VIA23:8 VIA34:2
   * - ``eco_cr1_count_middle_0``
     - 0.9
     - 0.0
     - 0.0
     - VIA12:2 VIA23:2
   * - ``eco_cr1_count_middle_1``
     - 0.2
     - 21.6
     - 0.2
     - VIA12:2 VIA23:8 VIA34:4
   * - ``eco_cr1_count_pair_0``
     - 0.2
     - 21.6
     - 0.5
     - VIA12:2 VIA23:6 VIA34:6
   * - ``eco_cr1_count_pair_1``
     - 0.5
     - 21.9
     - 0.2
     - VIA12:2 VIA23:6 VIA34:4
   * - ``eco_cr1_count_pair_2``
     - 0.9
     - 0.2
     - 0.0
     - VIA12:2 VIA23:2
   * - ``eco_cr1_count_pair_3``
     - 0.8
     - 0.0
     - 0.0
     - VIA12:2
   * - ``eco_cr1_enable_next``
     - 0.2
     - 8.5
     - 7.5
     - VIA12:1 VIA23:4 VIA34:4
   * - ``eco_cr1_not_full_a``
     - 1.2
     - 21.6
     - 0.8
     - VIA12:3 VIA23:4 VIA34:4
   * - ``eco_cr1_not_full_b``
     - 1.0
     - 21.6
     - 0.9
     - VIA12:3 VIA23:6 VIA34:2
   * - ``_0097_``
     - 0.8 to 0.8
     - 0.2 to 20.6
     - 0.0 to 0.2
     - VIA12:3 VIA23:3 VIA34:4
   * - ``_0098_``
     - 0.9 to 1.7
     - 0.5 to 20.4
     - 0.0 to 0.8
     - VIA12:4 VIA23:6 VIA34:4
   * - ``_0099_``
     - 0.1 to 0.5
     - 0.7 to 20.4
     - 0.0 to 0.6
     - VIA12:3 VIA23:12 VIA34:6
   * - ``_0100_``
     - 1.1 to 1.9
     - 0.2 to 17.4
     - 0.0 to 0.1
     - VIA12:4 VIA23:4 VIA34:2
   * - ``_0101_``
     - 2.2 to 4.4
     - 0.8 to 4.0
     - 0.0 to 0.0
     - VIA12:4 VIA23:6
   * - ``_0102_``
     - 1.3 to 1.3
     - 2.1 to 4.4
     - 0.0 to 1.2
     - VIA12:4 VIA23:5 VIA34:2
   * - ``_0103_``
     - 0.1 to 0.1
     - 0.2 to 2.5
     - 0.0 to 1.8
     - VIA12:3 VIA23:3 VIA34:2
   * - ``_0104_``
     - 1.3 to 1.8
     - 0.5 to 2.6
     - 0.0 to 2.6
     - VIA12:4 VIA23:7 VIA34:2
   * - ``_4454_``
     - 1.5 to 4.9
     - 5.6 to 8.3
     - 2.3 to 4.2
     - VIA12:12 VIA23:15 VIA34:6
   * - ``_5150_``
     - 1.2 to 1.3
     - 4.1 to 13.6
     - 0.0 to 8.9
     - VIA12:6 VIA23:10 VIA34:2
   * - ``_5151_``
     - 1.4 to 2.7
     - 1.3 to 13.6
     - 0.0 to 6.5
     - VIA12:5 VIA23:5 VIA34:2
   * - ``_5152_``
     - 0.2 to 3.6
     - 1.0 to 13.2
     - 0.0 to 4.8
     - VIA12:5 VIA23:9 VIA34:4
   * - ``_5352_``
     - 1.1 to 1.2
     - 0.8 to 13.4
     - 0.0 to 6.8
     - VIA12:5 VIA23:8 VIA34:4
   * - ``_5353_``
     - 0.9 to 0.9
     - 1.6 to 7.8
     - 0.0 to 7.3
     - VIA12:5 VIA23:5 VIA34:6
   * - ``_5354_``
     - 0.2 to 0.2
     - 0.5 to 3.2
     - 1.9 to 8.0
     - VIA12:5 VIA23:4 VIA34:3
   * - ``_5355_``
     - 1.1 to 1.2
     - 1.0 to 20.8
     - 0.0 to 3.3
     - VIA12:6 VIA23:8 VIA34:6
   * - ``_5356_``
     - 0.5 to 0.8
     - 0.6 to 21.0
     - 2.0 to 5.2
     - VIA12:5 VIA23:7 VIA34:12
   * - ``net22149``
     - 0.6 to 5.4
     - 0.5 to 9.4
     - 0.0 to 2.8
     - VIA12:2 VIA23:6 VIA34:2
   * - ``net8964``
     - 2.5 to 2.0
     - 1.0 to 0.9
     - 7.6 to 8.1
     - VIA12:3 VIA23:6 VIA34:6
   * - ``net8965``
     - 0.0 to 1.5
     - 2.0 to 9.9
     - 0.0 to 7.3
     - VIA12:2 VIA23:4 VIA34:2
   * - ``spare_i07_00_tie2``
     - 1.8 to 2.2
     - 0.5 to 0.2
     - 0.0 to 0.0
     - VIA12:10 VIA23:5
   * - ``spare_i08_00_tie1``
     - 2.9 to 1.9
     - 0.2 to 0.3
     - 0.0 to 0.0
     - VIA12:2 VIA23:2
   * - ``spare_i08_00_tie2``
     - 1.8 to 1.4
     - 0.5 to 0.2
     - 0.0 to 0.0
     - VIA12:6 VIA23:5
   * - ``spare_i08_01_tie1``
     - 3.0 to 1.4
     - 0.3 to 0.2
     - 0.0 to 0.8
     - VIA12:6 VIA23:3 VIA34:2
   * - ``spare_i08_01_tie2``
     - 2.1 to 1.1
     - 0.4 to 0.3
     - 0.0 to 0.0
     - VIA12:5 VIA23:3
   * - ``u_ctrl._006_``
     - 1.0 to 0.7
     - 0.3 to 9.4
     - 0.0 to 8.5
     - VIA12:2 VIA23:6 VIA34:4

The change's check
------------------

The change's own sign-off, ``signoff run signoff/gonbad_adr_cr1.toml --only
frozen,equiv,rtl,structure,goals`` on this layout (build/eco/so_partial): ``frozen`` passed all
16 items (base layers, pins, pin order, outline, clock tree and ports: 0 changes; V4 to V8 and M5
to M9: 0 changes). Figures: cells_added 14, cells_removed 14, cells_resized 0, cells_moved 0,
nets_rerouted 40. The 14 added and 14 removed are the 14 renamed spares: each is the same cell
in the same place (base layers: 0 changes). The change's targets (at most 14 added and removed,
no cell moved or resized, at most 40 nets rerouted) passed. ``equiv`` (against the change's
synthesized netlist: 17,331 registers' next states, 357 outputs, 2,384 memory inputs) and
``rtl`` (against the change's RTL; 1,830 of 54,732 compare points on random cycles, as the
tool notes) passed. ``goals`` reported the specification's goals as not measured, since that run
left the bench and the power checks out; the whole run below measures them.

Equivalence
-----------

* ``make eco-equiv``: the change's synthesized netlist against the change's RTL, and the changed
  netlist against that synthesized netlist: both EQUIVALENT (eqcheck, about 20 s and 15 s).
* A direct proof of the changed netlist against the change's RTL ended INCONCLUSIVE ("no
  relation between the registers was found") after 9 to 10 minutes, with the synthesis hints of
  either the change's or release 1.2's synthesis, or none; the proof goes through the
  synthesized netlist instead.
* ``make eco-equiv-fault``: release 1.2's netlist (proved equal to release 1.2's RTL by ``make
  equiv``) against the changed netlist, registers paired by name and every compare point
  listed: the proof does not pass, and the points that differ are the next states of exactly
  ``u_ahb.ctrl_enable`` and ``u_ctrl.error_count[0]`` to ``[15]``.

Slack of the changed paths
--------------------------

Worst setup and hold slack (ps) of the paths through each changed net, at SS and FF in both
modes (``make eco-slack``; ``scripts/eco_slack.tcl`` with the layout's SPEF and the project's
constraints). The five tie nets carry no timed path. The verdict passed: worst setup +38.5 ps
at SS through the first carry's ``OA21x2`` to ``u_ctrl.error_count[15]`` (release 1.2: +91.2 ps
on that endpoint), worst hold +20.0 ps at FF on the scan hop into ``u_ctrl.error_count[13]``;
the enable's next state +947.6 ps of setup at SS (release 1.2: +991.6 ps) and +34.4 ps of hold
at FF.

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9 9

   * - Net
     - func SS setup
     - func SS hold
     - func FF setup
     - func FF hold
     - shift SS setup
     - shift SS hold
     - shift FF setup
     - shift FF hold
   * - ``eco_cr1_count_carry``
     - +38.5
     - +166.5
     - +343.5
     - +80.5
     - +4297.8
     - +166.5
     - +4602.8
     - +80.5
   * - ``eco_cr1_count_flag``
     - +295.9
     - +191.4
     - +483.5
     - +95.5
     - +4555.2
     - +191.4
     - +4742.8
     - +95.5
   * - ``eco_cr1_count_flag_n``
     - +295.9
     - +207.3
     - +483.5
     - +102.7
     - +4555.2
     - +207.3
     - +4742.8
     - +102.7
   * - ``eco_cr1_count_high``
     - +70.7
     - +174.7
     - +376.1
     - +86.3
     - +4330.0
     - +174.7
     - +4635.4
     - +86.3
   * - ``eco_cr1_count_low``
     - +69.1
     - +209.9
     - +373.3
     - +105.9
     - +4328.4
     - +209.9
     - +4632.6
     - +105.9
   * - ``eco_cr1_count_middle_0``
     - +108.2
     - +176.0
     - +393.0
     - +87.0
     - +4367.5
     - +176.0
     - +4652.3
     - +87.0
   * - ``eco_cr1_count_middle_1``
     - +53.8
     - +220.5
     - +365.1
     - +109.1
     - +4313.1
     - +220.5
     - +4624.4
     - +109.1
   * - ``eco_cr1_count_pair_0``
     - +70.7
     - +221.0
     - +376.2
     - +108.3
     - +4330.0
     - +221.0
     - +4635.5
     - +108.3
   * - ``eco_cr1_count_pair_1``
     - +70.9
     - +215.0
     - +376.1
     - +104.9
     - +4330.2
     - +215.0
     - +4635.4
     - +104.9
   * - ``eco_cr1_count_pair_2``
     - +112.1
     - +178.1
     - +396.7
     - +87.2
     - +4371.4
     - +178.1
     - +4656.0
     - +87.2
   * - ``eco_cr1_count_pair_3``
     - +118.4
     - +174.7
     - +399.9
     - +86.3
     - +4377.7
     - +174.7
     - +4659.2
     - +86.3
   * - ``eco_cr1_enable_next``
     - +947.6
     - +79.6
     - +1056.9
     - +34.4
     - +2697.6
     - +79.6
     - +2806.9
     - +34.4
   * - ``eco_cr1_not_full_a``
     - +69.1
     - +174.7
     - +373.3
     - +86.3
     - +4328.4
     - +174.7
     - +4632.6
     - +86.3
   * - ``eco_cr1_not_full_b``
     - +53.8
     - +176.0
     - +365.1
     - +87.0
     - +4313.1
     - +176.0
     - +4624.4
     - +87.0
   * - ``_0097_``
     - +72.2
     - +65.5
     - +376.8
     - +27.5
     - +4331.5
     - +65.5
     - +4636.1
     - +27.5
   * - ``_0098_``
     - +70.7
     - +66.3
     - +376.2
     - +28.3
     - +4330.0
     - +66.3
     - +4635.5
     - +28.3
   * - ``_0099_``
     - +70.9
     - +66.3
     - +376.1
     - +27.8
     - +4330.2
     - +66.3
     - +4635.4
     - +27.8
   * - ``_0100_``
     - +78.0
     - +104.9
     - +380.5
     - +46.4
     - +4337.3
     - +104.9
     - +4639.8
     - +46.4
   * - ``_0101_``
     - +112.1
     - +52.3
     - +396.7
     - +21.0
     - +4371.4
     - +52.3
     - +4656.0
     - +21.0
   * - ``_0102_``
     - +118.0
     - +54.4
     - +399.8
     - +22.7
     - +4377.3
     - +54.4
     - +4659.1
     - +22.7
   * - ``_0103_``
     - +124.2
     - +49.2
     - +402.2
     - +20.0
     - +4383.5
     - +49.2
     - +4661.5
     - +20.0
   * - ``_0104_``
     - +118.4
     - +54.3
     - +399.9
     - +22.2
     - +4377.7
     - +54.3
     - +4659.2
     - +22.2
   * - ``_4454_``
     - +474.5
     - +75.6
     - +600.6
     - +35.3
     - +2639.5
     - +75.6
     - +2775.9
     - +35.3
   * - ``_5150_``
     - +69.1
     - +110.4
     - +373.3
     - +52.4
     - +4328.4
     - +110.4
     - +4632.6
     - +52.4
   * - ``_5151_``
     - +78.7
     - +94.3
     - +378.0
     - +42.4
     - +4338.0
     - +94.3
     - +4637.3
     - +42.4
   * - ``_5152_``
     - +78.7
     - +102.5
     - +376.9
     - +47.6
     - +4338.0
     - +102.5
     - +4636.2
     - +47.6
   * - ``_5352_``
     - +82.8
     - +97.5
     - +378.9
     - +45.4
     - +4342.1
     - +97.5
     - +4638.2
     - +45.4
   * - ``_5353_``
     - +108.2
     - +96.3
     - +393.0
     - +44.9
     - +4367.5
     - +96.3
     - +4652.3
     - +44.9
   * - ``_5354_``
     - +119.3
     - +85.6
     - +398.8
     - +39.7
     - +4378.6
     - +85.6
     - +4658.1
     - +39.7
   * - ``_5355_``
     - +72.3
     - +102.8
     - +372.8
     - +48.1
     - +4331.6
     - +102.8
     - +4632.1
     - +48.1
   * - ``_5356_``
     - +53.8
     - +122.0
     - +365.1
     - +56.7
     - +4313.1
     - +122.0
     - +4624.4
     - +56.7
   * - ``net22149``
     - +947.6
     - +79.6
     - +1056.9
     - +34.4
     - +2697.6
     - +79.6
     - +2806.9
     - +34.4
   * - ``net8964``
     - +295.9
     - +166.9
     - +483.5
     - +93.0
     - +4555.2
     - +166.9
     - +4742.8
     - +93.0
   * - ``net8965``
     - +295.9
     - +246.7
     - +483.5
     - +135.7
     - +4555.2
     - +246.7
     - +4742.8
     - +135.7
   * - ``u_ctrl._006_``
     - +38.5
     - +166.5
     - +343.5
     - +80.5
     - +4297.8
     - +166.5
     - +4602.8
     - +80.5

Layers and masks
----------------

``make eco-record`` (``gds_layers.tsv``; ``scripts/gds_layers.py`` on the two GDS files): the
masks that differ from release 1.2's are V1, M2, V2, M3, V3 and M4, the six that a chip would
make anew. Pieces that differ: V1 116 (0.038 um2), M2 153 (1.042 um2), V2 223 (0.072 um2), M3
176 (7.210 um2), V3 133 (0.058 um2), M4 66 (3.222 um2), all in three windows of 223.4 um2 around
the islands. 116 new vias to pins carry M1 enclosures, which lie within the cells' own M1 pin
shapes: the M1 mask does not change. Every other layer, the base layers and M5 to M9 included,
is the same.

Picture
-------

``eco_nets.png`` (``make eco-image``): the forty changed nets' wires over the cells, in the
window from (148, 0) to (190, 28) um, which holds the three islands (i07_00 at the left, i08_00
at the bottom right, i08_01 above it), the enable and the count registers.

.. image:: eco_nets.png

Checks seen to fail
-------------------

``make eco-check-faults`` runs the change's own checks on bad inputs, each of which fails as
it must: the splice, on a routed layout in which one held net (``u_network._11185_``) moved
("1 held nets changed in routing"); the slack verdict, on a table with a slack of -1.0 ps;
the register list of ``eco-equiv-fault``, with the sixteen count registers left out; the GDS
layer comparison, with M4 left out of the layers that may differ (exit 2). ``make
spare-check-fault`` includes a list of used spares with one more ``AO21x1`` than the layout
holds.

Not done
--------

* A frame offered after ``hresetn`` alone can start until the fabric's resend reaches the core
  (design review EC-3, open).
* The direct proof of the changed netlist against the RTL gave no answer (above).
