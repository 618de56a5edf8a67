Closure at 8 lanes
==================

The first 8-lane layout came from the 11-lane flow with the new outline (flow at acae4f8). Its
sign-off slack run passed, with setup +6.0 ps at SS and hold +7.2 ps at FF, and it held 7,428
hold buffers. The trial runs below each made one change on the run before and were judged by
the flow's final report and by the sign-off command's slack check alone
(``signoff run --only slack``). They ran in the working tree, so they name the change and not a
commit. Trial 6 is the flow at 78401bc, which reproduced it exactly (equal DEF), and the final
layout, trial 7, is the flow at 6d2c788.

Paths and causes
----------------

On the first layout the 20 worst setup paths at SS were of three kinds: the column adders, from
the frame banks' read registers to ``u_colproj.quad_sum``; the period estimator's multiply
pipeline (``u_period.*.part_low``, ``part_high``); and the frame inputs into the first row sums
of ``u_ingest``. The worst, +1.1 ps in the flow's own timing, launched from a bank read register
on the column's free-running tree, 386 ps after the clock edge, and was captured in ``u_colproj``
on its gated tree at 318 ps. Its clock paths part below the column branch, so the 5% on-chip
variation applies to about 250 and 185 ps of tree that the two do not share.

The trees were as deep as the deepest gated tree required: ``u_colproj`` and ``u_network`` had
five levels below their gates, because a few dozen of their registers (the period buffer's write
registers, the lane template registers) lie 100 um and more from the rest. Every other tree was
padded up to those, so each register's clock had about 90 ps of pad buffers.

The hold buffers are counted by class in runs/hold.rst. Two thirds sat on scan hops between two
clock gates' trees.

Trial runs
----------

Hold buffers are counted by ``scripts/hold_buffers.py``, the mean clock arrival is that of the
flow's final report at SS (late arrival, with the 5% derate), and the slacks are the sign-off
command's.

=====  ===========================================  =====  =======  =======  ======  ======  ======
Trial  Change                                       Hold   Cells    Mean ps  Spread  Setup   Hold
                                                    buf.                     ps      SS ps   FF ps
=====  ===========================================  =====  =======  =======  ======  ======  ======
0      first 8-lane layout                          7,428  100,028  352.9    38.3    +6.0    +7.2
1      scan chains ordered by clock gate            4,096  96,413   n/a      n/a     n/a     n/a
2      trim before the global-route repair, repair  3,092  95,998   359.4    43.8    +21.0   +7.6
       margin 15 ps, M8 and M9 mesh of runs/power
3      as 2, tree clusters of up to 40 sinks        3,319  96,636   367.1    37.6    n/a     n/a
4      as 2, SLVT trunk and tree buffers            2,444  95,273   302.8    32.0    +15.9   +7.5
5      as 4, bank channels 4 um                     2,824  95,141   307.9    28.1    +17.7   +7.6
6      as 5, last cells of the outputs at the pins  2,534  95,099   298.1    40.5    +21.7   +7.4
7      as 6, those cells fixed after detailed       2,893  95,353   309.9    29.9    +24.5   +7.2
       placement; s_axis_tready apart
=====  ===========================================  =====  =======  =======  ======  ======  ======

The slacks of trial 7 are those of whole sign-off run 2 (runs/signoff.rst).

Trial 1 took the hops across gate trees from 2,202 to 341 and three quarters of the scan
class's hold buffers with them. In trial 2 the pass-through clocks were trimmed on the global routes
before the repair at that stage, which the flow had done before the trim. The repairs' setup
margin of 15 ps, where sign-off's extraction had read a few picoseconds worse than the flow,
lifted setup at SS to +21.0 ps.

Two changes aimed at shallower trees did nothing: the tree builder's clock-gate copies
(``-clone_clock_gates``) built the same trees, and clusters of up to 40 sinks (trial 3) left
``u_colproj`` at five levels and the mean 8 ps later. SLVT buffers in the trunk and trees
(trial 4) took the mean arrival down by 57 ps and the hold buffers by 650. Setup at SS came out
5 ps lower than trial 2, on the frame inputs into ``u_ingest``, whose budget counts from the
mean arrival and so gains nothing from a shorter tree. The SLVT tree was kept for the hold
buffers, area and insertion.

With 4 um bank channels (trial 5) the centre regions start at 49 to 50% cell density, against
48 and 55% with 6 um, and the layout routed without violations. Each bank's wrapper registers
and their hold buffers measure about 45 um², which a 4 um channel of 84 um holds at 13%.
Narrower channels were not tried.

The fast timing view left out the wire from the last output cell to its pin, up to 7.1 ps on
``m_axis_tdata[0]`` (runs/handoff.rst). In trial 6 those cells are placed at their pins after
global placement, and the view agrees with flat timing within 0.5 ps on the result stream. On
``s_axis_tready`` it was still 2.4 ps off, since the legalizer moved its buffer 10 um from the
pin into a row full of the frame input buffers, and in a run that moved that pin apart from
the inputs the later repairs moved the buffer 25 um back towards its driver (3.4 ps). In trial
7 the cells are placed at their pins after detailed placement and then fixed, and
``s_axis_tready`` stands at the east end of the frame pins, apart from the inputs. The view then
agrees with flat timing within 0.95 ps on every checked output (``make liberty-check``). The
whole sign-off run on this layout is recorded in runs/signoff.rst.

Region densities at placement of the final layout (``make flow-figures``):

=============  ========  =======
Region         Free um²  Density
=============  ========  =======
north band     5,666.6   0.187
south strip    6,230.8   0.127
west group     3,611.6   0.067
east group     3,615.2   0.073
centre north   11,487.2  0.525
centre middle  1,565.6   0.183
centre south   11,912.5  0.476
=============  ========  =======

Global routing of the final layout had no overflow anywhere, and detailed routing left no
violation. The placed picture (``placed.png``), the routed picture (``routed.png``) and the
congestion map (``grt_congestion.png``, empty) were of that layout until release 1.1 drew them
anew from its own (section Power recovery, release 1.1), by ``make
flow-image`` (``IMAGE_STAGE`` 3_place and 6_final) and ``make flow-figures``, and reduced to
600 pixels wide.

.. image:: placed.png


Not done. The gated trees of ``u_colproj`` and ``u_network`` still set the depth of every
tree. Placing their far registers nearer the rest, or copying their gates by hand, was not
tried.

Power recovery, release 1.1
---------------------------

Release 1.1 asks for the standard cells' part of the sign-off's power (``power_mw`` less
``macro_power_mw``) at 39.0 mW or less, from 43.44 mW at release 1.0, with timing, outline, pins
and function kept. The power table of release 1.0 (runs/power.rst) put 12.8 mW in the flip-flops'
clock pins and 9.6 mW in the clock tree; the largest group of registers clocked while they held
their value was the 2,048 bank read registers on the free-running column tree. Each trial below
is a whole flow run (``make flow-clean flow-final`` or, where only the route stage changed,
``make flow-final`` after its results were removed) judged first at the tree step and then by
the sign-off command alone (``--only slack,clocks,electrical`` and ``--only power``, each with
``-D final=`` the trial's copy of the layout).

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Trial
     - Change
     - Result
   * - P1
     - Clock gate for each bank's read register (``u_bank[i].u_rd_gate``), enabled by
       ``rd_pending``
     - The placer put each gate beside ``rd_pending`` at the bank's edge, 55 to 117 um from its
       128 registers. The latest tree's mean arrival at the tree step rose from 343.6 ps
       (release 1.0) to 396.5 ps, set by the bank gates. Not carried on.
   * - P2
     - Every clock gate moved to the centre of its registers before the tree is built
       (flow/clock_trunk.tcl)
     - Latest tree 356.8 ps at the tree step. Sign-off: setup +20.7 ps at SS, hold +8.6 ps at
       FF, mean register arrival 321.0 ps at SS, skew 34.6 ps; ``power_mw`` 181.07, standard
       cells 39.35 mW (from 43.44).
   * - P3
     - Only the gates outside the box of their registers moved
     - Latest tree 378.2 ps at the tree step (the network's gate). Not carried on.
   * - P4
     - ``repair_timing -recover_power 100 -setup_margin 30`` after the repair on the global
       routes
     - Its table in the global-route log shows no cell changed; why was not looked into. Not
       carried on.
   * - P5
     - Gates also for the network's window registers (three, on the free-running clock, each
       enable holding the network gate's term) and the result buffer's data registers
     - Latest tree 375.0 ps at the tree step, now ``u_colproj_gate``'s. Sign-off: setup +24.7 ps,
       hold +7.4 ps, mean arrival 340.4 ps, skew 39.7 ps; ``power_mw`` 177.96, standard cells
       36.34 mW.
   * - P6
     - SLVT cells with 70 ps of setup slack or more back to LVT after the hold repair
       (flow/vt_recovery.tcl)
     - 12,212 to 6,835 SLVT cells; setup +19.9 ps, hold +7.7 ps; standard cells 36.10 mW. The
       electrical check failed: two ``SE`` pins of ``u_network.lane_pix`` at the 320 ps slew
       limit, behind scan-enable buffers that had gone to LVT.
   * - P7
     - Cells that drive a slew over 200 ps keep SLVT; every signal pin placed where release 1.0
       put it (flow/pin_positions.tsv): the region placement had moved the frame inputs by up
       to 14 um with the new netlist
     - 12,420 to 7,550 SLVT cells, worst setup 15.1 ps in the flow's timer. In the first whole
       sign-off run on it (stopped at 21 minutes) the electrical check failed on one ``SE`` pin
       of a bank read gate at 324 ps. One gcell of vertical overflow 1 in the central third at
       global route.
   * - P8
     - The repairs aim 10% under the slew limit; after the hold repair, design repair on the
       extracted wires with ``scan_en`` free and a 20% margin
     - With the slew margin the recovery first took every round back, through the drivers of
       the swapped cells; guarded at the drivers (10 ps above its margin) it took 13,099 to
       7,130 SLVT cells, worst setup 12.4 to 11.4 ps in the flow's timer. A trial without
       ``scan_en`` free failed the electrical check at 333 ps on the scan enable tree, which the
       functional constraints hold constant and the flow's timer gave no slew; with it free the
       repair mended 10 nets. No global-route overflow. The final layout of release 1.1:
       whole sign-off run 3 (runs/signoff.rst).

The pictures ``placed.png``, ``routed.png`` and ``grt_congestion.png`` were of trial P8's
layout, the final one of release 1.1, drawn by the same targets; since release 1.2 they are of
its final layout, with the spare cells (run record Spare cells). Its global routing left no
overflow (``make flow-figures``) and detailed routing no violation.
