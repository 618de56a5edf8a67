=============================
Gonbad-ADR integration notes
=============================

Gonbad-ADR is delivered as one flat hard macro, ``gonbad_adr``, in ASAP7. The processing ASIC of
the image computer carries four instances, one for each review channel, and the instances are
independent of each other. The block sits between the detector front end on the west and the
classification engine on the east, and the 256-bit bus between the two passes through it. The
behaviour at the ports and registers is defined in the Gonbad-ADR interface specification. These
notes give what the chip needs to place, connect, clock, time, test and power the block.

The figures in these notes are those of the final layout of release 1.1 at ``LANES`` = 8, the
flow at commit ea22c3f, and of the views built from it (commit 269a9e5). Each section names the
command or the whole sign-off run that measured its figures, on the flow's final layout folder
(``build/flow/final``) and the committed views. The run record Hand-off views and the statement
of work's report gives the commands that measured the figures of release 1.0.


Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - View
     - File
     - Content
   * - GDS
     - ``gonbad_adr.gds``
     - Full layout with the standard-cell layouts merged in. The kit provides no layout for
       the SRAM macros, so the GDS holds only their placement.
   * - LEF
     - ``gonbad_adr.lef``
     - Outline, pins with their layers and positions, obstructions, and the supply pins on M9.
   * - Liberty, slow corner
     - ``gonbad_adr_slow.lib``
     - Timing model at SS, 0.63 V, 100 C.
   * - Liberty, fast corner
     - ``gonbad_adr_fast.lib``
     - Timing model at FF, 0.77 V.
   * - Netlist
     - ``gonbad_adr.v``
     - Final Verilog netlist with the scan chains.
   * - SPEF
     - ``gonbad_adr_slow.spef``, ``gonbad_adr_fast.spef``
     - Extracted parasitics of the final layout. ASAP7 has one set of extraction rules, so the
       two files hold the same extraction.
   * - SDC
     - ``gonbad_adr_func.sdc``, ``gonbad_adr_shift.sdc``
     - Constraints of the two modes, ``func`` and ``shift``.

``make views`` builds all of them in ``build/views/`` from the final layout of the flow, and
``make views-only FINAL_DIR=DIR VIEWS_DIR=DIR`` builds them from a given layout folder without
running the flow. The LEF, Liberty and SDC views are kept in the repository under ``views/``
(``make views-copy``), each with a first line that names its generator. The sizes and SHA-256
checksums of the large views are listed in ``checksums.txt`` beside them.

Each Liberty view is written in a session of its own with the libraries of its corner alone.
Its constraints are the functional ones without the driving cells of the inputs, which would
otherwise be counted into every arc. The arcs carry no on-chip variation: the chip's timing
applies its own derates to them, as to any cell. The SRAM paths inside the views rest on the
typical-only SRAM models (section SRAM macros).

The SDC views stand alone and source no other file. The block's own constraints take each port
delay from the register whose clock arrival lies nearest the mean arrival, so that the port
budgets follow the clock tree. In the SDC views these delays are numbers counted from the clock
port: each maximum delay includes the mean arrival at the slow corner, and each minimum delay
the mean arrival at the fast corner. The SDC views give both figures in their first lines.

``make liberty-check`` compares the clock-to-output arcs of each Liberty view, derated as
above, with flat timing of the routed layout at the view's corner, the fast view at FF and the
slow view at SS, for eight outputs. The last cell of each output stands at its pin, so the
port's own net inside the block is short, 0.13 to 1.27 fF on these outputs. The views count that
net as part of the load, while the chip's timer counts only the chip's side of the net, so the
views are slightly fast. The tolerance is the delay of the output buffer (BUFx2) into 1 fF of
that net, 1.5 ps at FF and 3 ps at SS, and 0.5 ps for the interpolation in the view's tables:
2 ps at FF and 3.5 ps at SS.

On the views of 269a9e5 both comparisons pass (``make liberty-check CHECKS_DIR=build/h_integ
VIEWS_DIR=$PWD/views`` on the flow's final layout). At FF every arc, late and early, is within
1.49 ps of flat timing, and at SS within 3.49 ps, 0.01 ps inside the tolerance. The largest
differences are on ``pt_out[0]``, which has the longest net (1.27 fF, more than the 1 fF that
the tolerance allows for), where the view is 1.36 ps faster late and 1.49 ps faster early at
FF, and 3.49 ps and 3.08 ps faster at SS. Looked up at 5 fF plus the port's own net, every arc
at both corners is within 1.07 ps of flat timing. A chip that wants that accuracy adds the
first load point of each table, which is that net, to the load.

The outline is a rectangle 1.4 times as wide as it is tall, fixed at RTL freeze. The die is
311.472 x 222.480 um, with a core of 307.692 x 219.780 um.


Pins
----

Pins on the west and east edges are on M4 and M6, pins on the north and south edges on M5, and
the scan pins on M5 and M7. M8 and M9 over the block hold its power mesh, and no
chip signal crosses the block. The table is generated from the committed LEF view.

.. include:: pins.rst

Bit k of ``pt_out`` leaves the east edge at about the height at which bit k of ``pt_in``
enters the west edge, so that the bus continues straight across the block.


Clocks
------

``clk`` is the core clock at 1.35 GHz and ``hclk`` the fabric clock at 400 MHz. The two are
asynchronous in functional operation, and the block makes all crossings between them itself.
The frame stream, the result stream and the pass-through bus are on ``clk``, the AHB-Lite slave
is on ``hclk``. In scan shift both clock pins take the tester clock at 200 MHz, in phase.

The insertion delay from each clock pin to the registers is in the Liberty views. The chip's
clock tree must deliver each clock to the block's pin earlier than to the chip's own registers
that exchange data with the block, by the block's mean arrival at that corner, so that both
sides see the clock edge together. The mean arrivals below were measured by the views' build
(flow/views.tcl, commit 269a9e5) and stand in the first lines of the SDC views.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Mean clock arrival at the registers
     - Slow corner
     - Fast corner
   * - ``clk``
     - 323.2 ps
     - 208.5 ps
   * - ``hclk``
     - 347.7 ps
     - 196.7 ps

The ``hclk`` tree is padded towards the latency of ``clk``. It arrives 24.5 ps after ``clk`` at
the slow corner and 11.8 ps before it at the fast corner.


Port timing
-----------

The block assumes the external delays below in each mode, counted from the mean arrival of the
clock at its registers. The neighbour must deliver each input within the input delay, and it has
the output delay to take each output. The figures of a stream hold for all of its signals, the
ready included.

.. list-table::
   :header-rows: 1
   :widths: 25 15 30 30

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - ``s_axis_*``
     - ``clk``
     - 333 ps
     - 333 ps
   * - ``m_axis_*``
     - ``clk``
     - 296 ps
     - 296 ps
   * - ``pt_*``
     - ``clk``
     - 407 ps
     - 407 ps
   * - ``ahb_*``
     - ``hclk``
     - 1.25 ns
     - 1.1 ns
   * - all data and scan ports in ``shift``
     - their clock
     - 2.0 ns
     - 2.0 ns

Minimum delays are 0, and the block meets hold without help from outside. Each input is assumed
to be driven by a BUFx4_ASAP7_75t_R, and each output to carry 5 fF, about one input and 25 um
of wire. ``rst_n`` and ``hresetn`` have no budget but a maximum delay of one core period to the
reset synchronizers in functional mode, and the scan ports have a budget in ``shift`` alone.

Counted from the clock pin, as in the SDC views, the functional budgets become the delays
below, with the arrivals above. A maximum input delay adds the arrival at the slow corner
to the budget and a maximum output delay subtracts it. The minimum delays are the arrival at
the fast corner, added for inputs and subtracted for outputs. The table gives the delays of
the functional SDC view of 269a9e5, rounded to 0.1 ps.

.. list-table:: Functional port delays from the clock pin
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Input, max
     - Input, min
     - Output, max
     - Output, min
   * - ``s_axis_*``
     - 656.2 ps
     - 208.5 ps
     - 9.8 ps
     - -208.5 ps
   * - ``m_axis_*``
     - 619.2 ps
     - 208.5 ps
     - -27.2 ps
     - -208.5 ps
   * - ``pt_*``
     - 730.2 ps
     - 208.5 ps
     - 83.8 ps
     - -208.5 ps
   * - ``ahb_*``
     - 1,597.7 ps
     - 196.7 ps
     - 752.3 ps
     - -196.7 ps


Margins for the chip's timing
-----------------------------

The block's own timing against the port budgets leaves the slack below, in functional mode,
with setup at the slow corner and hold at the fast corner (``make port-slack
CHECKS_DIR=build/h_integ`` on the layout of the flow at ea22c3f). A chip whose interface paths
take less than the budgets gains the difference, and one whose paths take more loses it. Of the
port groups, the frame stream inputs leave the least setup slack, 13.1 ps, so the front end must
keep to its 333 ps. The block's worst setup path, +12.1 ps, lies inside the block. The worst
setup paths of ``s_axis_tready`` and of the result stream outputs start at the core's registered
reset (``u_core_rst_sync.rst``, in the timing of whole sign-off run 3), and the result stream
outputs keep 49.1 ps, against 193.7 ps at release 1.0. Flat timing of the chip sees the block's
boundary with the chip's own clock tree and wires, and can read the hold slack inside the block a
few ps lower than the block's own timing does. The smallest hold slacks below, at the AHB-Lite
inputs, at the frame stream inputs and ``pt_in``, and inside the block, are the ones for the
chip's flat timing to confirm.

.. list-table:: Worst slack at the port groups, functional mode
   :header-rows: 1
   :widths: 50 25 25

   * - Paths
     - Setup at SS
     - Hold at FF
   * - Frame stream inputs (``s_axis_tdata``, ``tvalid``, ``tlast``)
     - +13.1 ps
     - +20.2 ps
   * - ``s_axis_tready``
     - +83.1 ps
     - +86.4 ps
   * - Result stream outputs (``m_axis_tdata``, ``tvalid``, ``tlast``)
     - +49.1 ps
     - +47.3 ps
   * - ``m_axis_tready``
     - +130.1 ps
     - +28.8 ps
   * - ``pt_in``
     - +72.9 ps
     - +20.4 ps
   * - ``pt_out``
     - +125.2 ps
     - +48.5 ps
   * - AHB-Lite inputs
     - +866.6 ps
     - +10.7 ps
   * - AHB-Lite outputs
     - +957.4 ps
     - +48.6 ps
   * - Whole block, all paths
     - +12.1 ps
     - +8.1 ps

The closing whole sign-off run on the same layout (run 3, runs/signoff.rst: ``signoff run
signoff/gonbad_adr.toml --record --out build/signoff/gonbad_adr -j 4``, verdict PASS) gives the
block's worst slack over all paths in functional mode at each corner, from its own extraction of
the layout. Its worst setup path at SS is a frame stream input, ``s_axis_tdata[88]`` into the
first row sums of ``u_ingest``, and its worst hold path at FF is a scan hop inside ``u_period``
(``u_col.op_b[12]`` to ``u_col.op_b[65]``). In the run's timing at FF the worst hold path from an
AHB-Lite input, ``ahb_hsize[1]``, has +10.8 ps, and that from ``pt_in``, ``pt_in[138]``, has
+8.4 ps, 12.0 ps less than ``make port-slack`` reads on the flow's extraction. Flat timing of
the chip may read hold inside the block a few picoseconds worse than the block alone, which the
+8.0 ps at FF leaves room for; the ``pt_in`` hold paths are the ones for the chip to confirm
first.

.. list-table:: Sign-off slack over all paths, functional mode
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slack
     - SS
     - TT
     - FF
   * - Setup
     - +15.4 ps
     - +115.3 ps
     - +165.7 ps
   * - Hold
     - +23.9 ps
     - +13.9 ps
     - +8.0 ps


Timing with the SDC views
-------------------------

The SDC views and the block's own constraints set the same port budgets, but count them from
different clock times. The constraints count each budget from the clock arrival at one register,
the one whose arrival lies nearest the mean, and the timer applies on-chip variation to that
arrival. An input is launched at the late arrival for a maximum delay and at the early arrival for
a minimum delay. An output is captured at the early arrival for a maximum delay and at the late
arrival for a minimum delay, with credit for the clock path that the reference register shares
with the launching register. The views count each budget from the clock pin, with the mean
arrival added, that of the slow corner in every maximum delay and that of the fast corner in
every minimum delay, and without variation.

At the corner that a delay was taken from, setup at SS and hold at FF, the two differ only by
that variation. At the other corner a view's delays hold the other corner's arrival, and its
slack is off by the difference of the two mean arrivals, 114.7 ps on ``clk`` and 151.1 ps on
``hclk``. The chip must therefore time the SDC views for setup at SS and for hold at FF only.
Timed for hold at SS, every input group reads a violation with the views (-28.0 ps to -102.9 ps)
where the block's own hold slack is +24.0 ps or more. For hold at SS and setup at FF the chip
takes the block's own slack from the tables below.

``make view-timing`` checks this. It times the routed layout in the router's timer with each
SDC view and with the constraints of the same mode, at SS and at FF, and takes the worst setup
and hold path of each port group, of the resets and of the register-to-register paths. It times
the view's worst path with the constraints as well, and removes from the difference the part
that the two clock references explain, from the reference register's arrivals and the credit
that the timer reports and the mean arrivals written in the view. The remainder must be within
1 ps, and the mean arrivals in each view must match those of the layout at their corner within
1 ps. The check fails on a larger remainder, on a timed group without a path, on a path where
the constraints time none, and on any line of the timer's output that it cannot read.

On the final layout (the flow at ea22c3f) with the views of commit 269a9e5, ``make view-timing
CHECKS_DIR=build/h_integ VIEWS_DIR=$PWD/views`` passed in 19 s. All 88 group sides agree after
the reference term, with remainders below 0.01 ps, and the mean arrivals in the views agree with
those of the layout within 0.01 ps. The worst slacks follow, in ps, with the constraints first
and the view second.

.. list-table:: Worst slack, functional mode, constraints / view
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Paths
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - Frame stream inputs
     - +13.4 / +36.9
     - +45.5 / -45.8
     - +166.2 / +65.9
     - +19.7 / +34.2
   * - ``s_axis_tready``
     - +51.2 / +59.0
     - +141.1 / +263.7
     - +214.8 / +334.6
     - +66.9 / +72.0
   * - Result stream outputs
     - +17.2 / +25.0
     - +65.5 / +188.1
     - +205.1 / +325.0
     - +27.7 / +32.8
   * - ``m_axis_tready``
     - +130.6 / +154.1
     - +59.4 / -31.9
     - +255.1 / +154.9
     - +26.1 / +40.6
   * - ``pt_in``
     - +73.4 / +96.8
     - +63.3 / -28.0
     - +181.0 / +80.8
     - +20.4 / +34.9
   * - ``pt_out``
     - +87.9 / +101.2
     - +59.9 / +187.9
     - +191.6 / +314.5
     - +25.9 / +34.0
   * - AHB-Lite inputs
     - +866.8 / +890.9
     - +24.0 / -102.9
     - +1,007.5 / +869.2
     - +10.5 / +23.2
   * - AHB-Lite outputs
     - +951.9 / +932.7
     - +99.8 / +227.0
     - +1,126.3 / +1,267.8
     - +45.6 / +36.0
   * - ``rst_n``, ``hresetn``
     - +732.4 / +732.4
     - no check
     - +737.4 / +737.4
     - no check
   * - ``scan_in``
     - +522.4 / +522.4
     - no check
     - +626.7 / +626.7
     - no check
   * - ``scan_out``
     - +345.1 / +345.1
     - no check
     - +534.2 / +534.2
     - no check
   * - Register to register
     - +11.9 / +11.9
     - +24.1 / +24.1
     - +308.6 / +308.6
     - +8.1 / +8.1

.. list-table:: Worst slack, scan shift, constraints / view
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Paths
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - Frame stream inputs
     - +2,605.7 / +2,629.2
     - +45.5 / -45.8
     - +2,758.5 / +2,658.2
     - +19.7 / +34.2
   * - ``s_axis_tready``
     - +2,643.5 / +2,651.3
     - +141.1 / +263.7
     - +2,807.1 / +2,926.9
     - +66.9 / +72.0
   * - Result stream outputs
     - +2,572.5 / +2,580.3
     - +65.5 / +188.1
     - +2,760.4 / +2,880.3
     - +27.7 / +32.8
   * - ``m_axis_tready``
     - +2,685.9 / +2,709.4
     - +59.4 / -31.9
     - +2,810.4 / +2,710.2
     - +26.1 / +40.6
   * - ``pt_in``
     - +2,739.7 / +2,763.1
     - +63.3 / -28.0
     - +2,847.3 / +2,747.1
     - +20.4 / +34.9
   * - ``pt_out``
     - +2,754.2 / +2,767.5
     - +59.9 / +187.9
     - +2,857.9 / +2,980.8
     - +25.9 / +34.0
   * - AHB-Lite inputs
     - +2,616.8 / +2,640.9
     - +24.0 / -102.9
     - +2,757.5 / +2,619.2
     - +10.5 / +23.2
   * - AHB-Lite outputs
     - +2,551.9 / +2,532.7
     - +99.8 / +227.0
     - +2,726.3 / +2,867.8
     - +45.6 / +36.0
   * - ``rst_n``, ``hresetn``
     - +4,991.7 / +4,991.7
     - no check
     - +4,996.7 / +4,996.7
     - no check
   * - ``scan_in``
     - +2,683.6 / +2,707.0
     - +59.3 / -32.0
     - +2,771.5 / +2,671.3
     - +21.4 / +35.9
   * - ``scan_out``
     - +2,552.0 / +2,559.8
     - +63.9 / +186.4
     - +2,740.5 / +2,860.4
     - +3.1 / +17.6
   * - Register to register
     - +2,239.4 / +2,239.4
     - +24.1 / +24.1
     - +2,326.2 / +2,326.2
     - +8.1 / +8.1

Each difference has the cause given above. At SS the views give the inputs 23.4 ps (``clk``)
and 24.2 ps (``hclk``) more setup slack than the constraints, which is the late arrival of the
reference register less the mean. They give ``s_axis_tready`` and the result stream 7.8 ps
more, ``pt_out`` 13.3 ps more and the AHB-Lite outputs 19.3 ps less, which is the mean less the
early arrival and less the credit of each launching register (15.6 ps, 10.1 ps and 43.5 ps). At
FF the views give the inputs 14.5 ps and 12.7 ps more hold slack, and the outputs between
9.6 ps less (AHB-Lite) and 8.1 ps more (``pt_out``). In every group the worst path with the view
is the same as with the constraints. The resets and the scan ports in functional mode have a
maximum delay that counts from no clock, and agree exactly, as do the register-to-register
paths. ``scan_en`` is held by case analysis and has no path with either. In scan shift the
smallest hold slack at a port is that of ``scan_out[12]`` at FF, +3.1 ps with the constraints and
+17.6 ps with the view, from an ``hclk`` flip-flop at the end of its chain (section Scan).

The slacks of the constraints in this section are those of the router's timer. For outputs
they are lower than those of OpenSTA, which the sign-off command and ``make port-slack`` use,
because OpenSTA captures an output at the late arrival of the reference register for setup and
at the early arrival for hold, without credit. The ``pt_out`` setup slack at SS is +87.9 ps here
and +125.2 ps in the table of the previous section.

The check was seen to fail on a view with one wrong delay. ``make view-timing-fault`` copies
the functional view with the maximum input delay of ``pt_in[210]`` raised by 50 ps (730.2114 ps
to 780.2114 ps) and runs the check on it in functional mode at SS. On the final layout of the
flow at ea22c3f it failed as it must::

    make view-timing-fault CHECKS_DIR=build/h_integ VIEWS_DIR=$PWD/views

    func  SS     pt_in          max       73.42     52.05     78.63     +23.42    -50.00  FAIL
    FAIL: func SS pt_in max: the view differs by -50.00 ps beyond the reference term


Pass-through bus
----------------

``pt_out`` is ``pt_in`` delayed by exactly two ``clk`` cycles, through two register stages on
the rising edge of ``clk``: stage 1 (``u_passthru.stage``) next to the west pins and stage 2
(``u_passthru.pt_out``) next to the east pins. Neither stage has a reset or a clock gate, so the
bus passes data during either reset and whatever the state of the core. The hop from stage 1 to
stage 2 crosses the block in one cycle on M4 to M6, in the corridor between the bank rows.
The clock of stage 1 arrives before that of stage 2, which gives the difference to the hop. In
the timing of whole sign-off run 3 at SS, the mean clock arrival of stage 1 is 14.7 ps before the
mean of all ``clk`` registers and that of stage 2 12.6 ps after it, so the hop gains 27.3 ps.
During scan shift both stages are part of the chains, and ``pt_out`` carries scan data.
The statement of work's report in this folder gives the slack and wire length of each part of
the bus.


Resets
------

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are active low,
asserted asynchronously, and released inside the block through a synchronizer. Each must be held
low for at least 8 ``clk`` cycles plus 4 ``hclk`` cycles, with both clocks running: 15.9 ns in
functional operation and 60 ns in scan shift. The two can be asserted and released in any
order.

A core reset alone drops the frame in progress and any result not yet sent, while the fabric
registers keep their values and are sent to the core again after the reset. A fabric reset alone
returns the registers to their defaults and lets the core finish its frame. Neither affects the
pass-through bus. The Gonbad-ADR interface specification, section Resets, gives the outcome of
each reset alone and of both, and the derivation of the minimum length.


Result stream
-------------

A result is 9 beats of 64 bits, a header and eight block beats, with ``m_axis_tlast`` on the
ninth. Bit 63 is 1 in a header and 0 in all other beats. A consumer must start a new result at
each beat with bit 63 at 1 and discard a result that it has not yet received in full. This is
what makes a result cut by a core reset harmless.

The block holds a finished result until it has been sent. While the output is stalled, one more
frame can be accepted and processed, and the input then waits for the output.


Configuration
-------------

After both resets have ended, the fabric holds its defaults (``CTRL.enable`` = 1,
``THRESH`` = 0x10) and sends them to the core. The input opens when they arrive, without any
register access.

To set the threshold or the enable:

#. Write ``THRESH`` or ``CTRL``.
#. Read ``STATUS`` until ``config_pending`` is 0.
#. Frames that start after that read use the new value.

A write of ``CTRL.enable`` = 0 lets the frame in progress finish and stops the input before the
next frame. After a fabric reset alone, ``CTRL`` and ``THRESH`` are back at their defaults and
must be written again if other values are wanted.

``FRAMES`` and ``LAST`` are updated by the core through a crossing, one register at a time as
seen by the bus. To read a matching pair, read ``FRAMES``, ``LAST`` and ``FRAMES`` again, and
keep the pair if both ``FRAMES`` values are equal.


Scan
----

The block has full scan on 24 chains from ``scan_in[k]`` to ``scan_out[k]``, with lengths that
differ by at most one. ``scan_en`` = 1 selects shift and opens all 35 clock gates, and ``scan_en``
must be 0 in functional operation. Both clock pins take the tester clock at 200 MHz in phase,
and ``rst_n`` and ``hresetn`` must be held at 1 throughout the test. The four flip-flops of the
two reset synchronizers are not scanned, and the SRAM macros are in no chain.

The ASAP7 scan flip-flop has only an inverted output, so the data of a chain is inverted at
each flip-flop whose inverted output feeds the next scan input. The test patterns must follow
the final netlist, which gives each chain's members and order.

Where a chain holds flip-flops of both clocks, the flip-flops of the clock that the chain meets
first keep its head from ``scan_in``, then a lockup latch (DLLx1, named
``scan_lockup_<chain>_<count>``) clocked by that clock, then the flip-flops of the other clock up
to ``scan_out``. The latch is transparent while its clock is low, so the bit that the last
flip-flop before it launches at a rising edge reaches the first flip-flop of the other clock half
a tester period later, which covers the skew between the two trees. Chains 11 and 12 end on
``hclk`` flip-flops, so their ``scan_out`` is launched by ``hclk``.

.. list-table:: Chains with a lockup latch
   :header-rows: 1
   :widths: 20 30 20 30

   * - Chain
     - Flip-flops from ``scan_in``, then
     - Latch, clocked by
     - Flip-flops up to ``scan_out``
   * - 11
     - 714 ``clk``
     - ``scan_lockup_11_0``, ``clk``
     - 8 ``hclk``
   * - 12
     - 686 ``clk``
     - ``scan_lockup_12_1``, ``clk``
     - 36 ``hclk``
   * - 13
     - 36 ``hclk``
     - ``scan_lockup_13_2``, ``hclk``
     - 686 ``clk``
   * - 14
     - 31 ``hclk``
     - ``scan_lockup_14_3``, ``hclk``
     - 691 ``clk``

The other 20 chains hold ``clk`` flip-flops alone. Chains 22 and 23 hold 721 flip-flops and the
other 22 chains 722, 17,326 in all. The chains and their order are those that the flow wrote
with the final layout (``scan_chains.txt`` of the flow at ea22c3f). A shift simulation through
every chain of the final netlist passes (``make chain-flush``, run through its script with 3
threads on the netlist of ``build/flow/final``: ``CHAIN FLUSH PASS: 24 chains, 256 bits compared
on each``).


SRAM macros
-----------

The 19 SRAM macros (16 of fakeram_256x128, one of fakeram7_128x64 and two of fakeram7_256x32)
have a typical timing view only, which every corner reads. The constraints derate their cell
delays by 10% (0.90 early, 1.10 late) on top of the 5% on-chip variation, at every corner.
Every timing figure that includes an SRAM path, in these notes and in the Liberty views, is
therefore an estimate. The macros' pins lie on their west edges on M4, and their obstructions
cover M1 to M4.

The kit's behavioural models of these macros are not used, because the model of
fakeram_256x128 ORs the write data into the stored word and fakeram7_128x64 has none. The
testbench, the sign-off's simulations and the chain flush test use the project's own models in
``rtl/sram/``, and a chip-level simulation should use the same models.


Power
-----

The block has one supply pair, VDD and VSS, with its supply pins on the M9 straps of its mesh.
Its static drop is analysed with flip-chip bumps directly over the block, taken as ideal
supplies. Both supplies use one bump pitch and one pad size, those assumed for the chip's bump
map, and one rule places them for any outline. The bumps of each supply lie on a square grid of
50 um pitch, and each pad is 16 um square. The VDD grid lies 12.5 um below and to the left of
the die centre and the VSS grid 12.5 um above and to the right of it, so the bumps of the two
supplies alternate and both supplies get the same number of bumps (24 each on this die). Each
pad lands on the M9 strap of its supply nearest its grid point, at most 3.6 um away, and feeds
that strap along its 16 um. No figure of the model is set for one supply alone. The chip's bump
map over the block must match this model, or the block's drop must be analysed again with the
chip's bumps.

The specification's limit is a static drop of 3% of the supply on each rail, from the chip's
supply to the cells, and the drops of the chip and the block add. With ideal supplies at the
bumps the block drops 1.67% (11.7 mV) on VDD and 1.97% (13.8 mV) on VSS at 177.6 mW on the
testbench's workload at TT (whole sign-off run 3, runs/signoff.rst). That power is the
sign-off's ``power_mw``, which counts the SRAM macros twice: its macro power, 141.5 mW, is the
flat clock power of the SRAMs' own Liberty views, 73.0 mW, plus the statement of work's
estimates for the SRAMs, 68.5 mW. Only the 68.5 mW are the specification's estimates. The
standard cells take 36.1 mW (``power_mw`` less ``macro_power_mw``), so with the statement of
work's estimates standing for the SRAMs the block takes 104.6 mW. Release 1.0 took 185.15 mW by
``power_mw`` and, with 43.44 mW of standard cells, 111.9 mW with the estimates. Both the power
and the drop figures above include both SRAM figures, the views' own power and the estimates;
the drop with the estimates alone standing for the SRAMs was not analysed. The block therefore
takes 2.0% of the 3% on each rail, and the chip's package, bumps and own distribution must hold
their drop at the bumps over the block within 1.0% (7 mV). With the bump array 12.5 um off in
both directions the block took up to 2.5% on the earlier layout (runs, power).
