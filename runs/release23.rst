Release 2.3: the Liberty views' clock-to-output arcs from flat timing
=====================================================================

Release 2.2's slow Liberty view failed ``make liberty-check-SS``: on the late arc of
``ahb_hrdata[0]`` it was 1.51 ps slower than flat timing at the 5 fF of the constraints, over the
bar of 1.50 ps, and 1.63 ps slower at its table point of 5.5346 fF. Release 2.3 keeps release
2.2's layout and writes the views' clock-to-output tables from flat timing. The figures below
come from release 2.2's layout (``make flow-final`` at 3903d3b, DEF ``75a420b8...``) unless a
paragraph names another one. The comparisons in sections The cause and The first mend were made
with scripts outside the repository (laypnr and OpenROAD sessions on ``build/flow/final``); the
checks named are the Makefile's.

The cause
---------

The views are written by laypnr (``write_timing_model`` in ``flow/views.tcl``); ``make
liberty-check`` times the layout flat in OpenROAD. On the failing arc the 1.51 ps at 5 fF are
three parts, all at SS and derated by the check's 1.05:

==========================================================  ==========
Part                                                        ps
==========================================================  ==========
The writer's arc above laypnr's own flat arrival            +1.20
laypnr's flat arrival above OpenROAD's (716.65 to 716.22)   +0.43
The view's straight line between 0 and 5.5346 fF            -0.12
Sum, as ``make liberty-check-SS`` found                     +1.51
==========================================================  ==========

The writer's offset. In a laypnr session on the layout with the model's constraints, the
writer's late fall arc of ``ahb_hrdata[0]`` at no clock slew and the port's own net read
671.41 ps, and the flat arrival at that output under the same conditions (no external load, no
derate) 670.26 ps: 1.15 ps above, or 1.20 ps once derated. The writer's output did not change
when the constraints' loads and derates were taken out of its session, for the output arcs; its
input arcs did change. Over every output the same comparison gave, at SS:

======================================  ====================  ====================
Outputs                                 Late arcs, ps         Early arcs, ps
======================================  ====================  ====================
``clk`` outputs (323, both edges)       +0.23 to +0.47        -0.06 to -0.05
``hclk`` outputs (34, both edges)       +0.37 to +1.20        -0.01 to +0.01
======================================  ====================  ====================

The ``scan_out`` ports were left out of this table, since their constraints ignore the clock's
latency; the views' logs below include them. The offset is the same at every point of one table:
with a clock slew of 80 ps at the clock ports it moved by -0.01 to +0.01 ps, and at the second
load of each output's late fall table by -0.01 to +0.01 ps. It grows with the path: on the AHB-Lite
side 0.37 to 0.39 ps on ``ahb_hreadyout`` and ``ahb_hresp``, 0.92 to 1.20 ps on the 32 bits of
``ahb_hrdata``, whose paths run through the address decode. A small netlist timed with the same
libraries gave 0.00 ps for a flip-flop that drives the output, +0.09 ps with one buffer after it,
+0.02 to +0.04 ps with two inverters, and +0.18 to +0.24 ps with twelve inverters of fanout three
and a buffer.
The writer's source is not on this machine, so the mechanism inside it was not read.

On release 2.1's layout (rebuilt at 37f5f34) the same writer gave ``ahb_hrdata[0]`` offsets of
1.13 ps on the late fall arc and 1.22 ps on the late rise arc, so the offset on this output did not
grow with release 2.2. What changed is the path: release 2.1's latest fall ran from
``u_ahb.addr[11]`` through the address decode (an AND3 with 17 loads and a slew of 95 ps), release
2.2's runs from the fabric reset synchroniser ``u_fab_rst_sync.rst`` through a net of 13 loads with
a slew of 107 ps and an inverter with five loads (69 ps), and on that path the two timers differ
by 0.43 ps. The writer's offset took 1.20 ps of the bar of 1.50 ps, and the new path's timer
difference the rest.

The writer's loads. Each of the writer's tables keeps some of the loads of the output's axis:
the late fall arc of ``ahb_hrdata[0]`` kept 0, 5.5346, 45.8546 and 91.9346 fF of eight. The delay
bends with the load, so the straight line between two kept loads lies below it: at the second load
of each output's late fall table, tables that did not keep that load were up to 0.57 ps faster
than flat timing at SS.

The first mend
--------------

The first mend shifted each clock-to-output table by its offset alone. ``make liberty-check`` on
those views: SS passed (faster by at most 0.55 ps, slower by at most 0.40 ps), TT passed (0.18 and
0.28 ps), FF failed::

    pt_out[255]            clk    max       282.59     282.33      -0.26    0.000      -0.26
    FAIL: the view is faster than flat timing by up to 0.26 ps, over 0.25 ps

laypnr's flat arrival on that arc at FF was 282.59 ps, the same as the check's, so all of the
0.26 ps was the view's interpolation between its kept loads, which the writer's offset had hidden
before.

The mend
--------

``flow/views.tcl`` writes each ``cell_rise`` and ``cell_fall`` table of every output's
clock-to-output arcs anew, at every corner (commit 1a3b070): at each load that any table of the
output holds (eight), the flat arrival of that edge, the latest for the late arc and the earliest
for the early one, with no clock slew and with the constraints' loads and derates taken out; and
at each further clock slew, the writer's own change from no clock slew. The transition tables, the
inputs' setup and hold arcs and the clock pins' arcs stay as the writer wrote them, and the SDC and
LEF views are byte for byte release 2.2's. The views' logs (``make views-only``, 18 s a corner on
4 threads, the same files on 6)::

    liberty_slow.log     flat tables: 762 max tables; the writer's offset 0.228 to 1.197 ps; at its own loads then within 0.096 ps
                         flat tables: 762 min tables; the writer's offset -0.083 to 0.005 ps; at its own loads then within 0.099 ps
    liberty_typical.log  flat tables: 762 max tables; the writer's offset 0.295 to 0.687 ps; at its own loads then within 0.010 ps
                         flat tables: 762 min tables; the writer's offset -0.049 to 0.005 ps; at its own loads then within 0.010 ps
    liberty_fast.log     flat tables: 762 max tables; the writer's offset 0.295 to 0.520 ps; at its own loads then within 0.010 ps
                         flat tables: 762 min tables; the writer's offset -0.008 to 0.005 ps; at its own loads then within 0.010 ps

``make liberty-check`` on the new views and release 2.2's layout, before the mend's commit:

======  ==================  ==================  ======================
Corner  Faster, largest     Slower, largest     Result
======  ==================  ==================  ======================
SS      0.25 ps (0.80)      0.43 ps (1.50)      pass (1.51 ps before)
TT      0.10 ps (0.60)      0.36 ps (1.00)      pass
FF      0.16 ps (0.25)      0.08 ps (0.75)      pass
======  ==================  ==================  ======================

At 5 fF the new views lie within 0.04 ps of laypnr's latest and earliest arrivals at the eight
outputs; the largest difference left is the timers' +0.43 ps on ``ahb_hrdata[0]``. ``make
liberty-check-fault`` still fails as it must (faster by 3.75 ps, slower by 2.74 ps on
``pt_out[0]``). The views load in OpenROAD and laypnr (``read_liberty`` of the three).

Sign-off and CI
---------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of f1891df, whose ``build/`` was a link
to an empty folder, rebuilt release 2.2's DEF, netlist and SPEF byte for byte and the committed
views, and ended with exit code 0 after 3 hours 31 minutes: whole sign-off run 9, ``SIGNOFF PASS
gonbad_adr_1500: 30 passed; not applicable: frozen, antenna, levels, record``, with run 8's
figures, and every own check of ``make checks`` passing, ``make liberty-check`` at SS, TT and FF
and ``make route-check`` among them (run record Whole sign-off runs, section Release 2.3). CI
(``.ci/run`` in a fresh clone with an empty home folder and a clean environment) passed at
1a3b070 in 56 minutes, its flow giving the same DEF byte for byte. No release run
(``SIGNOFF_FLAGS=--release``) was made.
