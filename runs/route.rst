Routed layout
=============

The full netlist of the first synthesis was taken through the designed clock tree, global and
detailed routing, the ECO stage after routing, fill and the GDS merge::

    make synth
    make flow-clean flow-final

From the synthesized netlist to GDS the flow takes about 5 minutes on 8 threads (floorplan 8 s,
placement 32 s, clock tree 48 s, global route 18 s, detailed route with the ECO 32 s, final
report 15 s, GDS merge 25 s). Two clean runs gave the same figures.

Two layouts are recorded. Layout A (flow at 4d9eaa9) is the one that the first whole sign-off
run read. Layout B (flow at c406684) differs only in what that run called for: the tie cells
left on the scan outputs are removed, and the placement regions end before the hold repair of
the last ECO.

==========================================  ===============  ===============
Figure                                      Layout A         Layout B
==========================================  ===============  ===============
placed setup slack, ideal clocks (SS)       +11.6 ps         +11.6 ps
after the clock tree, setup and hold        +0.5, +5.3 ps    not recorded
global-route overflow                       0                0
router violations                           0                0
final setup WNS at SS (flow's extraction)   +6.8 ps          +2.3 ps
final setup TNS at SS                       0                0
hold violations (flow, both corners)        0                0
standard cells (no taps or fill)            113,431          not recorded
hold buffers                                8,868            not recorded
SLVT share                                  12.2%            not recorded
utilization (cells, taps, macros)           58%              58%
==========================================  ===============  ===============

Layout A was also timed by the sign-off command's slack, electrical and clocks checks::

    signoff run signoff/gonbad_adr.toml --only slack,electrical,clocks --out build/so_timing

All three passed: 42 of 42 slack items (setup at SS +6.75 ps, TT +106, FF +162; hold at FF
+1.0 ps, SS +21.4, TT +12.4, and the same hold figures in shift), 13 of 13 electrical items and
16 of 16 clock items (skew 49 ps, latency 386 ps, clock-pin slew at TT 25.9 ps, port skew
22.5 ps).

Global-route overflow went from 189 edges to 0 with four changes, each traced to its cause in
the congestion map: port buffers held in 5 um strips at the pins (each bus bit had crossed the
corridor mouth twice), cell density held at 30% during global placement where the corridor
crosses the centre column, a reserve of 0.10 in place of 0.25 on M4 and M6, and the trunk
buffers moved off the bus's path.

The die is 318.654 x 227.610 um (die_area_um2 72,528.8) around a core of 314.874 x 224.910 um.
