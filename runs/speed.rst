Speed grade 1.5 GHz (release 2.0)
=================================

Release 2.0 closes the block at a core clock of 1.5 GHz (666.7 ps) at SS with the speed grade's
limits (plan, section Speed grade 1.5 GHz). This record gives the timing by class before and
after, the worst paths of the final layout, and its pictures.

Timing by class
---------------

Every endpoint's worst setup path at SS in functional mode, down to +150 ps, on the flow's own
extraction (``scripts/speed_paths.tcl``), grouped by ``scripts/speed_classes.py``; ``make
speed-timing`` runs the same on the final layout. A figure is the class's worst slack in ps, with
the failing endpoints and their total negative slack in brackets where some fail; "over +150"
means that no path of the class came within +150 ps. The four layouts:

- Release 1.3 at 666.7 ps: release 1.3's routed layout (``make eco-final`` at its release commit
  4702345) with the functional constraints at 666.7 ps. 2,238 endpoints fail, worst -59.2 ps.
- Flow rebuilt on release 1.3's RTL: a clean ``make flow-final`` at commit 3c210fe (constraints at
  666.7 ps, RTL unchanged, ``FLOW_THREADS=4``). 29 endpoints fail, worst -21.3 ps; the flow's own
  final report gave -23.5 ps.
- First layout with the changed RTL: a clean ``make flow-final`` with the row sums and the error
  pulse changed (the RTL of commits 0f117d8 and 5c4d76c, islands still in the placement step,
  ``FLOW_THREADS=8``). None fails; worst +15.2 ps; partial sign-off (slack, electrical) setup
  +19.6 ps at SS, hold +6.3 ps at FF; power 41.84 mW of standard cells, IR drop 1.86% and
  2.20%.
- Release 2.0 layout: ``make flow-final`` at commit ff22eac (islands after the tree step,
  ``FLOW_THREADS=6``, the default), the layout of the whole sign-off below. None fails; worst
  +11.8 ps on this extraction.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Class (setup at SS, functional)
     - Release 1.3 at 666.7 ps
     - Flow rebuilt, release 1.3's RTL
     - First layout, changed RTL
     - Release 2.0 layout
   * - Frame input
     - -48.0 (356, -4,495.8)
     - -21.3 (16, -181.7)
     - +19.8
     - +15.4
   * - Column projection
     - -59.2 (313, -7,276.2)
     - +4.5
     - +18.5
     - +12.5
   * - Period estimator
     - -56.8 (388, -11,104.5)
     - +1.3
     - +18.2
     - +21.5
   * - Bank read to network to lanes
     - -56.5 (419, -9,016.7)
     - +2.1
     - +15.2
     - +11.9
   * - Template operand fan-out
     - -52.9 (69, -1,717.7)
     - +10.5
     - +18.1
     - +12.4
   * - Lane accumulators
     - -58.0 (246, -4,753.7)
     - -19.5 (4, -25.2)
     - +16.0
     - +12.2
   * - Lane sums to the score unit
     - over +150
     - over +150
     - over +150
     - over +150
   * - Score unit
     - -41.5 (61, -843.7)
     - -2.6 (1, -2.6)
     - +20.2
     - +21.9
   * - Difference unit
     - -50.7 (377, -4,927.0)
     - -17.0 (8, -80.1)
     - +17.3
     - +14.4
   * - Pass-through
     - +9.6
     - +2.7
     - +20.7
     - +11.8
   * - Result stream
     - +66.1
     - +84.6
     - +16.5
     - +15.4
   * - Control
     - -34.8 (9, -81.8)
     - +61.9
     - +50.6
     - +32.9
   * - Fabric crossing
     - over +150
     - over +150
     - over +150
     - over +150

The frame input and the control class closed by the two RTL changes; the others closed once
synthesis and the repairs aimed at 666.7 ps. Their margins move by 5 to 10 ps from one flow run
to the next with the placement (the first layout against the release layout), so the plan's
margin of +10 ps at sign-off is the bar that each run is judged on.

Hold at FF, worst by class on the release 2.0 layout (flow extraction): functional mode, scan
hops +7.8 ps, control +10.9 ps, difference unit +13.9 ps, every other class above +15 ps; shift
mode, scan hops +10.8 ps, control +10.9 ps, scan ports +18.0 ps.

Sign-off of the release 2.0 layout
----------------------------------

Whole sign-off run 6 (runs, whole sign-off runs) on the same layout, with the speed grade's
configuration: ``SIGNOFF PASS gonbad_adr_1500: 30 passed; not applicable: frozen, antenna,
levels, record``. Its worst paths, with their classes:

.. list-table::
   :header-rows: 1
   :widths: 22 14 44 20

   * - Check
     - Slack
     - Path
     - Class
   * - Setup, func, SS
     - +15.7 ps
     - ``u_lane[1].inc_tf[0]`` to ``u_lane[1].sum_tf[24]``
     - lane accumulators
   * - Setup, func, TT / FF
     - +86.5 / +117.0 ps
     - ``pt_in[118]`` and ``pt_in[114]`` to pass-through stage 1
     - pass-through
   * - Output setup, func, SS
     - +71.9 ps
     - stage 2 ``pt_out[102]`` to its pin
     - pass-through
   * - Hold, func, FF (and shift)
     - +7.7 ps
     - ``u_period.u_row.op_b[14]`` to ``op_b[15]``, scan input
     - scan hops
   * - Hold, func, TT / SS
     - +12.8 / +22.7 ps
     - the same
     - scan hops
   * - Setup, shift, SS
     - +2.19 ns
     - lockup latch ``scan_lockup_10_0`` to ``u_cdc.u_config.hold[3]``
     - scan hops

Ports on the flow's extraction (``make port-slack``), setup at SS: frame stream inputs +15.4 ps,
``s_axis_tready`` +89.6 ps, result outputs +119.6 ps, ``m_axis_tready`` +43.8 ps, ``pt_in``
+11.8 ps, ``pt_out`` +79.6 ps; hold at FF at least +7.8 ps.

Pass-through stages. The sign-off's port skew on ``clk`` is 28.7 ps at SS (bar 33.3 ps), set by
stage 2 (``pt_out[226]`` clocked at 369.7 ps against the port registers' mean of 341.0 ps); the
class's worst, +11.8 ps on the flow's extraction, is ``pt_in[114]`` to stage 1, and the hop from
stage 1 to stage 2 has +127.7 ps (its worst path: 81.4 ps clock-to-output and 427.4 ps of wire
through five repeaters, 508.8 ps from stage 1's clock pin to stage 2's input at SS); at sign-off
every path has at least +15.7 ps (design review SG-4).

Clock tree
----------

The tree builder's cells of the final layout by master (``make clock-tree-cells``), and the
sign-off's tree figures, against releases 1.1 and 1.3 (runs, spare cells; whole sign-off runs 3
and 5). Release 2.0's tree runs at 1.5 GHz, the others at 1.35 GHz, so its power is also given
scaled to 1.35 GHz.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Release 1.3
     - Release 2.0
   * - BUFx24 in the trees
     - 29
     - 99
     - 127
   * - Tree builder's cells, all
     - not recorded
     - not recorded
     - 1,000 (BUFx4 4, BUFx4f 4, BUFx6f 92, BUFx8 31, BUFx10 376, BUFx12 120, BUFx12f 129,
       BUFx16f 117, BUFx24 127)
   * - Tree power at TT on the workload (``clock_power_mw``)
     - 7.54 mW
     - 8.32 mW
     - 8.67 mW (7.80 mW scaled to 1.35 GHz)
   * - Skew
     - 45.6 ps
     - 52.4 ps
     - 52.6 ps
   * - Largest port skew at SS (bar in func 33.3 ps at 1.5 GHz, 37.0 ps at 1.35 GHz)
     - 19.1 ps
     - 25.7 ps (shift; 18.7 ps in func)
     - 28.7 ps (func and shift)
   * - Mean register clock arrival of ``clk`` at SS (insertion delay)
     - 322.9 ps
     - 328.5 ps
     - 341.0 ps
   * - Largest clock-pin slew at TT (bar 60 ps)
     - 23.0 ps
     - 25.0 ps
     - 23.7 ps

The islands now stand after the tree step (design review RS-1), yet the tree builder made 127
BUFx24, more than release 1.3's 99. On release 1.3's RTL at 666.7 ps the same move took the
tree from 87 to 42 BUFx24 and its power from 8.54 to 7.50 mW (both at the workload's 741 ps,
flow on 4 threads at commit 4124ffe); on release 2.0's RTL the first layout with the islands at
placement had 106 BUFx24 of 970 tree cells, and the release layout with the islands after the
tree 127 of 1,000. The islands are therefore not the only placement feature that switches the
tree builder to its larger buffers, and the cause was not found; the tree of release 2.0 is kept
as made (listed in the release notes).


Pictures
--------

The placed layout (``make flow-image IMAGE_STAGE=3_place``) and the routed layout (``make
flow-image IMAGE_STAGE=6_final``) of the release 2.0 layout, and its spare cells alone
(``IMAGE_ONLY='spare_*'``):

.. image:: speed_placed.png
   :width: 49%

.. image:: speed_routed.png
   :width: 49%

.. image:: speed_spares.png
   :width: 49%
