Spare cells
===========

Release 1.2 adds islands of spare cells to the block, as the plan's section Spare cells
describes, so that a later change can be made in the metal and via layers alone. The islands
are inserted after global placement by ``flow/spare_cells.tcl`` (flow at commit d9c47d9) and
checked on the final layout by ``make spare-check``. The figures below are those of the flow run
of ``make flow-clean flow-final`` at that commit with ``FLOW_THREADS=6``, the final layout of
release 1.2.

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
placement had left on the islands, and what that cost each path, was not measured.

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
