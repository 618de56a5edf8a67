=============================
Gonbad-ADR integration notes
=============================

Gonbad-ADR is delivered as one flat hard macro, ``gonbad_adr``, in ASAP7. The processing ASIC of
the image computer carries four instances, one for each review channel, and the instances are
independent of each other. The block sits between the detector front end on the west and the
classification engine on the east, and the 256-bit bus between the two passes through it. The
behaviour at the ports and registers is defined in the Gonbad-ADR interface specification. These
notes give what the chip needs to place, connect, clock, time, test and power the block.

Release 2.3 is the current release. It is release 2.2's layout, a new layout of the 1.5 GHz
block from RTL that holds change request CR-2 (section Release 2.2: a new layout with CR-2 in the
RTL), made by ``make flow-final`` in ``build/flow/final``, with Liberty views whose clock-to-output
tables are written from flat timing (section Release 2.3: clock-to-output arcs from flat timing),
and the committed views are release 2.3's. The earlier releases have sections of their own:
release 2.1 made change request CR-2 in the metal and via
layers of release 2.0 (section Release 2.1: change request CR-2), and release 2.0 closed the
block at a core clock of 1.5 GHz as a drop-in replacement for release 1.3 (section Release 2.0:
the speed grade of 1.5 GHz). Each section names the command or the whole sign-off run that
measured its figures. A figure named as an earlier release's comes from that release's layout
and was not measured again on release 2.2's (release 1.3 is release 1.2's layout changed in
metal alone for change request CR-1, section Release 1.3: change request CR-1). The run record
Hand-off views and the statement of work's report give the commands that measured the figures
of release 1.0.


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
   * - Liberty, typical corner
     - ``gonbad_adr_typical.lib``
     - Timing model at TT, 0.70 V, 25 C.
   * - Liberty, fast corner
     - ``gonbad_adr_fast.lib``
     - Timing model at FF, 0.77 V, 0 C.
   * - Netlist
     - ``gonbad_adr.v``
     - Final Verilog netlist with the scan chains.
   * - SPEF
     - ``gonbad_adr_slow.spef``, ``gonbad_adr_fast.spef``
     - Extracted parasitics of the final layout. ASAP7 has one set of extraction rules, so the
       two files hold the same extraction, which serves all three corners.
   * - SDC, functional mode
     - ``gonbad_adr_func_slow.sdc``, ``gonbad_adr_func_typical.sdc``, ``gonbad_adr_func_fast.sdc``
     - Constraints of mode ``func`` at SS, TT and FF.
   * - SDC, scan shift
     - ``gonbad_adr_shift_slow.sdc``, ``gonbad_adr_shift_typical.sdc``, ``gonbad_adr_shift_fast.sdc``
     - Constraints of mode ``shift`` at SS, TT and FF.

``make views`` builds all of them in ``build/views/`` from the layout of ``make flow-final``, and
``make views-only FINAL_DIR=DIR VIEWS_DIR=DIR`` builds them from a given layout folder without
running the flow. The committed views are release 2.3's, built by ``make views-only`` from
``build/flow/final``; the LEF and SDC views are byte for byte release 2.2's. The LEF, Liberty and SDC views are kept in the repository under ``views/``
(``make views-copy``), each with a first line that names its generator. The sizes and SHA-256
checksums of the large views are written to ``checksums.txt`` in the folder of the built views.

Each Liberty view is written in a session of its own with the libraries of its corner alone.
Its constraints are the functional ones without the driving cells of the inputs, which would
otherwise be counted into every arc. The arcs carry no on-chip variation: the chip's timing
applies its own derates to them, as to any cell. The setup and hold arcs of the inputs include
the block's own variation on its clock and data paths, and no clock uncertainty. The SRAM paths
inside the views rest on the typical-only SRAM models (section SRAM macros).

The load of an output arc is the chip's side of the net alone: the capacitance of the chip's
wire and of the pins that it drives. The block's own net from its last cell to the pin is inside
the arc, and the output pins have no capacitance, so a timer reads the same delay whether or not
it counts the driver's pin capacitance into the load. The timing model writer indexes its tables
by that net plus the chip's load and gives the pin that net as its capacitance, so the view
generator takes the net off each load index and sets the pin capacitance to 0. The capacitance of
an input pin is the block's own net from the pin plus the input pins that it drives, which the
chip's extraction does not see (4.23 fF on ``s_axis_tdata[127]`` at SS, of which 3.71 fF is
wire).

At a data slew of 0 at the pin, the setup and hold arcs of the inputs agree with flat timing of
the layout in the router's timer within 0.1 ps, except the setup arc of ``s_axis_tdata[127]``,
which asks for 2.9 ps less than flat timing at SS and 1.0 ps less at FF. With a slower edge they
do not agree. Flat timing
changes by 1 to 3.3 ps between a slew of 0 and 40 ps, while the views change by about a quarter
of the slew. At SS the views then ask for less hold time than flat timing, by 2.4 ps at a slew of
10 ps, 4.9 ps at 20 ps and 8.6 ps at 40 ps (3.1, 6.2 and 11.1 ps on the AHB-Lite inputs), and for
up to 7.8 ps more setup time at 40 ps (10.1 ps on the AHB-Lite inputs). At FF the hold shortfall
is 1.9 to 2.5 ps at 10 ps and 5.6 to 6.9 ps at 40 ps. The chip must therefore keep that much hold
margin at the block's inputs, according to the slew that it delivers there. These figures come
from a comparison of the slow and fast views of the final layout with flat timing at the same
slews, on ``s_axis_tdata[127]``, ``m_axis_tready``, ``pt_in[0]`` and ``ahb_haddr[0]``, which is
not part of the checks.

Each SDC view stands alone and sources no other file. The block's own constraints take each port
delay from the register whose clock arrival lies nearest the mean arrival, so that the port
budgets follow the clock tree. In the SDC views these delays are numbers counted from the clock
pin, and each includes the mean arrival at the view's corner, in the maximum and the minimum
delays alike. The first lines of each SDC view give its corner and those arrivals. The chip times
each corner with the views of that corner (section Timing with the SDC views).

The clock-to-output arcs of each Liberty view are written from flat timing of the layout in the
view's own session. The timing model writer's arcs differ from flat timing there by an offset that
is the same at every clock slew and load of one table and differs from path to path, most on the
late arcs, and each of its tables keeps only some of the loads, between which a delay that bends
with the load would be interpolated short. The view generator therefore writes each
``cell_rise`` and ``cell_fall`` table of an output's clock-to-output arcs anew: at every load that
any table of that output holds (eight, from no load to 92.16 fF less the port's own net), the
flat arrival of that edge, the latest for the late arc and the earliest for the early one, with no
clock slew and without the constraints' loads and derates, which the writer leaves out too; and at
each further clock slew, the writer's own change from no clock slew, which the clock's path alone
makes. The transition tables and the inputs' setup and hold arcs are the writer's. Each view's
log (``liberty_slow.log``, ``liberty_typical.log``, ``liberty_fast.log`` in the folder of the
built views) gives the writer's offsets and how far its tables, with the offset taken away, lie
from flat timing at their own loads. On release 2.3's layout the offsets of the late arcs are
0.23 to 1.20 ps at SS, 0.30 to 0.69 ps at TT and 0.30 to 0.52 ps at FF, those of the early arcs
-0.08 to +0.01 ps, and the rest lies within 0.10 ps at SS and 0.01 ps at TT and FF
(``make views-only``).

``make liberty-check`` compares the clock-to-output arcs of each Liberty view, derated as above,
with flat timing of the routed layout at the view's corner in OpenROAD, a timer other than the one
that writes the views, for eight outputs with the 5 fF of the constraints. It looks each arc up at
that load, and at that load plus the pin's capacitance in the view. A view may be faster than flat
timing (a late arc earlier, or an early arc later) by up to 0.8, 0.6 and 0.25 ps at SS, TT and FF,
and slower by up to 1.5, 1 and 0.75 ps; these limits were set from the interpolation error and the
writer's offset of release 1.2's views, and they stand. On release 2.3's views and layout all
three comparisons pass (``make liberty-check``, in the own checks after whole sign-off run 9):

.. list-table:: Liberty views against flat timing, eight outputs at 5 fF
   :header-rows: 1
   :widths: 28 24 24 24

   * - Difference, view less flat
     - SS
     - TT
     - FF
   * - Late arcs
     - -0.25 to +0.43 ps
     - -0.05 to +0.36 ps
     - -0.16 to +0.08 ps
   * - Early arcs
     - -0.17 to -0.01 ps
     - +0.02 to +0.10 ps
     - -0.06 to +0.04 ps
   * - Faster than flat, largest
     - 0.25 ps
     - 0.10 ps
     - 0.16 ps
   * - Slower than flat, largest
     - 0.43 ps
     - 0.36 ps
     - 0.08 ps

At 5 fF the views lie within 0.04 ps of the latest and earliest arrivals at these outputs in the
session that writes them; the rest is the difference between the two timers, largest on the late arc of ``ahb_hrdata[0]`` at SS
(+0.43 ps), whose path runs from the fabric reset synchroniser through a net of 13 loads with a
slew of 107 ps. These two figures come from a comparison of the views with flat timing in the
writing tool, which is not part of the checks. ``make liberty-check-fault`` gives the check a copy
of the slow view whose tables of ``pt_out[0]`` take the port's own net as part of the load again
(1.2709 fF, that port's own net on release 1.1's layout, whose views had that fault), and the
check fails as it must::

    make liberty-check-fault

    pt_out[0]              clk    max       461.91     458.16      -3.75    0.000      -3.75
    pt_out[0]              clk    min       398.93     396.20      -2.74    0.000      -2.74
    FAIL: the view is faster than flat timing by up to 3.75 ps, over 0.80 ps
    FAIL: the view is slower than flat timing by up to 2.74 ps, over 1.50 ps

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

``clk`` is the core clock at 1.5 GHz (666.7 ps; 1.35 GHz up to release 1.3) and ``hclk`` the
fabric clock at 400 MHz. The two are
asynchronous in functional operation, and the block makes all crossings between them itself.
The frame stream, the result stream and the pass-through bus are on ``clk``, the AHB-Lite slave
is on ``hclk``. In scan shift both clock pins take the tester clock at 200 MHz, in phase.

The insertion delay from each clock pin to the registers is in the Liberty views. The chip's
clock tree must deliver each clock to the block's pin earlier than to the chip's own registers
that exchange data with the block, by the block's mean arrival at that corner, so that both
sides see the clock edge together. The mean arrivals below are those in the first lines of
release 2.2's functional SDC views of each corner (``make views-only`` on ``build/flow/final``),
rounded to 0.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Mean clock arrival at the registers
     - SS
     - TT
     - FF
   * - ``clk``
     - 307.0 ps
     - 235.2 ps
     - 198.1 ps
   * - ``hclk``
     - 324.1 ps
     - 236.2 ps
     - 184.8 ps

The ``hclk`` tree is padded towards the latency of ``clk``.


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
below, with the arrivals above. Each corner's view adds that corner's arrival to every input
delay and subtracts it from every output delay, the maximum and the minimum alike, so the
minimum input delay is the arrival and the minimum output delay its negative. The table gives
the maximum delays of release 2.2's functional SDC views, rounded to 0.1 ps. Every port of a
group has the same delay in each view.

.. list-table:: Functional port delays from the clock pin, maximum
   :header-rows: 1
   :widths: 16 12 36 36

   * - Ports
     - Corner
     - Input
     - Output
   * - ``s_axis_*``
     - SS, TT, FF
     - 640.0, 568.2, 531.1 ps
     - 26.0, 97.8, 134.9 ps
   * - ``m_axis_*``
     - SS, TT, FF
     - 603.0, 531.2, 494.1 ps
     - -11.0, 60.8, 97.9 ps
   * - ``pt_*``
     - SS, TT, FF
     - 714.0, 642.2, 605.1 ps
     - 100.0, 171.8, 208.9 ps
   * - ``ahb_*``
     - SS, TT, FF
     - 1,574.1, 1,486.2, 1,434.8 ps
     - 775.9, 863.8, 915.2 ps


Margins for the chip's timing
-----------------------------

The block's own timing against the port budgets leaves the slack below, in functional mode, with
setup at the slow corner and hold at the fast corner (``make port-slack`` on release 2.2's
layout in ``build/flow/final``, with the flow's extraction). A chip whose interface paths take
less than the budgets gains the difference, and one whose paths take more loses it. The least
setup slack at a port is at ``pt_in`` and at the frame stream inputs, within a few ps of the
block's worst setup path inside, so the neighbours must keep to their 407 ps and 333 ps. Flat
timing of the chip sees the block's boundary with the chip's own clock tree and wires, and can
read the hold slack inside the block a few ps lower than the block's own timing does. The
smallest hold slacks below, at the AHB-Lite inputs, at the frame stream inputs, ``pt_in`` and
``m_axis_tready``, and inside the block, are the ones for the chip's flat timing to confirm.

.. list-table:: Worst slack at the port groups, functional mode
   :header-rows: 1
   :widths: 50 25 25

   * - Paths
     - Setup at SS
     - Hold at FF
   * - Frame stream inputs (``s_axis_tdata``, ``tvalid``, ``tlast``)
     - +21.3 ps
     - +19.0 ps
   * - ``s_axis_tready``
     - +94.9 ps
     - +75.0 ps
   * - Result stream outputs (``m_axis_tdata``, ``tvalid``, ``tlast``)
     - +79.3 ps
     - +44.2 ps
   * - ``m_axis_tready``
     - +107.4 ps
     - +22.2 ps
   * - ``pt_in``
     - +17.7 ps
     - +19.6 ps
   * - ``pt_out``
     - +75.7 ps
     - +48.3 ps
   * - AHB-Lite inputs
     - +872.0 ps
     - +10.9 ps
   * - AHB-Lite outputs
     - +948.5 ps
     - +48.1 ps
   * - Whole block, all paths
     - +15.1 ps
     - +7.8 ps

Whole sign-off run 8 on release 2.2's layout (verdict PASS) gives the block's worst slack over
all paths in functional mode at each corner, from its own extraction of the layout. The path
names are those of its slack check (``report.json`` of the run). The worst setup path at SS runs
from a bank's read register into the column projection (``u_bank[2].rd_data[40]`` to
``u_colproj.quad_sum[5][0][9]``), and at TT and FF the worst setup paths run from ``pt_in`` into
stage 1 of the pass-through bus. The worst hold path at FF is a scan hop inside ``u_period``
(``u_col.op_b[31]`` to the scan input of ``u_col.op_b[26]``). The sign-off's extraction reads
3.4 ps more setup slack at SS than the flow's extraction in the table above, and the same hold
slack at FF within 0.1 ps. Flat timing of the chip may read
hold inside the block a few picoseconds worse than the block alone, which the hold slack at FF
below leaves room for. The AHB-Lite hold paths are the ones for the chip to confirm first.

.. list-table:: Sign-off slack over all paths, functional mode
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slack
     - SS
     - TT
     - FF
   * - Setup
     - +18.5 ps
     - +91.3 ps
     - +119.6 ps
   * - Hold
     - +23.1 ps
     - +13.1 ps
     - +7.7 ps


Timing with the SDC views
-------------------------

The SDC views and the block's own constraints set the same port budgets, but count them from
different clock times. The constraints count each budget from the clock arrival at one register,
the one whose arrival lies nearest the mean, and the timer applies on-chip variation to that
arrival. An input is launched at the late arrival for a maximum delay and at the early arrival for
a minimum delay. An output is captured at the early arrival for a maximum delay and at the late
arrival for a minimum delay, with credit for the clock path that the reference register shares
with the launching register. The views count each budget from the clock pin, with the mean
arrival at their corner added, and without variation. The chip times the block at each corner
with the SDC views of that corner, for setup and hold alike.

``make view-timing`` checks this. It times the routed layout in the router's timer with each
SDC view and with the constraints of the same mode, at the view's corner, and takes the worst
setup and hold path of each port group, of the resets and of the register-to-register paths. It
times the view's worst path with the constraints as well, and removes from the difference the
part that the two clock references explain, from the reference register's arrivals and the
credit that the timer reports and the mean arrivals written in the view. The remainder must be
within 1 ps, and the mean arrivals in each view must match those of the layout at the view's
corner within 1 ps. The check fails on a larger remainder, on a view of another corner, on a
timed group without a path, on a path where the constraints time none, and on any line of the
timer's output that it cannot read.

On release 2.2's layout and views (``make view-timing`` on ``build/flow/final``) the check
passes: all 132 group sides agree after the reference term with remainders below 0.01 ps, and the
mean arrivals in the views agree with those of the layout within 0.01 ps. The slacks of each group
on that layout are in the check's output and are not repeated here. The tables below are release
1.2's.

On the final layout of release 1.2 with the views built from it, ``make view-timing`` passed in
under a minute (24 timing sessions, two at a time with two threads each). All 132 group sides,
in both modes at SS, TT and FF, agree after the reference term with remainders below 0.01 ps,
and the mean arrivals in the views agree with those of the layout within 0.01 ps. The worst
slacks follow, in ps, with the constraints first and the view second.

.. list-table:: Worst slack, functional mode, constraints / view
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Paths
     - Setup at SS
     - Hold at SS
     - Setup at TT
     - Hold at TT
     - Setup at FF
     - Hold at FF
   * - Frame stream inputs
     - +22.6 / +45.6
     - +43.8 / +66.9
     - +120.8 / +138.8
     - +26.4 / +44.4
     - +172.6 / +186.6
     - +18.2 / +32.2
   * - ``s_axis_tready``
     - +47.1 / +54.8
     - +155.3 / +162.9
     - +149.0 / +156.0
     - +104.2 / +111.1
     - +209.2 / +214.2
     - +73.5 / +78.5
   * - Result stream outputs
     - +109.5 / +117.1
     - +67.1 / +74.7
     - +202.5 / +209.4
     - +41.3 / +48.2
     - +257.1 / +262.1
     - +26.1 / +31.1
   * - ``m_axis_tready``
     - +157.6 / +180.6
     - +35.9 / +58.9
     - +232.2 / +250.2
     - +25.8 / +43.8
     - +269.9 / +284.0
     - +18.8 / +32.8
   * - ``pt_in``
     - +83.6 / +106.7
     - +50.4 / +73.4
     - +151.8 / +169.8
     - +30.4 / +48.4
     - +184.7 / +198.7
     - +19.3 / +33.4
   * - ``pt_out``
     - +92.0 / +105.0
     - +64.1 / +77.1
     - +157.8 / +168.3
     - +39.7 / +50.3
     - +197.9 / +205.7
     - +24.9 / +32.7
   * - AHB-Lite inputs
     - +864.2 / +888.3
     - +34.8 / +58.9
     - +955.9 / +972.9
     - +19.0 / +36.0
     - +1,006.4 / +1,019.2
     - +9.9 / +22.7
   * - AHB-Lite outputs
     - +959.2 / +939.0
     - +92.4 / +75.5
     - +1,068.8 / +1,054.8
     - +61.9 / +50.4
     - +1,131.0 / +1,120.5
     - +44.2 / +35.9
   * - ``rst_n``, ``hresetn``
     - +732.0 / +732.0
     - no check
     - +735.5 / +735.5
     - no check
     - +737.1 / +737.1
     - no check
   * - ``scan_in``
     - +535.6 / +535.6
     - no check
     - +598.1 / +598.1
     - no check
     - +631.2 / +631.2
     - no check
   * - ``scan_out``
     - +500.5 / +500.5
     - no check
     - +573.5 / +573.5
     - no check
     - +616.3 / +616.3
     - no check
   * - Register to register
     - +14.9 / +14.9
     - +21.1 / +21.1
     - +218.0 / +218.0
     - +13.0 / +13.0
     - +310.0 / +310.0
     - +7.3 / +7.3

.. list-table:: Worst slack, scan shift, constraints / view
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Paths
     - Setup at SS
     - Hold at SS
     - Setup at TT
     - Hold at TT
     - Setup at FF
     - Hold at FF
   * - Frame stream inputs
     - +2,614.9 / +2,637.9
     - +43.8 / +66.9
     - +2,713.1 / +2,731.1
     - +26.4 / +44.4
     - +2,764.9 / +2,778.9
     - +18.2 / +32.2
   * - ``s_axis_tready``
     - +2,639.4 / +2,647.1
     - +155.3 / +162.9
     - +2,741.3 / +2,748.3
     - +104.2 / +111.1
     - +2,801.5 / +2,806.5
     - +73.5 / +78.5
   * - Result stream outputs
     - +2,664.8 / +2,672.4
     - +67.1 / +74.7
     - +2,757.8 / +2,764.7
     - +41.3 / +48.2
     - +2,812.4 / +2,817.4
     - +26.1 / +31.1
   * - ``m_axis_tready``
     - +2,712.9 / +2,735.9
     - +35.9 / +58.9
     - +2,787.4 / +2,805.4
     - +25.8 / +43.8
     - +2,825.2 / +2,839.3
     - +18.8 / +32.8
   * - ``pt_in``
     - +2,749.9 / +2,772.9
     - +50.4 / +73.4
     - +2,818.1 / +2,836.1
     - +30.4 / +48.4
     - +2,850.9 / +2,865.0
     - +19.3 / +33.4
   * - ``pt_out``
     - +2,758.3 / +2,771.3
     - +64.1 / +77.1
     - +2,824.1 / +2,834.6
     - +39.7 / +50.3
     - +2,864.2 / +2,872.0
     - +24.9 / +32.7
   * - AHB-Lite inputs
     - +2,614.2 / +2,638.3
     - +34.8 / +58.9
     - +2,705.9 / +2,722.9
     - +19.0 / +36.0
     - +2,756.4 / +2,769.2
     - +9.9 / +22.7
   * - AHB-Lite outputs
     - +2,559.2 / +2,539.0
     - +92.4 / +75.5
     - +2,668.8 / +2,654.8
     - +61.9 / +50.4
     - +2,731.0 / +2,720.5
     - +44.2 / +35.9
   * - ``rst_n``, ``hresetn``
     - +4,991.3 / +4,991.3
     - no check
     - +4,994.9 / +4,994.9
     - no check
     - +4,996.4 / +4,996.4
     - no check
   * - ``scan_in``
     - +2,712.0 / +2,735.0
     - +34.1 / +57.2
     - +2,784.4 / +2,802.4
     - +28.7 / +46.7
     - +2,804.6 / +2,818.7
     - +22.9 / +36.9
   * - ``scan_out``
     - +2,695.5 / +2,703.1
     - +63.9 / +73.2
     - +2,778.7 / +2,785.7
     - +27.9 / +45.9
     - +2,838.6 / +2,832.7
     - +4.4 / +18.4
   * - Register to register
     - +2,232.3 / +2,232.3
     - +21.1 / +21.1
     - +2,318.8 / +2,318.8
     - +13.0 / +13.0
     - +2,328.4 / +2,328.4
     - +7.3 / +7.3

Each difference has the cause given above, and is the same in both modes. The views give the
inputs more slack than the constraints, for setup and hold alike, by the late arrival of the
reference register less the mean: 23.0 ps (``clk``) and 24.1 ps (``hclk``) at SS, 18.0 ps and
17.0 ps at TT, 14.0 ps and 12.8 ps at FF. They give ``s_axis_tready`` and the result stream
7.6 ps, 6.9 ps and 5.0 ps more at SS, TT and FF, ``pt_out`` 13.0 ps, 10.6 ps and 7.9 ps more, and
the AHB-Lite outputs between 8.3 ps and 20.1 ps less. For the outputs the term is the mean less
the early arrival and less the credit of each launching register. In every group the worst path
with the view is the same as with the constraints, except the hold of ``scan_out`` in scan shift
at SS, where the view's worst path has +65.6 ps with the constraints against the constraints'
own worst of +63.9 ps. The resets and the scan ports in functional mode have a maximum delay that
counts from no clock, and agree exactly, as do the register-to-register paths. ``scan_en`` is
held by case analysis and has no path with either. In scan shift the smallest hold slack at a
port is that of ``scan_out`` at FF, +4.4 ps with the constraints and +18.5 ps with the view, from
an ``hclk`` flip-flop at the end of its chain in release 1.2. In release 2.2 every chain ends on a
``clk`` flip-flop (section Scan).

The views of release 1.1 held one arrival for each side, that of SS in every maximum delay and
that of FF in every minimum delay, and gave the block's slack for setup at SS and hold at FF only.
Timed on release 1.1's layout for hold at SS they read -28.0 ps to -102.9 ps on the input groups,
where the block's own hold slack was +24.0 ps or more. On release 1.2 the view of SS gives the
AHB-Lite inputs +58.9 ps of hold at SS.

The slacks of the constraints in this section are those of the router's timer. For outputs
they are lower than those of OpenSTA, which the sign-off command and ``make port-slack`` use,
because OpenSTA captures an output at the late arrival of the reference register for setup and
at the early arrival for hold, without credit. On release 1.2's layout the ``pt_out`` setup slack
at SS was +92.0 ps here and +128.0 ps with ``make port-slack``.

The check was seen to fail on a view with one wrong delay. ``make view-timing-fault`` copies the
functional view of TT with the minimum input delay of ``pt_in[210]`` lowered by 50 ps and runs
the check on it in functional mode at TT. On the final layout of release 1.2 it failed as it
must::

    make view-timing-fault

    func  TT     pt_in          min       30.40     14.68     46.68     +18.00    -50.00  FAIL
    FAIL: func TT pt_in min: the view differs by -50.00 ps beyond the reference term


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
low for at least 8 ``clk`` cycles plus 4 ``hclk`` cycles, with both clocks running: 15.4 ns
(15.9 ns at 1.35 GHz) in functional operation and 60 ns in scan shift. The two can be asserted and released in any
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

After both resets have ended, the fabric holds its defaults (``CTRL.enable`` = 0,
``THRESH`` = 0x10) and sends them to the core. The input takes no frame until software writes
``CTRL.enable`` = 1 (release 1.3; release 1.2 reset the enable to 1 and opened the input without
any register access).

To set the threshold or the enable:

#. Write ``THRESH`` or ``CTRL``.
#. Read ``STATUS`` until ``config_pending`` is 0.
#. Frames that start after that read use the new value.

A write of ``CTRL.enable`` = 0 lets the frame in progress finish and stops the input before the
next frame. After a fabric reset alone, ``CTRL`` and ``THRESH`` are back at their defaults, with
the enable at 0: software writes ``CTRL.enable`` = 1 again, and ``THRESH`` if another value is
wanted, before the next frame. After a core reset alone no write is needed: the fabric resends
the values that it holds, and the input opens when they arrive if the enable is 1.

From release 2.1 (change request CR-2), a fabric reset alone also clears the core's copy of the
enable: no first beat is taken at a ``clk`` edge later than 3 ``hclk`` plus 6 ``clk`` cycles
after ``hresetn`` falls (11.5 ns at 400 MHz and 1.5 GHz), whether ``hresetn`` is still low,
released, or followed by the fabric's resend of the defaults, until software writes
``CTRL.enable`` = 1 after the release and the write has reached the core (a read of ``STATUS``
that returns ``config_pending`` at 0, issued after the write). The bound lies inside the minimum
reset length, so it falls while ``hresetn`` is still low. A frame whose first beat was taken
before it runs to its result with its own threshold; the core keeps its threshold, counts and
frame number. A chip that must take no frame at all across a fabric reset still holds the
stream's ``tvalid`` low from before ``hresetn`` falls up to that bound.

Up to release 2.0 the core kept the configuration word it last received until the fabric's
resend arrived: with the banks free and the enable written 1 before, a first beat offered while
``hresetn`` was low, or within about 19 ns after its release at 1.5 GHz, could still start a
frame (design review, finding EC-3).

``FRAMES[31:16]`` counts framing errors up to 65,535 and holds that value until the next core
reset (release 1.3; release 1.2 counted modulo 65,536). ``FRAMES[15:0]`` counts results modulo
65,536, the frame number of the next result.

``FRAMES`` and ``LAST`` are updated by the core through a crossing, one register at a time as seen
by the bus. To read a matching pair, read ``FRAMES``, ``LAST`` and ``FRAMES`` again, and keep the
pair if both ``FRAMES`` values are equal and neither ``core_rst`` nor ``fab_rst`` was 1 from 8
``hclk`` cycles plus 4 ``clk`` cycles before the first read's address phase until the last read
ended.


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
a tester period later, which covers the skew between the two trees. In release 2.2 the four
such chains start on ``hclk`` flip-flops and end on ``clk`` flip-flops, so every ``scan_out`` is
launched by ``clk``.

.. list-table:: Chains with a lockup latch
   :header-rows: 1
   :widths: 20 30 20 30

   * - Chain
     - Flip-flops from ``scan_in``, then
     - Latch, clocked by
     - Flip-flops up to ``scan_out``
   * - 11
     - 23 ``hclk``
     - ``scan_lockup_11_0``, ``hclk``
     - 699 ``clk``
   * - 12
     - 52 ``hclk``
     - ``scan_lockup_12_1``, ``hclk``
     - 670 ``clk``
   * - 13
     - 34 ``hclk``
     - ``scan_lockup_13_2``, ``hclk``
     - 688 ``clk``
   * - 18
     - 2 ``hclk``
     - ``scan_lockup_18_3``, ``hclk``
     - 720 ``clk``

The other 20 chains hold ``clk`` flip-flops alone. In release 2.2 chains 0 to 10 hold 723
flip-flops and chains 11 to 23 hold 722, 17,339 in all, besides the four latches. The chains and
their order are those that the flow wrote with release 2.2's layout (``scan_chains.txt`` of
``make flow-final``). A shift simulation through every chain of release 2.2's final netlist
passes (``make chain-flush`` on the netlist of ``build/flow/final``: ``CHAIN FLUSH PASS: 24
chains, 256 bits compared on each``).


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



Spare cells
-----------

Since release 1.2 the block holds 153 islands of spare cells, so that a change of function or a
timing fix inside the block can be made in the metal and via layers alone, once the base layers
of the chip are made. Every island holds the same 20 cells: two INVx2, one INVx4 (SLVT), one
BUFx2, one BUFx4 (SLVT), two NAND2x1, two NOR2x1, one AO21x1, one OA21x2, one XOR2x1, one
XNOR2x1, one AO22x1 (with an inverter, the 2:1 multiplexer), one AND4x1, one scan flip-flop
SDFHx1, one TIEHIx1, and three TIELOx1 that tie the 35 inputs low. All cells without a note are
LVT. The islands stand on a grid of 22 um pitch over the standard-cell area, the central third
included, and in the channels between the frame banks. In release 2.2 every flip-flop of the
block has a spare of each kind within 22.9 um (Manhattan distance between cell centres; the
plan's bar is 25 um), and the spares take 312.3 um², 2.12% of the 14,731.5 um² of the other
standard cells, taps and fill aside (``make spare-check`` on release 2.2's layout). On release
1.2's layout they leaked about 9 uW at TT (whole sign-off run 4).

A spare is free while all its inputs are on its own island's tie nets
(``spare_iCC_RR_tieN``) and its output is open. Cell names are ``spare_iCC_RR_KIND_N``, with the
kind as the cell name without its library suffix (``spare_i07_05_NAND2x1_1``). A change that
uses a spare takes its input pins off the tie net, clears the cell's dont_touch, and renames it
with the prefix ``eco_``. A spare flip-flop is clocked from a leaf net of the clock and gate of
the registers that it works with, one whose sinks have at least 5 ps of hold slack at FF, and
is stitched into its stripe's scan chain after the flip-flop before it. The delay that a spare
adds at SS, 60 to 83 ps at 25 um and 31 to 48 ps at 11 um for a two-input gate with its wires,
is given by kind in the plan (section Spare cells). A path with less slack than that needs a
change in the base layers.

The free spares are in no scan chain and on no clock net, and their outputs drive nothing, so
the function, the timing views and the scan chains are those of the design without them. The
hand-off netlist contains them, and an equivalence check of the chip sees them as cells without
a load. ``make spare-check`` checks them on the final layout.

Release 2.2 uses none of them: its 153 islands hold 3,060 spares, all free, placed anew with
the layout. Release 2.1 used one of them (section Release 2.1: change request CR-2), the
``AO21x1`` of island i07_00, and left 3,059 free; every flip-flop was still within 22.9 um of a
free spare of each kind (``make spare-check`` on that layout). Release 2.0 placed its islands
anew, with every spare free.

Release 1.3 used 14 of them (section Release 1.3: change request CR-1) and left 3,046 free.
Near the three islands that it took, a flip-flop was up to 33.2 um from a free ``AO21x1``,
32.6 um from a free ``AND4x1`` or ``OA21x2`` and 32.0 um from a free ``NOR2x1``; every other
kind was within 22.4 um of every flip-flop.


Release 1.3: change request CR-1
--------------------------------

Change request CR-1 changes two points of the function (Gonbad-ADR interface specification,
section Change record), and release 1.3 makes them in the metal and via layers of release 1.2:

* ``CTRL.enable`` resets to 0. After ``hresetn``, alone or with ``rst_n``, software writes
  ``CTRL.enable`` = 1 before the input takes a frame (section Configuration).
* ``FRAMES[31:16]`` counts framing errors up to 65,535 and holds there until the next core reset;
  ``FRAMES[15:0]`` still counts results modulo 65,536.

The layout is release 1.2's with 14 spare cells of the islands i07_00, i08_00 and i08_01 wired
into the netlist and renamed ``eco_...``, and 40 nets routed again on M2 to M4, all of them
within 30 um of the islands (plan, section Change request CR-1 in metal; runs, change in
metal). No cell was added, removed, moved or resized, and the pins, outline, clock tree and power
grid are release 1.2's. The masks that differ from release 1.2's are V1, M2, V2, M3, V3 and M4;
every other mask, M1 and the base layers included, is the same. A chip that already holds
release 1.2 takes release 1.3 by making those six masks anew.

For the chip, the abstract is the same as release 1.2's (the pins are written in another order;
``make eco-lef-compare``). The Liberty and SDC views are rebuilt from the changed layout; the
ports' timing is that of release 1.2 within the tolerances of the views (section Timing with the
SDC views). The hand-off netlist holds the 14 used spares as logic and the change's gates by
their ``eco_`` names, and it is proved equal to the change's RTL (``make eco-equiv``). The 24
scan chains are unchanged. The targets named in this section belong to the tree of release
1.3's release commit, 4702345, and are not part of the current tree.


Release 2.0: the speed grade of 1.5 GHz
---------------------------------------

Release 2.0 replaces release 1.3 in place. What changes for the chip:

* The core clock ``clk`` runs at 1.5 GHz (666.7 ps) in functional operation, with the same
  uncertainty (25 ps setup, 8 ps hold) and the same 5% OCV; the chip's clock to the block must be
  defined at that period. The port budgets stay in picoseconds (frame stream 333 ps, pass-through
  407 ps, result stream 296 ps, AHB-Lite 1.25 and 1.1 ns), so the block's own share of each port
  path shrinks by 74 ps (plan, section Port budgets). The layout was closed again within these
  shares. Section Margins for the chip's timing gives the slack that release 2.2 leaves at the
  ports.
* The views are rebuilt from release 2.0's layout: the Liberty models at SS, TT and FF and the SDC
  of each mode at each corner (section Timing with the SDC views), with the checksums of the
  release notes. The minimum reset length is 15.4 ns at 1.5 GHz (section Resets).
* Power and IR drop rise with the core clock. Whole sign-off run 6 on release 2.0's layout read
  198.3 mW (``power_mw``, of which 41.05 mW in the standard cells) and a drop of 1.83% on VDD
  and 2.14% on VSS at 1.5 GHz. Section Power gives release 2.2's figures and the drop that they
  leave to the chip over the block.
* Latency: a frame's result comes one core cycle later (44,028 cycles a frame in the testbench's
  workload against 44,027), and the status word after a framing error one core cycle later; no
  bound of the interface specification changes (its section Change record).

What does not change: the outline (die 311.472 x 222.480 um), every pin in its place (``make
pin-check`` against release 1.3's pin list), the register map, the function (release 1.3's, with
change request CR-1), the fabric clock at 400 MHz, and scan shift at 200 MHz on 24 balanced
chains (stitched again by the flow, so the chains' contents differ; the hand-off netlist gives
them). The layout is a new one: every mask differs from release 1.3's.


Release 2.1: change request CR-2
--------------------------------

Change request CR-2 changes one point of the function (Gonbad-ADR interface specification,
section Change record), and release 2.1 makes it in the metal and via layers of release 2.0:

* A fabric reset clears the core's copy of ``CTRL.enable``. What software and the chip may rely
  on after ``hresetn``: no first beat is taken at a ``clk`` edge later than 3 ``hclk`` plus 6
  ``clk`` cycles after ``hresetn`` falls (11.5 ns at 400 MHz and 1.5 GHz, inside the minimum
  reset length of 15.4 ns), until ``CTRL.enable`` is written 1 after the release and the write
  has reached the core; a frame that started before the bound runs to its result. Software
  writes ``CTRL.enable`` = 1 after a fabric reset, as from release 1.3 on (section
  Configuration); no further register access is needed.

Everything else stays as in release 2.0: ports, clocks, port budgets, cycle counts (44,028 a
frame in the testbench's workload), results, register map, outline and pins. The layout is
release 2.0's with one spare cell of island i07_00 (``AO21x1``) wired into the netlist and
renamed ``eco_i07_00_AO21x1_0``, and four nets routed again on M2 to M4, all within 20 um of it
(plan, section Change request CR-2 in metal; runs, change request CR-2 in metal). No cell was
added, removed, moved or resized, and the pins, outline, clock tree and power grid are release
2.0's. The masks that differ from release 2.0's are V1, M2, V2, M3, V3 and M4; every other mask,
M1 and the base layers included, is the same. A chip that already holds release 2.0 takes
release 2.1 by making those six masks anew.

For the chip, the abstract holds release 2.0's pins with the same shapes (``make pin-check``;
VDD and VSS are now written first). The Liberty and SDC views are rebuilt from the changed
layout; the ports' timing is release 2.0's within the re-extraction around the four nets (the
SDC views' ``hclk`` latency at SS 363.1232 ps against 363.1144 ps). The hand-off netlist holds
the used spare as logic by its ``eco_`` name, and it is proved equal to the change's RTL in two
steps (``make eco-equiv``). The 24 scan chains are unchanged. Power and IR drop were release
2.0's (section Release 2.0: the speed grade of 1.5 GHz; whole sign-off run 7 read the same
figures).

The change's scripts and patches (``eco/``) and its sign-off configuration
(``signoff/gonbad_adr_cr2.toml``) run in a checkout of commit 37f5f34, where ``make eco-final``
builds release 2.1's layout in ``build/eco/final`` and ``make eco-views`` its views. From release
2.2 on nothing in the build uses them, and these targets are not part of the current tree.


Release 2.2: a new layout with CR-2 in the RTL
----------------------------------------------

Release 2.2 replaces release 2.1 in place. Its RTL holds change request CR-2, which release 2.1
made in metal, and one correction of ``STATUS``, and the flow lays the block out anew from it
(``make flow-final``, in ``build/flow/final``; DEF SHA-256 ``75a420b8...``). Whole sign-off run
8 on that layout and the committed views ended in PASS. What changes for the chip:

* The layout is a new one: the cells are placed and routed anew, so the base layers and the
  signal layers differ from release 2.1's and release 2.0's, and the chip takes a full mask set.
  The M8 and M9 grid follows the same script and floorplan; it was not compared shape by shape.
* The views are rebuilt from release 2.2's layout (section Views). Sections Clocks, Port timing,
  Margins for the chip's timing, Power, Scan and Spare cells give release 2.2's figures.
* ``STATUS.config_pending`` reads 1 in every ``hclk`` cycle in which either domain is in reset as
  seen on ``hclk``, including the first cycle in which ``STATUS.core_in_reset`` reads 1. In
  release 2.1 a read in that cycle returned 0x0000_0002, with ``config_pending`` at 0, against the
  register map of the interface specification (its section Change record).
* A fabric reset clears the core's copy of ``CTRL.enable``, with the same bound as in release 2.1
  (section Configuration). The change is now part of the RTL and is laid out with the rest of the
  block, and no spare cell carries it.

Software written for release 2.1 needs no change: the sequences of section Configuration hold as
they stand.

What does not change: the function that the interface specification defines, the register map,
the ports and every pin in its place (``make pin-check`` against release 1.3's pin list: 851
pins, 935 shapes), the outline (die 311.472 x 222.480 um), the clocks, the port budgets, the
cycle counts (44,028 cycles a frame in the testbench's workload) and scan shift at 200 MHz on 24
chains, stitched again by the flow, so the chains' contents differ (section Scan). No spare cell
is used (section Spare cells), and the hand-off netlist holds no ``eco_`` cell.


Release 2.3: clock-to-output arcs from flat timing
--------------------------------------------------

Release 2.3 replaces release 2.2 in place. Its layout is release 2.2's: ``make flow-final`` gives
the same DEF and netlist byte for byte, and the SPEF, LEF and SDC views are release 2.2's byte for
byte. Whole sign-off run 9, by ``make signoff`` in a clean checkout, signed it off with the new
views, and the project's own checks passed after it. What changes for the chip:

* The three Liberty views. Their clock-to-output tables are written from flat timing of the
  layout (section Views): at no clock slew and the port's own net alone, the late arcs lie 0.23 to
  1.20 ps earlier than release 2.2's at SS, 0.30 to 0.69 ps at TT and 0.30 to 0.52 ps at FF, and
  the early arcs move by -0.01 to +0.08 ps; each table holds eight loads, where release 2.2's held
  four to eight. The transition tables, the inputs' setup and hold arcs, the clock pins' arcs and
  every pin's capacitance and limits are release 2.2's.
* The interface specification states the condition under which a pair of ``FRAMES`` and
  ``LAST`` reads matches across a core reset (its sections Status and Change record; section
  Configuration here). The block's behaviour is release 2.2's.

What does not change: everything else, the figures of section Release 2.2: a new layout with CR-2
in the RTL among it.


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

The specification's limit is a static drop of 3% of the supply on each rail, from the chip's supply
to the cells, and the drops of the chip and the block add. With ideal supplies at the bumps the
block drops 1.82% on VDD and 2.22% on VSS at 197.9 mW on the testbench's workload at TT, with the
core clock at 1.5 GHz (release 2.2, whole sign-off run 8). That power is the sign-off's
``power_mw``, which counts the SRAM macros twice: its macro power, 157.0 mW, is the power of the
SRAMs' own Liberty views plus the estimates for the SRAMs, those of the statement of work scaled to
1.5 GHz (4.444 mW a frame bank, 1.667 mW the template bank and each period buffer). The standard
cells take 40.86 mW (``power_mw`` less ``macro_power_mw``). Both the power and the drop figures
include both SRAM figures, the views' own power and the estimates; the drop with the estimates alone
standing for the SRAMs was not analysed. The block therefore takes up to 2.22% of the 3% on each
rail, and the chip's package, bumps and own distribution must hold their drop at the bumps over the
block within 0.78% (5.5 mV at 0.70 V). With the bump array 12.5 um off in both directions the
block took up to 2.5% on an earlier layout (runs, power).
