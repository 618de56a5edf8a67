Hand-off views and the statement of work's report
=================================================

The hand-off views, the statement of work's report and the figures of the integration notes were
made as a trial on a copy of the routed layout B (the flow at c406684, 11 lanes), with the
scripts of commit 9a668dc. The copy holds the DEF, database, GDS, netlist and SPEF of the
flow's final stage, and the global router's log and congestion report come from the same flow
run::

    make views-only FINAL_DIR=build/h_snap VIEWS_DIR=build/h_views FLOW_THREADS=3
    make sow-report FINAL_DIR=build/h_snap SOW_CONGESTION=OLD/congestion.rpt SOW_ROUTE_LOG=OLD/5_1_grt.log \
      SOW_RUN='B (the flow at commit c406684, 11 lanes), as a trial'
    make liberty-check FINAL_DIR=build/h_snap VIEWS_DIR=build/h_views
    make port-slack FINAL_DIR=build/h_snap
    make views-copy VIEWS_DIR=build/h_views
    make pin-table

The seven view sessions took 43 s. Each timing script loads the layout in about two minutes, and
the report took three.

Views
-----

``make views`` depended on ``flow-final``, so the views could not be built from a given layout
without running the flow. The rules are now split: ``views-only`` builds them from
``FINAL_DIR`` into ``VIEWS_DIR``, and ``views`` runs the flow and then ``views-only``.

The SDC views were written by ``write_sdc``, which kept the reference pins of the port delays,
so they named internal clock pins of one layout. The constraints session now turns each such
delay into a number counted from the clock port, with the mean arrival at the slow corner in a
maximum delay and at the fast corner in a minimum delay, the latter from a session of its own at
FF. The views begin with a line that names their generator in place of the writer's own.

A scratch copy of the sign-off configuration with three ``[[rebuilt]]`` entries (LEF, both
Liberty views, both SDC views) passed ``--only rebuilt`` with 5 of 5 items against the copies
in ``views/``. The entries are not in ``signoff/gonbad_adr.toml``.

Liberty check
-------------

The first comparison of the fast view with flat timing at FF failed on every port: the view's
late arcs were 16 to 22 ps below flat timing and its early arcs 7 to 14 ps above it. The view
carries no on-chip variation, and flat timing applies the constraints' 0.95 and 1.05. The chip
applies its own derates to the view as to any cell, so the check now derates the view in the
same way. The comparison then leaves a difference that follows the wire from the last output
buffer to the pin, which the view leaves out. The router's own timer gave the same flat
arrivals within 0.1 ps. In ``m_axis_tdata[0]`` that wire takes 5.9 ps (rise) at FF.

======================  ======  ================  ================  ================
Port                    Side    Flat timing (ps)  View, raw (ps)    View, derated
======================  ======  ================  ================  ================
``pt_out[0]``           late    324.27            308.23            323.64 (-0.6)
``pt_out[0]``           early   283.73            297.67            282.79 (-0.9)
``m_axis_tdata[0]``     late    307.83            286.39            300.71 (-7.1)
``m_axis_tdata[0]``     early   267.77            274.38            260.66 (-7.1)
``m_axis_tdata[63]``    early   262.49            273.56            259.88 (-2.6)
``ahb_hrdata[0]``       late    432.35            410.30            430.82 (-1.5)
======================  ======  ================  ================  ================

With a tolerance of 2 ps the check still fails on ``m_axis_tdata[0]`` (7.1 ps) and
``m_axis_tdata[63]`` (2.6 ps), and passes the other six ports. It stays in as a listed miss.
Either the output buffers move next to their pins, or the chip keeps 8 ps of setup margin at
the block's outputs. With the slow view given in place of the fast one it failed by up to
354.5 ps, as it must.

Statement of work report
------------------------

The report now follows the frame data from the frame banks' read-data pins through each
register stage to the lane registers, one class a stage, and the pass-through bus in its three
parts. For each class it gives the worst path's ends, slack and wire, and the count, total wire
and longest net of the class. It reads the overflow by layer from the router's final table,
and counts the central third from the congestion report, which gives directions and no layers.
On layout B every layer shows 0, so the central third is 0 on every layer.

==============================================  =========  ==========  ============
Class                                           Slack      Path wire   Class wire
==============================================  =========  ==========  ============
frame bank read data to bank read registers     +264.2 ps  271.6 um    293,804.6 um
bank read registers to lane windows             +109.0 ps  188.2 um    121,643.2 um
lane windows to lane pixel registers            +306.9 ps  154.0 um    38,751.2 um
lane pixel registers to lane registers          +11.6 ps   40.1 um     44,086.3 um
pt_in to stage 1                                +32.4 ps   37.0 um     6,704.3 um
stage 1 to stage 2                              +121.6 ps  294.6 um    75,946.8 um
stage 2 to pt_out                               +125.8 ps  34.4 um     5,916.1 um
==============================================  =========  ==========  ============

The first class is long for a register that the plan puts beside its bank: its worst path runs
271.6 um from ``u_bank[11]`` to its read register, and the class holds 4,096 nets. Its slack is
large, and the placement of the read registers was not examined further.

The report fails where it cannot measure. Each of these inputs was given once:

* a layout folder without a DEF: ``sow_report: no file build/h_missing/gonbad_adr.def``;
* a copy of the router's log with a word added to the M4 row of its final table: ``line not
  understood in the congestion table``;
* a copy of the DEF in which the lane pixel registers are renamed: ``sow_report: no cell found
  for lane_pixels``.

Not done
--------

The views, report and figures are of the 11-lane layout B and are to be made again on the
signed-off 8-lane layout. The SDC views were not timed against the block's own constraints to
show equal slack; their port delays count from the mean arrival, where the constraints count
from the register nearest it. ASAP7 has one set of extraction rules, so the slow and fast SPEF
are the same extraction. A layer's overflow in the central third is exact only where the layer
has none on the whole die.
