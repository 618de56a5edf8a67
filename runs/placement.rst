First placement and global route
================================

The full netlist of the first synthesis (93,052 cells with its port buffers, 19 macros) was
placed on the outline of the area table, 314.874 x 224.910 um of core, and routed globally.

Source: RTL at ecee146, constraints at bdf104e, synthesis at 8969f58, layout scripts at
ecfa60c. Commands, from the repository root::

    make synth
    make flow-clean flow-grt
    make flow-figures flow-image flow-check

The flow took 2 min 32 s on 6 threads (floorplan 16 s, placement 54 s, clock tree 17 s,
global route 12 s).

Placed timing
-------------

Setup at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, estimated parasitics, scan
flip-flops, clock gates, 5% derate and 25 ps uncertainty, from ``3_place_timing.rpt``::

    worst slack max 12.7
    tns max 0.0

The ten worst endpoints of ``clk``:

===============================================================  ========
Endpoint                                                         Slack ps
===============================================================  ========
u_period.u_row.g_mac[1].u_mac.part_low[23]                          12.67
u_ingest.sum1_quad[1][6]                                            12.77
u_period.u_col.g_mac[3].u_mac.part_low[23]                          12.94
u_period.u_row.g_mac[1].u_mac.part_low[24]                          13.13
u_period.u_col.g_mac[2].u_mac.part_low[17]                          13.26
u_ingest.sum1_quad[1][7]                                            13.31
u_period.u_col.g_mac[2].u_mac.part_high[22]                         13.46
u_period.u_row.g_mac[1].u_mac.part_low[25]                          13.54
u_period.u_row.g_mac[1].u_mac.part_low[26]                          13.54
u_period.u_col.g_mac[1].u_mac.part_low[19]                          13.58
===============================================================  ========

The worst paths are logic-bound: the first stage of the period estimator's 17 x 17 multipliers,
the input row sums straight from ``s_axis_tdata`` (333 ps of input delay), and the lanes' 8 x 8
products. ``hclk`` and the bounded crossings have over 500 ps of slack. The bank-to-lane paths
are not among the worst hundred.

Region densities
----------------

Cell area over free area of each region of the floorplan (``scripts/region_density.py``):

==============  ========  ==========  =======
Region          Free um2  Cells um2   Density
==============  ========  ==========  =======
north band        6644.6      1572.1    0.237
south strip       7056.3      1435.8    0.203
west group        5042.8       597.9    0.119
east group        5046.4       533.4    0.106
centre north     10851.8      5294.0    0.488
centre middle     1468.4       727.2    0.495
centre south     11172.8      6074.6    0.544
west corridor     1003.8       186.9    0.186
east corridor     1004.0       108.9    0.108
==============  ========  ==========  =======

Every region starts below the 60% density that the plan sets. The overall utilization is
56.7% of the core (``scripts/check_floorplan.py``).

Global route
------------

Overflowing gcell edges after the first global route (``scripts/congestion_count.py``, which
counts edges of the congestion report in each area):

====================  ========  ========  ========  ========
Area                  H gcells  H tracks  V gcells  V tracks
====================  ========  ========  ========  ========
whole die                  173       185         4         4
central third               92       101         4         4
network north edge          16        17         0         0
network south edge          41        48         2         2
west corridor               21        21         0         0
east corridor               37        39         0         0
====================  ========  ========  ========  ========

The gcells columns count overflowing gcell edges, the tracks columns the tracks over capacity. The overflow lies
on the mid-height line where the pass-through bus crosses the network, and at the mouths of
the two corridors. No edge is full on every layer, but detailed routing needs none at all, so
this is the first item for the routing stage. The congestion map and the placed picture of this
run were committed with its record (commit 0c2f700). ``grt_congestion.png`` and ``placed.png`` now show
the final 8-lane layout (runs, closure).

Runs that decided the floorplan
-------------------------------

These runs used the same netlist on a slightly smaller outline (311.472 x 222.480 um) while the
scripts were written.

=================================================  ============  ========
Change                                             Placed WNS    Overflow
=================================================  ============  ========
bank read registers held in the 6 um pin channels  -226 ps       1,407
bank read registers free                           -88 ps        252
setup repair after placement                       +10 ps        252
pass-through stage regions three times the flops   +13 ps        168
bus kept on M4 to M6 (plan)                        +13 ps        217
=================================================  ============  ========

Holding the frame banks' read registers in the channels beside the macro pins put them up to
140 um from the column adders, which add all 16 words in the next cycle, and the wires left
no room for the network. Left free, the placer puts them near the centre column and the pin
channels stay nearly empty (about 12% of the core). The plan's channel width is kept for the
wrapper pins' routing for now. A narrower channel needs its own run.

Not yet done at this stage: a designed clock tree (the stock tree builder ran), SRAM clock
pins, hold repair, zero overflow, detailed routing.
