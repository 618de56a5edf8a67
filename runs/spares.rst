Spare cells
===========

Release 1.2 adds islands of spare cells to the block, as the plan's section Spare cells
describes, so that a later change can be made in the metal and via layers alone. The islands
are inserted after global placement by ``flow/spare_cells.tcl`` (flow at commit d9c47d9) and
checked on the final layout by ``make spare-check``. The figures below are those of the flow run
of ``make flow-clean flow-final`` at that commit with ``FLOW_THREADS=6``, the final layout of
release 1.2.

From release 2.0 on the flow places the islands after the tree step (plan, section Spare cells,
Islands and grid), so the measures of this record, which remove islands from release 1.2's
placement, no longer apply to the tree's flow: ``make spare-tree`` and ``make spare-legalise``
(``tools/spares.mk`` and their scripts) left the tree with it and are run from release 1.3's
release commit 4702345. The tree of release 2.0 is recorded in runs, speed grade 1.5 GHz.

Islands
-------

The grid of 22 um pitch has 165 points. 117 islands stand in two rows and 36 in five rows in
the channels between the frame banks. 12 points on the frame banks had no free place within
11 um and have no island. The picture ``spares.png`` shows the macros and the spare cells
alone (``make flow-image IMAGE_STAGE=6_final IMAGE_ONLY='spare_*'``, reduced to 32 colours).

From ``make spare-check``:

.. code-block:: text

   island mix: 20 cells, 35 inputs on 3 TIELOx1_ASAP7_75t_L ties of at most 12 inputs each

   kind       master               island  count  area um2   max um   median
   AND4x1     AND4x1_ASAP7_75t_L        1    153     15.62     22.2     10.6
   AO21x1     AO21x1_ASAP7_75t_L        1    153     13.38     21.8     10.7
   AO22x1     AO22x1_ASAP7_75t_L        1    153     20.08     22.2     10.6
   BUFx2      BUFx2_ASAP7_75t_L         1    153     11.15     22.1     10.6
   BUFx4      BUFx4_ASAP7_75t_SL        1    153     15.62     22.0     10.6
   INVx2      INVx2_ASAP7_75t_L         2    306     17.85     21.8     10.5
   INVx4      INVx4_ASAP7_75t_SL        1    153     13.38     22.1     10.7
   NAND2x1    NAND2x1_ASAP7_75t_L       2    306     26.77     22.2     10.5
   NOR2x1     NOR2x1_ASAP7_75t_L        2    306     26.77     21.8     10.5
   OA21x2     OA21x2_ASAP7_75t_L        1    153     15.62     22.5     10.7
   SDFHx1     SDFHx1_ASAP7_75t_L        1    153     55.77     22.4     10.7
   TIEHIx1    TIEHIx1_ASAP7_75t_L       1    153      6.69     22.0     10.6
   TIELOx1    TIELOx1_ASAP7_75t_L       3    459     20.08     22.2     10.5
   XNOR2x1    XNOR2x1_ASAP7_75t_L       1    153     26.77     22.2     10.7
   XOR2x1     XOR2x1_ASAP7_75t_L        1    153     26.77     22.4     10.7

   spare cells: 3060 in 153 islands (at least 153 expected), 117 of 2 rows, 36 of 5 rows
   spare area: 312.3 um2, 2.15% of the 14550.4 um2 of standard cells without spares (taps and fill aside)
   utilisation (cells and memories / core): 0.5733 with the spares, 0.5687 without
   SLVT cells among the spares: 306

   SPARE CHECK PASS

Distances are Manhattan, from the centre of each of the 17,330 flip-flops of the design to the
centre of its nearest spare of each kind. The largest, 22.5 um, is under the plan's bar of
25 um. ``make spare-check-fault`` takes one input of a NAND2x1 spare off its tie net, and
removes one island, in copies of the final layout, and the check fails on each for that reason.

Before and after
----------------

Release 1.1 is the final layout of whole sign-off run 3. The figures of release 1.2 are those
of the layout above.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Utilization (cells and memories / core)
     - 0.569
     - 0.573 (0.5687 without the spares)
   * - Standard-cell area, taps and fill aside
     - 14,544 um2
     - 14,862.7 um2, of which 312.3 um2 spare cells
   * - Global-route overflow in the central third
     - 0
     - 0
   * - Global-route overflow, whole die
     - 0
     - 0
   * - Standard cells after routing
     - 92,714
     - 95,857, of which 3,060 spare cells
   * - Hold buffers
     - 3,010
     - 3,005
   * - SLVT share
     - 7.7%
     - 8.3%, of which 306 spare cells
   * - Worst setup slack at SS, functional mode
     - +15.4 ps
     - +19.6 ps
   * - Worst hold slack at FF
     - +8.0 ps
     - +7.2 ps
   * - ``cell_power_mw`` (goal at most 39.0)
     - 36.05 mW
     - 36.69 mW, of which 0.009 mW spare cells

The central third's overflow is from ``make sow-report`` on each layout. The area, cell counts
and hold buffers are from ``make hold-buffers`` and ``make spare-check``, and the SLVT share
from ``make layout-figures``. Slack and power are those of whole sign-off runs 3 and 4
(runs/signoff.rst, runs/power.rst).

The flow's own timer read -13.2 ps of setup at placement (``3_place_timing.rpt``, before the
repairs that follow the tree), +10.1 ps of setup and +5.3 ps of hold after the tree
(``4_cts_timing.rpt``), and +14.9 ps of setup after routing (``6_final_timing.rpt``). These
figures were read before the whole run. How far the legaliser moved the cells that global
placement had left on the islands, and what that cost each path, is measured in the section
Legaliser displacement around the islands below.

The first layout with islands
-----------------------------

A first flow run with the islands used a plain flip-flop (DFFHQNx1) as the spare flip-flop and
placed islands in the pass-through port strips. The plan's review then asked for a scan
flip-flop (SC-2), and the port strips were kept out. On that first layout, the sign-off command
was run with ``--only structure,equiv,rtl,constrained,clocks,placement,electrical,slack,crossings``
to see whether the tied flip-flops and the open outputs pass its checks (finding SC-5):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 40 s
   PASS  placement    4 of 4 items passed, 73 s
   PASS  crossings    8 of 8 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 153 s
   PASS  electrical   13 of 13 items passed, 520 s
   PASS  slack        42 of 42 items passed, 521 s
   PASS  rtl          7 of 7 items passed, 800 s
   PASS  constrained  19 of 19 items passed, 1204 s
   PASS  clocks       16 of 16 items passed, 1204 s
   SIGNOFF PARTIAL gonbad_adr (not signed off): 9 passed; not run: ...

The constrained check passed with the tied flip-flops, and no check needed an entry for the
spares. The project's own clock figures (``make layout-figures``) counted the spare flip-flops
as registers reached by no clock and failed. They are now counted apart, by their prefix.

Clock tree of release 1.2 against 1.1
-------------------------------------

Whole sign-off runs 3 and 4 read the clock tree of release 1.1 and of release 1.2 as 1,144 and
1,127 cells drawing 7.54 and 8.32 mW, with 29 and 99 BUFx24, a skew of 45.6 and 52.4 ps and a port
skew of 19.1 and 25.7 ps (runs/power.rst, runs/signoff.rst), although the islands add no clock
sink. The cause is the islands themselves at the tree step: with the whole set in the rows, or
one island of it alone, the tree builder builds another kind of tree. The cells that the islands
displaced are not the cause.

Runs of the tree step
~~~~~~~~~~~~~~~~~~~~~

``make spare-tree`` (``tools/spares.mk``) runs the flow's tree step (``flow/clock_trunk.tcl``, the
tree builder, ``flow/cts_repair.tcl``) at 4 threads on copies of a placed database
(``3_place.odb``), edited by ``scripts/spare_remove.tcl``. ``scripts/clock_tree_cells.tcl`` lists
the cells that the tree builder made, from the step's ``4_1_clock_tree.odb`` (after the balancing,
before the repairs), and ``scripts/clock_tree_growth.py`` sets them beside the tree builder's
lines of the step's log (``4_1_cts.log``) and the registers' clock arrival of its report
(``4_cts_timing.rpt``). The placements are those of release 1.1 (``make flow-final
FLOW_THREADS=6`` at commit 56846c2, the flow at ea22c3f) and of release 1.2 (the same at d9c47d9):

.. code-block:: text

   make spare-tree SPARE_BASE_FLOW=<release 1.1's flow> SPARE_RELEASE_FLOW=<release 1.2's flow>
   make spare-tree-keep SPARE_TREE_NAME=<name> SPARE_TREE_KEEP='<islands>'   (each halving step)
   make spare-tree-fault

``make spare-tree-fault`` runs the comparison once with release 1.2's step log cut short of its
last tree's figures and once with a line of its cell list garbled; it fails on each, for that
reason. The tree step on the two placements as made (variants base and release) wrote databases
equal byte for byte to those of the two release runs (``4_1_cts.odb``, the same SHA-1), so the
step gives the same result at 4 threads as at 6, and each other variant differs from release 1.2
by its edit alone. Figures of the step (``tree.txt``; latest tree: the largest latency of the tree
builder's 39 trees; mean arrival and spread of the registers' clock arrival at the step's end,
before routing; hold buffers: those of the step's hold repair):

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 8 8 9 9 9 11

   * - Placement of the tree step
     - Tree cells
     - BUFx24
     - Leaves
     - Wire um
     - Latest tree ps
     - Mean SS ps
     - Spread SS ps
     - Hold buffers
   * - base: release 1.1 as made
     - 931
     - 29
     - 812
     - 32,925
     - 129.1
     - 325.0
     - 38.3
     - 1,956
   * - release: release 1.2 as made
     - 913
     - 99
     - 767
     - 33,347
     - 135.0
     - 330.8
     - 40.3
     - 1,964
   * - bare: release 1.2, every island removed
     - 951
     - 26
     - 832
     - 32,957
     - 126.1
     - 324.2
     - 46.1
     - 1,796
   * - blocked: release 1.2, each spare cell replaced by a placement blockage of its box
     - 910
     - 89
     - 765
     - 33,354
     - 136.3
     - 330.9
     - 42.8
     - 1,930
   * - noflops: release 1.2 without the 153 spare flip-flops
     - 913
     - 91
     - 767
     - 33,343
     - 132.2
     - 327.9
     - 41.3
     - 1,929
   * - one: release 1.2 with island ``spare_i08_09`` alone
     - 911
     - 87
     - 767
     - 33,392
     - 129.0
     - 327.6
     - 40.3
     - 1,902
   * - other: release 1.2 with island ``spare_i08_08`` alone
     - 951
     - 23
     - 832
     - 32,945
     - 126.1
     - 324.2
     - 46.1
     - 1,795
   * - plain: release 1.2, tree built with ``-no_timing``
     - 950
     - 102
     - 802
     - 33,579
     - 139.7
     - 345.0
     - 41.7
     - 2,275
   * - plainbare: bare, tree built with ``-no_timing``
     - 950
     - 103
     - 802
     - 33,684
     - 139.7
     - 349.0
     - 39.2
     - 2,106

The mean arrival at the step moves by about as much as the sign-off figure (322.9 to 328.5 ps at
SS in runs 3 and 4). The spread at the step is no measure of the sign-off skew: the bare tree,
release 1.1's kind, spreads 46.1 ps at the step. The power of the variants was not computed; only
the two releases have a sign-off power figure.

What the tree builder made
~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 99 BUFx24 of release 1.2, 59 are in the tree of the score unit's clock gate
(``u_score_gate``, 1,839 registers, net ``_4524_``), which had 1 in release 1.1. That tree was
built anew from the top:

.. code-block:: text

   release 1.1 (base)                                 release 1.2 (release)
   level 1:  1 BUFx10,   2 loads over  93.2 um         1 BUFx16f,  3 loads over 138.1 um
   level 2:  2 cells,    3 loads over  68.5 um         3 cells,    2.7 loads over 49.3 um
   level 3:  6 cells,   10.7 loads over 53.5 um        8 cells,   11.2 loads over 43.8 um
   level 4: 64 leaves (60 BUFx10, 4 BUFx12),          90 leaves (58 BUFx24, 15 BUFx6f, 11 BUFx12,
            28.7 registers over 16.1 um                 3 BUFx10, 3 BUFx4f), 20.4 over 13.1 um

(loads over the half perimeter of the box of their pins). Release 1.1's 29 BUFx24 drive 12.8 loads
over 42.4 um on average, 17 of them as leaves; release 1.2's 99 drive 17.6 loads over 28.0 um, 81
of them as leaves. In the score tree a BUFx24 leaf now drives some 20 registers within 13 um, where
a BUFx10 drove 29 within 16 um. The other 40 BUFx24 are spread over 16 trees, 8 in the read gate
tree of bank 15 and 5 each in those of bank 3 and of ``u_net_gate``. Over all trees the mix moved
from BUFx10 (285 to 100), BUFx12f (287 to 201) and BUFx6f (132 to 57) to BUFx12 (34 to 198), BUFx8
(7 to 100) and BUFx24. The leaves fell from 812 to 767 and the tree builder's wire rose from
32,925 to 33,347 um (the score tree's from 2,742 to 2,918 um). 33 of the 39 trees got deeper or
later: the eight lane trees, for instance, went from 66.7 to 76.9 ps to 72.2 to 86.7 ps, three
of them one level deeper. No tree has the same leaves, depth and wire in both releases.

What is not the cause
~~~~~~~~~~~~~~~~~~~~~

* The placement that the tree starts from. The legaliser placed 15,433 of the 17,330 flip-flops
  and 30 of the 35 clock gates elsewhere than in release 1.1 (mean 0.41 um, 1,015 flip-flops by
  more than 1 um, largest 13.1 um; gates by at most 1.5 um). With the islands taken out of release
  1.2's placement and every other cell left where it stands (bare), the tree builder made 26
  BUFx24, 832 leaves and a latest tree of 126.1 ps: release 1.1's kind of tree.
* The spare cells as cells. With the spare flip-flops removed (noflops) the tree kept 91 BUFx24,
  and with every spare replaced by a blockage of its box (blocked), 89. The sites that the islands
  take decide it.
* The islands near the clock gates and sinks. The clock gates stand 1.5 to 15.1 um from the
  nearest island (median 9.9 um); 26 cells of release 1.1's tree and 15 of release 1.2's stand
  within 1 um of an island box.

One island decides it
~~~~~~~~~~~~~~~~~~~~~

Keeping a part of the islands and halving it at each step ends at a single island. Each step is
one run of ``make spare-tree-keep`` with the islands to keep as name patterns, such as
``SPARE_TREE_KEEP='spare_i0[89]_0[4-9]_* spare_i10_0[4-9]_*'`` for columns 08 to 10, lines 04 to
09:

.. list-table::
   :header-rows: 1
   :widths: 62 12 12

   * - Islands kept (columns and lines of the grid)
     - Islands
     - BUFx24
   * - columns 05 to 10, lines 04 to 09 (the box of the score unit's flip-flops)
     - 36
     - 92
   * - the others
     - 117
     - 28
   * - columns 05 to 07, lines 04 to 09
     - 18
     - 28
   * - columns 08 to 10, lines 04 to 09
     - 18
     - 91
   * - column 08 lines 04 to 09, column 09 lines 04 to 06
     - 9
     - 91
   * - column 09 lines 07 to 09, column 10 lines 04 to 09
     - 9
     - 22
   * - column 08, lines 04 to 07
     - 4
     - 26
   * - column 08 lines 08 and 09, column 09 lines 04 to 06
     - 5
     - 91
   * - column 08, lines 08 and 09
     - 2
     - 92
   * - column 09, lines 04 to 06
     - 3
     - 26
   * - ``spare_i08_09`` (variant one)
     - 1
     - 87
   * - ``spare_i08_08`` (variant other)
     - 1
     - 23

``spare_i08_09`` stands at x 179.6 to 183.4 um, y 199.0 to 199.5 um, in the north of the score
unit's registers, 42.8 um from the nearest clock gate (``u_ingest_gate``); no cell of the bare
tree stands on its sites, the nearest being a leaf of the ``u_colproj_gate`` tree 2.6 um away.
``spare_i08_08``, which does not switch the tree, stands 31.1 um from the nearest gate and 1.5 um
from a leaf of the ``u_period_gate`` tree. With ``spare_i08_09`` alone, the trees that the tree
builder makes before the score tree change too, far from the island (the east branch, some 95 um
east of it, from 19 to 21 leaves). The tree that it then builds is nearly the one that it builds
when it is told to disregard the data paths (``-no_timing``): 31 of the 39 trees of variant one
have the leaves, depth and wire of variant plainbare, and 30 of release 1.2's trees those of
variant plain, against 1 of 39 between bare and plainbare. Without islands the tree builder makes
a tree of its own for the data paths; with ``spare_i08_09`` or the whole set in the rows, it makes
nearly the tree that it makes without regard to them, in which BUFx24 leaves are the rule (102 and
103 BUFx24 in variants plain and plainbare). Its log differs only in the trees' figures, in what
follows from them, and in a warning on the island's tie cells, which variant other gives as well;
why one island switches the tree builder was not found.

Change for a next base
~~~~~~~~~~~~~~~~~~~~~~

The clock tree of release 1.2 stays as made. A next base would insert the islands after the clock
tree step, into free stretches of the rows only, so that no placed cell moves: the tree builder
then works on the placement without islands, as in variant bare, and the legaliser displacement of
the next section goes away too. Inserting them after the tree step has not been tried; it changes
the order of the flow's steps, and the spare check (``make spare-check``) must then be passed anew
on the new places. A keep-out of islands around the clock gates would not have helped: the
deciding island stands 42.8 um from the nearest gate, and nothing in the figures gives a position
rule that would keep such an island out. Whatever the order, ``make spare-tree`` on the new
placement compares the tree step with and without the islands, and a difference such as the one
above shows the same switch.

Legaliser displacement around the islands
------------------------------------------

The islands are inserted after global placement and fixed, and the detailed placement then moves
the cells that stood on them, and cells beyond those. This section measures it on the same global
placement with and without the islands.

Runs of the legaliser
~~~~~~~~~~~~~~~~~~~~~

``make spare-legalise`` takes release 1.2's database right after global placement
(``3_3_place_gp.odb``: the global placement hook ``flow/global_place.tcl`` has inserted the
islands by ``flow/spare_cells.tcl`` and stitched the chains) and a copy of it with the 3,060 spare
cells and their 459 tie nets removed (``scripts/spare_remove.tcl``). It legalises both with the
commands of the flow's detailed placement step (``scripts/spare_legalise.tcl``:
``set_placement_padding``, ``detailed_placement``, ``improve_placement`` with the flow's largest
displacement, ``optimize_mirroring``), loaded as the step loads the design: the libraries of both
of the flow's corners and the constraints that the step reads (``2_floorplan.sdc``). The legaliser
reads timing, and a trial with one corner's libraries gave other places. Each cell that is neither
a spare nor fixed is then measured from its place after global placement (Manhattan distance of
the lower left corners). ``scripts/spare_slacks.tcl`` times each legal layout with
``constraints/func.sdc``, wires estimated from the placement (``estimate_parasitics -placement``,
the flow's wire values) and ideal clocks: setup at the slow corner (the kit's AO, INVBUF, OA, SEQ
and SIMPLE libraries of LVT, SLVT and RVT cells at SS, ``asap7sc7p5t_*_SS_nldm_2*``, as the flow
reads them) and hold at the fast corner (the same files at FF), the SRAMs with their one view
under the constraints' derates. A cell's slack is the worst over its signal pins that carry no
clock, that is the worst path through it. ``scripts/spare_displacement.py`` compares the two.

The same is done on the database after the placement's repairs (``3_4_place_resized.odb``), which
is the flow's detailed placement step's own input; in its copy without islands the cells of the
repairs stay as the repairs left them with the islands in.

.. code-block:: text

   make spare-legalise SPARE_BASE_FLOW=<release 1.1's flow> SPARE_RELEASE_FLOW=<release 1.2's flow>
   make spare-legalise-fault

``make spare-legalise-fault`` runs the comparison once with the copy without islands swapped for
the one with them and once with a slack file that lacks its corner line; it fails on each, for
that reason. Two checks show that the measure is the flow's. Legalised so, release 1.2's repaired
database with the islands puts 103,791 of its 103,948 cells where the flow's step put them in
``3_place.def``; the other 157 are the last cells of the outputs, which the step's own hook
(``flow/output_cells.tcl``) then moves to their pins, and cells around them. That move is no
legalisation and is left out. Release 1.1's global placement, legalised so, puts all 102,289 cells
where the copy without islands has them: release 1.1's global placement is release 1.2's without
the islands.

Displacement
~~~~~~~~~~~~

.. list-table:: Displacement from the global place, release 1.2's database after global placement
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - With the islands
     - Without
   * - Cells measured
     - 89,479
     - 89,479
   * - Total displacement
     - 43,984 um
     - 43,717 um
   * - Mean displacement
     - 0.492 um
     - 0.489 um
   * - Largest displacement
     - 21.2 um
     - 21.8 um
   * - Cells moved more than 2 / 5 / 10 / 15 um
     - 781 / 131 / 44 / 10
     - 759 / 121 / 28 / 8
   * - The 399 cells whose global place lay on an island: mean, largest
     - 0.81 um, 15.0 um
     - 0.51 um, 7.9 um

Every cell moves a little, since global placement leaves them off the sites. The islands change
the rows that the legaliser works on, so it places 77,907 of the 89,479 cells a little differently
(0.38 um apart on average), in both directions: 544 cells land more than 1 um farther from their
global place with the islands (790 um in sum; these are called pushed below) and 504 more than 1
um nearer (604 um). In all, the cells move 267 um (0.6 %) more with the islands. The pushed cells
lie nearer the islands than the others: 47 of them had their global place within 1 um of an island
box, against 27 of those that landed nearer. On the repaired database (88,080 cells) the figures
are alike: 44,268 against 43,988 um in total, largest 26.7 against 25.9 um, 119 against 106 cells
moved more than 10 um, 514 pushed and 468 nearer, and the 393 cells on islands moved 0.78 um on
average against 0.56 um.

Where
~~~~~

Most islands push a few cells, each by 1 to 2 um more than without them: 76 islands have pushed
cells, 5 at the median. Three push far more, all at the core edge next to port buffers:

.. list-table:: Islands nearest to the most pushed cells, database after global placement
   :header-rows: 1
   :widths: 20 22 12 16 16

   * - Island
     - Centre um
     - Pushed cells
     - Largest move um
     - Extra um in sum
   * - ``spare_i07_10``
     - 146.3, 220.9
     - 42
     - 19.2
     - 190.9
   * - ``spare_i00_05``
     - 8.8, 111.2
     - 33
     - 6.5
     - 48.5
   * - ``spare_i14_05``
     - 299.3, 111.2
     - 31
     - 7.5
     - 40.8

``spare_i07_10`` stands on the north edge among the port buffers of the frame stream's inputs
(``s_axis_tdata``), which stand close together there; ``spare_i00_05`` and ``spare_i14_05`` stand
at the two ends of the pass-through corridor, just beside its port strips, which the islands are
kept out of. The next islands push 14 to 21 cells each, by at most 2.0 um. By unit, the pushed
cells are mostly repair buffers (162, up to 10.4 um), port buffers (37 input buffers, up to 15.0
um, and 19 output buffers), and 19 to 43 cells each of ``u_period``, ``u_colproj``, ``u_network``,
``u_ingest`` (up to 18.5 um), ``u_passthru`` (up to 6.5 um), ``u_score`` and ``u_diff``. On the
repaired database the same three islands come first (38, 35 and 21 pushed cells, largest 20.1,
12.6 and 4.2 um).

Slack
~~~~~

.. list-table:: Placement-stage slack, setup at SS and hold at FF, ``constraints/func.sdc``
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - With the islands
     - Without
   * - After global placement: worst setup, total negative
     - -82.50 ps, -3,314.1 ps
     - -82.15 ps, -3,291.1 ps
   * - After global placement: worst hold, total negative
     - -10.90 ps, -445.9 ps
     - -10.89 ps, -447.1 ps
   * - After global placement: worst setup through a pushed cell
     - -43.24 ps
     - -39.18 ps
   * - After the repairs: worst setup, total negative
     - +0.51 ps, 0
     - +8.95 ps, 0
   * - After the repairs: worst hold, total negative
     - -10.64 ps, -433.0 ps
     - -10.90 ps, -436.9 ps
   * - After the repairs: worst setup through a pushed cell
     - +0.51 ps
     - +14.58 ps

Through the pushed cells of the database after global placement, 316 cells lost setup slack (up to
49.6 ps, 782.5 ps in sum) and 219 gained (up to 11.5 ps); of the cells that landed nearer, 212
lost (up to 7.1 ps) and 284 gained. Hold barely moves: 244 pushed cells lost up to 3.6 ps, 291
gained. On the repaired database the worst setup path of the layout with the islands runs through
a pushed cell: the port buffer of ``s_axis_tdata[48]`` (``input497``), which global placement left
2.7 um east and 4.4 um south of the box of ``spare_i07_10``, lands 20.1 um from its global place
with the islands (16 um farther east) and 7.3 um without, and its path through ``u_ingest`` to
``u_ingest.sum1_quad[1][8]`` has 0.51 ps of setup slack against 14.90 ps without. The flow's later
repairs work on the layout with the islands; whole sign-off run 4 read +19.6 ps of setup at SS on
the final layout. The flow's own report of the step (``3_place_timing.rpt``, -13.2 ps) times the
layout after its hook has moved the outputs' last cells, which these figures leave out, with the
step's own copy of the constraints.

Limits of the measure
~~~~~~~~~~~~~~~~~~~~~

One pair of legalisations of one global placement was measured. The legaliser's own spread in the
layout with the islands is of the size of the islands' effect for most cells, so a single cell's
move is not the islands' alone; the counts of cells nearer by as much are given beside each count
of pushed cells for that reason. The slack is placement-stage slack with ideal clocks, before the
tree, the hold repair and routing, and the slack of a cell is that of the worst path through it,
not of every path. For a next base, the islands at the north edge among the frame stream's port
buffers and at the corridor ends would be kept out as the pass-through port strips are, or the
islands would be inserted after the tree step into free stretches only (previous section), which
moves no cell at all.
