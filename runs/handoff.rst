Hand-off views and the statement of work's report
=================================================

The hand-off views, the statement of work's report and the figures of the integration notes are
those of the final layout, the flow at 6d2c788 with ``LANES`` = 8. The DEF, database, GDS,
netlist, SPEF and scan chain list of the flow's final stage were copied twice, to
``build/snap12`` and to ``build/final``, and the two copies are equal file for file. The views
were built from ``build/snap12``, which their session logs name, and are committed in 51e9d8b.
The report and the checks below ran on ``build/final`` with the scripts of commit 1c83a3b, and the
router's log and congestion report come from the same flow run::

    make pin-table
    make sow-report FINAL_DIR=build/final FLOW_WORK=$PWD/build/flow_r12 CHECKS_DIR=build/h2_checks \
      SOW_RUN='of the flow at 6d2c788 (LANES = 8), copied to build/final'
    make liberty-check FINAL_DIR=build/final VIEWS_DIR=$PWD/build/views CHECKS_DIR=build/h2_checks
    make port-slack FINAL_DIR=build/final VIEWS_DIR=$PWD/build/views CHECKS_DIR=build/h2_checks

The same views, report and checks were first made as a trial on the 11-lane layout B (the flow
at c406684), with the scripts of commit 9a668dc. The changes that trial led to are recorded
below, with layout B's figures beside the final ones.

Views
-----

``make views`` depended on ``flow-final``, so the views could not be built from a given layout
without running the flow. The rules are now split: ``views-only`` builds them from
``FINAL_DIR`` into ``VIEWS_DIR``, and ``views`` runs the flow and then ``views-only``.

The SDC views were written by ``write_sdc``, which kept the reference pins of the port delays,
so they named internal clock pins of one layout. The constraints session now turns each such
delay into a number counted from the clock port, with the mean arrival at the slow corner in a
maximum delay and at the fast corner in a minimum delay, the latter from a session of its own at
FF. The views begin with a line that names their generator in place of the writer's own. On
the final layout the mean arrivals are 309.8 ps (``clk``) and 322.4 ps (``hclk``) at SS, and
197.1 ps and 182.9 ps at FF.

The LEF, both Liberty views and both SDC views are named under ``[[rebuilt]]`` in the sign-off
configuration, which compares the copies in ``views/`` with a fresh build. The committed copies
equal those in ``build/views`` byte for byte. ``build/views/checksums.txt`` gives the size and
SHA-256 checksum of the GDS, the netlist and both SPEF files.

Liberty check
-------------

The first comparison of the fast view with flat timing at FF, on layout B, failed on every port:
the view's late arcs were 16 to 22 ps below flat timing and its early arcs 7 to 14 ps above it.
The view carries no on-chip variation, and flat timing applies the constraints' 0.95 and 1.05.
The chip applies its own derates to the view as to any cell, so the check derates the view in
the same way. On layout B that left a difference that followed the wire from the last output
buffer to the pin, which the view leaves out: 5.9 ps of wire at FF in ``m_axis_tdata[0]``.

The flow now places the last cell of each output at its pin after detailed placement and fixes
it there (run record Closure at 8 lanes, trial 6, and the flow at 6d2c788). On the final layout every arc of
the eight ports is within 0.95 ps of flat timing::

    pt_out[0]              clk    min       241.26     240.31      -0.95
    m_axis_tdata[0]        clk    max       277.09     277.06      -0.03
    s_axis_tready          clk    max       348.95     349.20      +0.25
    LIBERTY CHECK PASS: within 2.00 ps (largest difference 0.95 ps)

Difference of the derated view from flat timing, in ps:

======================  ======  ========  =====
Port                    Side    Layout B  Final
======================  ======  ========  =====
``pt_out[0]``           late    -0.6      -0.70
``pt_out[0]``           early   -0.9      -0.95
``m_axis_tdata[0]``     late    -7.1      -0.03
``m_axis_tdata[0]``     early   -7.1      -0.34
``m_axis_tdata[63]``    early   -2.6      -0.58
``ahb_hrdata[0]``       late    -1.5      -0.01
largest of 16 arcs              7.1       0.95
check at 2 ps                   fail      pass
======================  ======  ========  =====

With the slow view given in place of the fast one the check failed on the final layout, as it
must::

    make liberty-check FINAL_DIR=build/final VIEWS_DIR=$PWD/build/views CHECKS_DIR=build/h2_checks_bad \
      LIBERTY_CHECK_VIEW=$PWD/build/views/gonbad_adr_slow.lib

    FAIL: the view differs from flat timing by up to 316.35 ps, over 2.00 ps

The slow view was not compared at first. ``make liberty-check`` now runs the same comparison of
the slow view at SS (``liberty-check-SS``) after that of the fast view at FF
(``liberty-check-FF``), with the same eight ports. On the final layout and the views of 51e9d8b
(``make liberty-check FINAL_DIR=build/final VIEWS_DIR=$PWD/views``) the slow view was first up to
2.03 ps fast, just over the 2 ps tolerance of the fast view. The difference follows the
capacitance of the port's own net inside the block, which is the first load point of each of
the view's tables (0.76 fF on ``pt_out[0]``, 0.25 fF on ``m_axis_tdata[0]``). The view takes that
net as part of the load, so its arcs leave out the output buffer's delay into it, and that delay
is about 3.0 ps per fF at SS against 1.5 ps at FF. Looked up at the load plus that net, every arc
is within 0.65 ps of flat timing at both corners, which the check now prints beside each arc. The
tolerance at SS is therefore 3.5 ps, the buffer's delay into 1 fF and 0.5 ps for the tables'
interpolation, where the 2 ps at FF is the same rule::

    pt_out[0]              clk    max       465.17     463.15      -2.02    0.761      +0.25
    pt_out[0]              clk    min       402.22     400.19      -2.03    0.761      -0.49
    ahb_hrdata[0]          hclk   max       701.38     701.02      -0.36    0.352      +0.65
    LIBERTY CHECK PASS: within 3.50 ps (largest difference 2.03 ps)

======================  ======  ==========  ==========
Port                    Side    FF          SS
======================  ======  ==========  ==========
``pt_out[0]``           late    -0.70       -2.02
``pt_out[0]``           early   -0.95       -2.03
``pt_out[255]``         early   -0.88       -1.87
``m_axis_tdata[63]``    early   -0.58       -1.33
``m_axis_tvalid``       early   -0.47       -1.16
``ahb_hrdata[0]``       early   -0.46       -0.99
largest of 16 arcs              0.95        2.03
tolerance                       2           3.5
======================  ======  ==========  ==========

With the fast view given in place of the slow one the SS check failed, as it must::

    make liberty-check-SS FINAL_DIR=build/final VIEWS_DIR=$PWD/views CHECKS_DIR=build/h_viewtime/checks_bad \
      LIBERTY_CHECK_VIEW_SS=$PWD/views/gonbad_adr_fast.lib

    FAIL: the view differs from flat timing by up to 316.72 ps, over 3.50 ps

Statement of work report
------------------------

The report follows the frame data from the frame banks' read-data pins through each register
stage to the lane registers, one class a stage, and the pass-through bus in its three parts.
For each class it gives the worst path's ends, slack and wire, and the count, total wire and
longest net of the class. It reads the overflow by layer from the router's final table, and
counts the central third from the congestion report, which gives directions and no layers. The
router leaves that report empty where nothing overflows, as in the final layout, whose final
table shows 0 on every layer.

==============================================  =========  =========  ==========  ==========
Class                                           Slack, B   Slack      Path wire   Class wire
==============================================  =========  =========  ==========  ==========
frame bank read data to bank read registers     +264.2 ps  +321.6 ps  220.3 um    253,699.6 um
bank read registers to lane windows             +109.0 ps  +117.7 ps  192.0 um    136,653.1 um
lane windows to lane pixel registers            +306.9 ps  +308.5 ps  178.1 um    29,789.0 um
lane pixel registers to lane registers          +11.6 ps   +24.5 ps   90.9 um     32,134.7 um
pt_in to stage 1                                +32.4 ps   +65.1 ps   37.9 um     6,456.0 um
stage 1 to stage 2                              +121.6 ps  +78.7 ps   273.7 um    74,763.8 um
stage 2 to pt_out                               +125.8 ps  +133.2 ps  33.2 um     6,259.6 um
==============================================  =========  =========  ==========  ==========

The wire columns are those of the final layout. The first class is long for a register that the
plan puts beside its bank: its worst path runs 220.3 um from ``u_bank[10]`` to its read
register. Its slack is large, and the placement of the read registers was not examined further.

The report fails where it cannot measure. Each of these inputs was given once, on layout B:

* a layout folder without a DEF: ``sow_report: no file build/h_missing/gonbad_adr.def``;
* a copy of the router's log with a word added to the M4 row of its final table: ``line not
  understood in the congestion table``;
* a copy of the DEF in which the lane pixel registers are renamed: ``sow_report: no cell found
  for lane_pixels``.

Port slack
----------

Worst slack at the port groups in functional mode, setup at SS and hold at FF:

=========================  ==========  ==========  ==========  ==========
Ports                      Setup, B    Setup       Hold, B     Hold
=========================  ==========  ==========  ==========  ==========
frame stream inputs        +1.0 ps     +22.3 ps    +18.3 ps    +17.8 ps
``s_axis_tready``          +132.5 ps   +139.4 ps   +68.6 ps    +95.1 ps
result stream outputs      +196.5 ps   +193.7 ps   +43.9 ps    +47.5 ps
``m_axis_tready``          +86.7 ps    +56.8 ps    +19.7 ps    +20.8 ps
``pt_in``                  +32.4 ps    +65.1 ps    +18.2 ps    +13.6 ps
``pt_out``                 +125.8 ps   +133.2 ps   +51.4 ps    +46.5 ps
AHB-Lite inputs            +844.1 ps   +830.3 ps   +10.7 ps    +10.5 ps
AHB-Lite outputs           +964.8 ps   +956.4 ps   +52.7 ps    +49.4 ps
whole block                +1.0 ps     +22.3 ps    +7.9 ps     +7.3 ps
=========================  ==========  ==========  ==========  ==========

Scan chains
-----------

The chain list of the final layout holds 24 chains, 22 of 722 flip-flops and 2 of 721, with a
lockup latch on chains 11 to 14, where a chain passes from ``hclk`` to ``clk`` flip-flops. The
shift simulation of ``make chain-flush`` was run through the script with 3 threads in place of
the rule's 4, on the netlist and chain list of ``build/final``::

    python3 scripts/chain_flush.py --netlist build/final/gonbad_adr.v \
      --chains build/final/scan_chains.txt --expect-chains 24 --liberty ... \
      --memories rtl/sram/*.sv --out build/h2_checks/chain_flush --threads 3

    chain_flush: 24 chains of 721 to 722 flip-flops, building the simulation
    CHAIN FLUSH PASS: 24 chains, 256 bits compared on each


SDC views
---------

``make view-timing`` times the layout with each SDC view and with the constraints of its mode at
SS and FF, and compares the worst setup and hold slack of each port group after removing the
part that the two clock references explain (integration notes, section Timing with the SDC
views, which holds the tables). On the final layout and the views of 51e9d8b all 88 group sides
agree within 0.01 ps after that term. It runs in the router's timer, in 21 s for eight sessions.

Its first version ran in OpenSTA, took 7 minutes, and showed two problems of such sessions.
The kit's sequential libraries, which ``scripts/load_layout.tcl`` reads, make OpenSTA stop the
clock at every clock gate when ``scan_en`` is held at 1: in scan shift 14,129 of the 17,349
register clock pins had no arrival, and the frame stream inputs no path. The sign-off command
reads copies of those libraries without the condition on the gate's clock arc, and times the
gated registers in shift. OpenSTA and the router's timer also treat an output delay with a
reference register differently, OpenSTA capturing at the late arrival for setup, so the output
slacks of the constraints differ between them by up to 35.8 ps at SS (``pt_out`` setup +133.2 ps
against +97.3 ps).

The check was seen to fail once, with the maximum input delay of ``pt_in[210]`` raised by 50 ps
in a copy of the functional view (``make view-timing-fault``): ``FAIL: func SS pt_in max: the
view differs by -50.00 ps beyond the reference term``.

Not done
--------

The SDC views hold one clock arrival for each side, that of SS in maximum delays and that of FF
in minimum delays, so they give the block's slack for setup at SS and hold at FF only. Views for
each corner were not written. ASAP7 has one set of extraction rules, so the slow and fast SPEF are the same extraction. A
layer's overflow in the central third is exact only where the layer has none on the whole die.
The report's failures on bad inputs were not given again on the final layout.
