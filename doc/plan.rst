===============
Gonbad-ADR plan
===============

Gonbad-ADR is the automatic defect re-detection engine of a defect-review SEM image
computer. A frame of 256 x 256 pixels arrives on a 128-bit stream. The engine estimates the
cell pitch of the pattern from the row and column projections of the frame, scores the 32 x 32
repeat vectors around that pitch by normalized cross-correlation of a central template, and
compares each pixel of the central 128 x 128 window with the mean of its two repeats. It
returns the winning vector and the eight 8 x 8 blocks with the largest difference on a 64-bit
stream. Configuration and status are held in an AHB-Lite slave on a separate fabric clock.

The block ``gonbad_adr`` is one flat hard macro in ASAP7 with 19 SRAM macros. The statement of
work sizes it at about 82,000 cells, and synthesis at 8 lanes gives 82,450 cells. The layout
figures in this plan, from the routed layout of section Layout results with its 113,431 standard
cells, come from layouts made at 11 lanes and have not been repeated at 8. The core clock
``clk`` runs at 1.5 GHz (666.7 ps) from release 2.0 on, and ran at 1.35 GHz (740.7 ps) in
releases 1.0 to 1.3 (section Speed grade 1.5 GHz); the fabric clock ``hclk`` runs at 400 MHz,
asynchronous to it. The behaviour at the ports and registers, with the arithmetic of each step, is defined in
the Gonbad-ADR interface specification. This plan describes how the block is built.

Parameter ``LANES`` sets the number of correlator lanes. It is 8, the lane count whose synthesis
comes nearest to the statement of work's size, and 5 to 11 are accepted. Results do not depend
on it, only the frame time does. The testbench runs at 8 lanes, and ``make bench-lanes`` runs its
cases and its workload at 5 and 11 lanes.


Units
-----

Each unit is one module in a file of the same name. SRAMs, clock gates and synchronizers are
reached only through their wrappers.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``adr_ingest``
     - Accepts the frame beats, writes the frame banks, copies the template through a 4-word
       buffer, writes the row projection, and forms the pixel sum S and the template
       statistics ST, STT and DT at the end of the frame.
   * - ``adr_colproj``
     - Reads all 16 banks at one address a cycle, adds the 16 pixels of each column and
       writes the 256 column sums. Its adder trees sit beside the bank-word registers of the
       network.
   * - ``adr_period``
     - Autocorrelates both projections over lags 8 to 47 with 4 multiply-accumulate units a
       projection and gives the pitches ``px`` and ``py``.
   * - ``adr_corrseq``
     - Pass, column offset, template row and word counters of the correlation.
   * - ``adr_network``
     - Rotates the 16 bank words by the base row so that lane l gets bank (base + l) mod 16,
       keeps the current and next word of each lane and shifts out 4 pixels at the column
       offset. Rotated word 0, taken before its byte shifter, is the word stream of the
       difference unit.
   * - ``adr_lane`` (``LANES`` copies)
     - One row offset each. Four pixel pairs a cycle into the sums STF, SF and SFF, each
       accumulator closing in one cycle behind pipelined products and adder trees.
   * - ``adr_score``
     - Ranks the candidates in exact integers with a sequential wide multiplier and keeps the
       best.
   * - ``adr_diff``
     - Three row streams with 3-word windows and their own byte shifters, reference and
       threshold, 8 x 8 block sums, and the sorted top 8.
   * - ``adr_result``
     - Result buffer of 9 beats, the output stream and the frame number.
   * - ``adr_ctrl``
     - Step sequencer, banks-free state, the threshold of the frame in progress, and the
       result and framing-error counters. The framing-error counter holds at 65,535.
   * - ``adr_cdc``
     - Configuration crossing (fabric to core), status crossing (core to fabric) and the
       crossings of each reset into the other domain.
   * - ``adr_ahb``
     - AHB-Lite slave and registers.
   * - ``adr_passthru``
     - Two register stages of 256 bits from ``pt_in`` to ``pt_out``, without reset or gate.
   * - ``adr_rst_sync``
     - Reset synchronizer with two further plain flip-flops, one for each clock.
   * - ``adr_bank``, ``adr_tbank``, ``adr_pbuf``
     - SRAM wrappers with a registered read port.
   * - ``adr_clkgate``, ``adr_sync2``
     - Integrated clock gate with ``SE`` tied to ``scan_en``, and two-flip-flop synchronizer.

Data flows from the north edge to the south edge. Beats enter the ingest unit in the north band
and are written to the two bank groups west and east. The banks return their words to the
network at the middle of the centre column, which feeds the lanes above and below it. Lane sums
go south to the score unit, and the winning vector goes to the difference unit beside it, which
reads the banks again through the word stream. The result leaves on the south edge, next to the
AHB-Lite registers and the crossings.


Step sequence
-------------

A frame passes through the steps INGEST, COLPROJ, PERIOD, CORR, SCORE, DIFF and RESULT. The
sequencer starts each step on the done pulse of the previous one and does not count cycles on
a unit's behalf. SCORE is the drain of the last batch of candidates into the score unit and ends
with the correlation's done pulse.

Each step follows the same handshake. ``X_start`` is a one-cycle pulse from the sequencer,
``X_done`` a one-cycle pulse from the unit, and ``X_busy`` a level from the unit that is high
from the cycle after the start up to and including the cycle of the done pulse. The clock gate
of unit X is enabled by ``X_start | X_busy | core_rst``. A unit is clocked only while it has
work, and always during reset.

The input side has a state of its own. It takes the first beat of a new frame once the banks
are free, which means that the frame before has made its last DIFF read and its result has been
copied into the result buffer. INGEST of frame k+1 therefore overlaps RESULT of frame k. If the
result of frame k is still being sent when frame k+1 reaches the end of its DIFF step, frame k+1
waits there with its banks and its top 8, and the input stays closed.

Cycle budget
~~~~~~~~~~~~

The step figures below are estimates at ``LANES`` = 8. The frame cycle count is measured by the
testbench's workload run, from the first beat of a frame accepted to the last beat of its result
accepted, with the input at line rate and the output always ready.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Cycles
     - Basis
   * - INGEST
     - 4,096
     - one beat of 16 pixels a cycle
   * - COLPROJ
     - 270
     - 256 addresses and the adder pipeline
   * - PERIOD
     - 2,600
     - 10 passes of 4 lags over 256 entries, both projections side by side
   * - CORR
     - 32,768 and pipeline
     - 4 passes of 8,192 cycles
   * - SCORE
     - about 160
     - drain of the last batch of 8 candidates through the sequential comparisons, 17 cycles
       each
   * - DIFF
     - 4,096 and pipeline
     - 128 rows of 32 cycles
   * - RESULT
     - 9
     - 9 beats
   * - Frame, estimate
     - about 44,000
     - goal at most 46,192
   * - Frame, measured
     - 44,027
     - sign-off bench check, run ``+test=workload``, at commit 5f703dd

The statement of work gives about 38,000 cycles at 11 lanes. The correlation takes 8,192
cycles for each of ceil(32/L) passes, and the frame time steps with the lane count. The goal at
L lanes is 38,000 + 8,192 (ceil(32/L) - 3) cycles: 70,768 at 5, 62,576 at 6, 54,384 at 7, 46,192
at 8 to 10 and 38,000 at 11. The estimates below are within the goal at every accepted lane
count. The measured frames at 5, 8 and 11 lanes differ by their passes and by 17 cycles for each
candidate of the last batch, which is the rate of the drain.

.. list-table::
   :header-rows: 1

   * - L
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - Passes
     - 7
     - 6
     - 5
     - 4
     - 4
     - 4
     - 3
   * - Unused lane slots in the last pass
     - 3
     - 4
     - 3
     - 0
     - 4
     - 8
     - 1
   * - Frame cycles before pipeline fill, estimate
     - 68,500
     - 60,300
     - 52,100
     - 43,900
     - 43,900
     - 43,900
     - 35,700
   * - Frame cycles, measured
     - 68,501
     - not run
     - not run
     - 44,027
     - not run
     - not run
     - 35,869

The measured frames at 5 and 11 lanes come from the workload run of ``make bench-lanes``, and
the one at 8 lanes from the sign-off bench check, all at commit 5f703dd.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 16 40

   * - Instance
     - Macro
     - Words x bits
     - Size (um)
     - Contents and address
   * - ``u_bank[b]``, b = 0 to 15
     - fakeram_256x128
     - 256 x 128
     - 16.72 x 84.0
     - Frame rows r with r mod 16 = b. Address 16(r >> 4) + (c >> 4). Byte k holds column
       16(c >> 4) + k.
   * - ``u_tbank``
     - fakeram7_128x64
     - 128 x 64
     - 16.72 x 21.6
     - Template T[r][c] = F[112 + r][112 + c]. Address 4r + k holds T[r][8k] to T[r][8k + 7],
       with T[r][8k + j] in byte j.
   * - ``u_pbuf_row``
     - fakeram7_256x32
     - 256 x 32
     - 8.36 x 42.0
     - Row sum of row r at address r, bits 15:0. Bits 31:16 are zero.
   * - ``u_pbuf_col``
     - fakeram7_256x32
     - 256 x 32
     - 8.36 x 42.0
     - Column sum of column c at address c, bits 15:0. Bits 31:16 are zero.

The 19 macros cover 23,535 um². Beat n of a frame is written to bank (n >> 4) & 15 at address
16(n >> 8) + (n & 15).

All macros are single-port, with pins on the west edge on M4 and obstructions on M1 to M4. The
wrappers do not read and write in the same cycle. A read request in cycle c gives data in cycle
c + 2 from the wrapper's register, which holds it until the data of the next read. The macro
output is not used directly, because its model gives unknown data while it is not
enabled. The word stream to the difference unit delivers the word of a request in cycle c in
cycle c + 3.

The macros have one typical Liberty view, with read data 218 ps after the clock and 50 ps setup
and hold on all inputs. Sign-off applies a 10% derate to them. Any timing figure on an SRAM
path therefore rests on a typical-only model and is an estimate. The power of the macros is
taken as 4 mW for each frame bank and 1.5 mW for the template bank and each period buffer,
68.5 mW in all.

Bank use by step
~~~~~~~~~~~~~~~~

Only one step uses the banks at a time, and the input side takes a frame only when the banks
are free. No bank port is asked for twice in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Access
   * - INGEST
     - One frame bank written a cycle. The template bank takes the four template words of a
       row from a 4-word buffer over the following cycles, and the row period buffer takes one
       row sum every 16 beats.
   * - COLPROJ
     - All 16 banks read at one address, which gives a tile of 16 rows x 16 columns. The 16
       addresses of one column word are read in turn and the 16 sums written. 256 cycles.
   * - PERIOD
     - Both period buffers read once a pass, 10 passes.
   * - CORR
     - L banks read in one cycle, one for each lane, and one template word every second cycle.
   * - DIFF
     - One bank word a cycle through the word stream, at most 26 in each row of 32 cycles.

Correlation schedule
~~~~~~~~~~~~~~~~~~~~

Pass p gives lane l the row offset j = Lp + l. Within a pass the column offset i steps over
0 to 31, and for each i the template row r steps over 0 to 31 with 8 cycles of 4 pixel pairs
(columns 4q to 4q + 3). That is 8,192 cycles a pass. Lane l then reads frame row
96 + py + Lp + r + l, so the L lanes read L consecutive rows that lie in L different banks, and
all lanes share the column offset and the template word. A lane with Lp + l > 31 holds no
candidate. It is not ranked and its clock stays gated. At L = 8 the four passes end at j = 31,
so no lane is idle. The rule serves the lane counts that do not divide 32, 5 and 11 among them,
at which the last pass has a lane at j = 32. The cases ``outside_grid_py8`` and
``outside_grid_py16`` put an exact repeat of the template at j = 32, which must not be scored.

Frame rows and columns used by the correlation lie between 104 and 205.

Difference schedule
~~~~~~~~~~~~~~~~~~~

The difference unit processes row r of the central window at 4 pixels a cycle. One row of 128
pixels takes 32 cycles. It needs the rows r, r + dy and r - dy. Row r spans 8 bank words, and
each shifted row spans 9 words when dx mod 16 is not 0, which gives at most 26 reads in each row
of 32 cycles. When dy mod 16 = 0 all three rows lie in one bank, and the 26 reads still fit
through one port. The step takes about 4,096 cycles whatever the vector. Rows r ± dy and columns
c ± dx lie between 2 and 253.


Floorplan
---------

Outline
~~~~~~~

The statement of work sets a rectangular outline 1.4 times as wide as it is tall, at 56%
starting utilization. The core area is derived from the first synthesis:

.. math::

   A_{core} = \frac{A_{cells} + A_{taps} + 23{,}535\ \mu m^2}{0.56}, \qquad
   H = \sqrt{A_{core} / 1.4}, \qquad W = 1.4\,H

A\ :sub:`cells` is the standard-cell area of the synthesized netlist, with each flip-flop
counted as its scan equivalent. A\ :sub:`taps` is the area of the tap cells for that core, which
depends on the number of rows and is found by iteration. H is rounded up to whole rows of
0.270 um and W to whole sites of 0.054 um. The die adds a margin of 1.89 um (35 sites) east and
west and 1.35 um (5 rows) north and south. The margins keep the ratio of 1.4, so the die and
the core have the same aspect.

The bare cell area of the units was estimated at 11,700 um² before any synthesis. Synthesis at
``LANES`` = 8 (``make synth`` at commit acae4f8) measured 82,450 cells, 12,402.5 um² bare and
13,665.6 um² with scan flip-flops, and 669.1 um² of taps. With the 23,535 um² of macros this
gives A\ :sub:`core` = 67,624.5 um² and a core of 307.692 x 219.780 um (5,698 sites by 814 rows),
56.0% utilized (``scripts/outline.py`` on that netlist). The die is 311.472 x 222.480 um. The
outline is fixed at RTL freeze.

The layouts so far were made at ``LANES`` = 11, whose first synthesis measured 15,361 um² with
scan flip-flops and gave a core of 314.874 x 224.910 um (runs, area). That placed design filled
56.7% of its core (runs, placement), and the routed layout 58%, with its clock tree and hold
buffers (``make flow-final`` at commit 4d9eaa9).

Regions
~~~~~~~

.. code-block:: text

                        north: s_axis pins over the centre third
    +------------------------------------------------------------------+
    | ingest, row projection                              (north band) |
    | B0  B1  B2  B3   | template bank, period   | B8  B9  B10 B11     |
    |                  | buffers, period         |                     |
    |                  | lanes 0 to 3            |                     |
    pt_in   corridor     network, colproj, ctrl    corridor      pt_out
    | B4  B5  B6  B7   | lanes 4 to 7            | B12 B13 B14 B15     |
    |                  | score, difference       |                     |
    | result, AHB-Lite, crossings, hclk tree              (south strip) |
    +------------------------------------------------------------------+
                 south: m_axis, ahb, clocks, resets, scan pins

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Region
     - Contents
     - Size in the core of 307.692 x 219.780 um
   * - West and east bank groups
     - 8 frame banks each, 2 rows of 4, with a channel beside each pin edge for the wrapper
       registers
     - 4 x 20.736 = 82.944 um wide (bank and channel rounded up to whole sites), about
       2 x 84.0 + 10.0 = 178 um tall
   * - Centre column
     - Network and column adders at mid-height, lanes above and below, template bank, period
       buffers and period estimator at the north end, score and difference at the south end
     - about 142 um wide
   * - North band
     - Input registers, ingest, row projection
     - about 21 um tall
   * - South strip
     - Result buffer, AHB-Lite, crossings, ``hclk`` tree
     - about 21 um tall

The centre column's width and the north band's height were set from the area table of the
first synthesis so that each region starts at 60% cell density or less. The project's placement
report measures the density of each region.

Macro placement
~~~~~~~~~~~~~~~

The floorplan script finds the macros by their master and instance names and places them from
these rules.

* The west group (banks 0 to 7) is mirrored (``MY``) and the east group (banks 8 to 15) is
  unrotated (``R0``). The pin edge of each bank then faces the centre column.
* Banks go in index order from west to east in both groups. Banks 0 to 3 and 8 to 11 form the
  upper row, banks 4 to 7 and 12 to 15 the lower row. Banks b and b + 8 are then always one
  group width apart, and b and b + 4 one row apart.
* Each bank keeps a channel of 4.0 um beside its pin edge for its wrapper registers.
* The two bank rows leave a gap of at least 10.0 um at mid-height, which is the pass-through
  corridor.
* The row period buffer, the template bank and the column period buffer stand at the north
  edge of the centre column on its axis, the template bank facing the row buffer across a
  shared channel.
* Every macro origin lies on a row boundary at which its M4 pins fall on M4 tracks, which can
  move a macro by a few rows from its nominal place.
* The macros have a halo of 1.0 um without standard-cell rows.

Bank words cross the neighbouring banks on M6 and M5, since M1 to M4 are blocked over the
macros, and enter the network on M4 and M6 above and below the corridor. What crosses the lane
bands vertically is limited to pixels, template words, lane sums and the column sums, one 32-bit
word a cycle.

Placement regions and keep-outs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan step also sets the regions and keep-outs below. The regions steer placement up to
the hold repair after routing, where they are removed, so the hold buffers of that step can go
anywhere and no cell of the final layout is held to a region. The keep-outs hold only during
global placement.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Region or keep-out
     - Cells
     - Extent
   * - Read registers of the small memories
     - The flip-flops that the outputs of the template bank or of a period buffer reach within
       two gates, and the gates between that serve only them
     - The 4.0 um channel beside that memory's pin edge, over its height
   * - Pass-through stage 1 and stage 2
     - The 256 flip-flops of each stage
     - The corridor height at the west and at the east core edge, long enough for three times
       the flip-flops' area, which leaves room for the port buffers and output inverters at
       half density
   * - Port strips
     - The ``pt_in`` port buffers, and the repeaters between stage 2 and ``pt_out``, added
       after global placement
     - 5.0 um deep at each corridor mouth, inside the stage region
   * - Corridor keep-outs
     - No standard cells during global placement
     - The corridor between the bank rows, from the stage region to one channel short of the
       inner banks, whose pins face that end
   * - Corridor crossing of the centre column
     - Cell density at most 30% during global placement
     - The corridor height between the inner channels of the two bank groups

The read registers of the frame banks are not held. The column adders take all 16 words in the
next cycle at mid-height, and held in the pin channels these registers stood up to 140 um from
them (runs, placement). Left free, they are placed between their bank and the centre column.

The channels beside the frame banks' pin edges were 6.0 um at 11 lanes and stayed nearly empty
(runs, placement). A bank's wrapper registers and their hold buffers measure about 45 um² on the
8-lane layouts, and the channels are now 4.0 um, which routed without violations and leaves the
8 um gained to the centre column (runs, closure). Narrower channels have not been tried.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Edge
     - Ports
     - Placement
   * - North
     - ``s_axis_*``
     - Over the centre third, in bit order.
   * - West
     - ``pt_in[255:0]``
     - Within the corridor span at mid-height, in two ordered groups of 128 bits, one on M4
       and one on M6.
   * - East
     - ``pt_out[255:0]``
     - As ``pt_in``, so that bit k leaves at the height where it entered.
   * - South
     - ``clk``, ``rst_n``, ``scan_en``
     - Within 1 um of the middle, where the clock trunk starts.
   * - South
     - ``m_axis_*``
     - From 40 um to 2 um west of the middle.
   * - South
     - ``hclk``, ``hresetn``, ``ahb_*``
     - From 2 um to 40 um east of the middle.
   * - South
     - ``scan_in[k]``, ``scan_out[k]``
     - Within 2 um of the middle of the k-th of 24 equal stripes from west to east.

Horizontal pins use M4 and M6, vertical pins M5 and M7.

Pass-through corridor
~~~~~~~~~~~~~~~~~~~~~

The pass-through bus is registered once at the west pins and once at the east pins, in the stage
regions above. Its middle hop crosses the die in one cycle on M4 and M6 through the corridor
between the bank rows, with its repeaters in the corridor's rows. The corridor of 10.0 um holds
208 tracks of M4 (48 nm pitch) and 156 of M6 (64 nm pitch), and the bus takes 128 of each. The
M6 power straps block about 14% of the M6 tracks, which leaves the M6 half of the bus at about
96% of what remains. It can spread over the bank rows, where M6 is free because the macros block
only M1 to M4.

The bus crosses the centre column at the network, where the bank words converge. Bank words
therefore enter the network above and below the corridor, and the corridor's M4 and M6 tracks
are kept free of them.

The hop was estimated at about 425 ps with repeaters before layout. On the routed layout its
nets hold 73,668 um of wire and its worst setup slack at the slow corner is +129.9 ps, with
stage 1 clocked 25 ps early (section Clocks) (``make flow-final`` at commit 4d9eaa9, final
layout report).

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M7 and clock nets on M4 to M7. M1 is used only inside the cells, and M8
and M9 carry only the power grid. The global router keeps 25% of the capacity of M2, M3, M5 and
M7 in reserve for detailed routing, and 10% of M4 and M6. The bus runs straight along the
corridor on those two layers with few vias, and the rest of the die is far from full.

The nets of the pass-through hop are kept to M4 to M6 by a layer restriction of the router,
described in the tools notes (Tools, section Global route layers). With all layers open, part of
the bus went to M2 and the worst setup slack at global route fell from -4.7 ps to -29.0 ps.

Global route
~~~~~~~~~~~~

The first global route of the placed design had 189 tracks over capacity, on the mid-height
line where the bus crosses the network and at the mouths of the two corridors (runs, placement).
These changes brought the overflow to 0 (``make flow-final`` at commit 4d9eaa9).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - Port buffers of the bus held in 5 um strips at the pins
     - Left free, they went to the bank channels beyond the stage regions, and each bus bit
       crossed the corridor mouth twice.
   * - Cell density at most 30% during global placement where the corridor crosses the centre
       column
     - The network and the column adders share the corridor's tracks there with the bus and its
       repeaters.
   * - Reserve of M4 and M6 lowered from 25% to 10%
     - The bus needs the horizontal tracks of the corridor on these two layers.
   * - Trunk buffers of the clock placed 3.0 um south of the corridor
     - At the die centre they stood in the bus's path across the centre column.

The detailed router reports no DRC violation on the same run.


Clocks
------

Core clock
~~~~~~~~~~

``clk`` enters at the middle of the south edge. The tree is built in three parts. A placed trunk
takes the clock to the die centre and into three branches, the tree builder makes the leaf trees
below the branches, and a balancing step then sets every leaf tree to the same mean arrival with
pad buffers in front of its root.

The trunk and branch buffers are SLVT BUFx16f cells, placed by the flow's step before the tree
builder, which builds the leaf trees of SLVT buffers (BUFx4 to BUFx24). Against LVT buffers the
registers' mean clock arrival at SS fell from 359 to 303 ps, and the hold buffers from 3,092 to
2,444 (runs, closure). They are the only SLVT cells outside the repairs and the spare cells.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Buffer
     - Position
     - Drives
   * - ``clk_trunk_south``
     - At the ``clk`` pin on the south core edge
     - ``clk_trunk_centre``
   * - ``clk_trunk_centre``
     - Die centre, 3.0 um south of the corridor
     - ``clk_branch_column``, ``clk_trunk_sides`` and the memory group buffers
   * - ``clk_trunk_sides``
     - As ``clk_trunk_centre``
     - ``clk_branch_west`` and ``clk_branch_east``
   * - ``clk_branch_west``, ``clk_branch_east``
     - In the corridor, at the middle of the west and east bank groups
     - Every free-running register west of the west group's inner channel, or east of the east
       group's, pass-through stage 1 and stage 2 included
   * - ``clk_branch_column``
     - As ``clk_trunk_centre``
     - Every clock gate and ``clk_column_registers``
   * - ``clk_column_registers``
     - As ``clk_trunk_centre``
     - Every free-running register between the inner channels of the two bank groups, over
       the whole height of the core

The trunk stands south of the corridor so that the corridor's crossing of the centre column is
left to the bus. The column branch drives every clock gate itself, so the gated trees start as
early as the free-running ones. The two side branches share one buffer, so any delay that
balances them against the column is common to both and stays out of the variation of the
pass-through hop.

The tree builder makes 39 trees at 8 lanes: one on each of the west, east and column-register
branches, one on the output of each of the 35 clock gates, and the ``hclk`` tree. Before the
trees are built, each clock gate moves to the centre of the registers that it clocks (the
placer puts it beside the logic of its enable, which for a bank's read gate is the bank's edge,
up to 117 um from its registers); the legalisation after the tree step puts it on a free site
nearby. Each tree
then gets the slowest pad buffer in front of its root until one more would pass the latest
tree's mean arrival at the slow corner. The last step is chosen from one more pad of each size and
threshold voltage (BUFx2 to BUFx6f, LVT or SLVT), a new size for the last pad, or no change,
whichever comes closest. The aim is agreement within 3 ps. The trunk, branches and pads are
then fixed through the repairs.

The west branch, which clocks pass-through stage 1, aims 25 ps ahead of the other trees. The
input delay of ``pt_in`` counts from the registers' mean arrival, so the early clock needs fewer
hold buffers on the ``pt_in`` paths and gives the 25 ps to the hop across the die.

SRAM clocks
~~~~~~~~~~~

The SRAM clock pins are taken off the clock net before the tree builder runs, which would
otherwise give them a separate tree clocked well before the registers. The memories form five
groups: each row of four frame banks on each side of the corridor, and the template bank with
the two period buffers. Each group has a clock buffer (BUFx6f) at the middle of its clock pins,
fed from ``clk_trunk_centre``, and each memory has a BUFx12f of its own beside its clock pin,
which loads 25 fF.

The balancing step pads each group buffer to 60 ps ahead of the registers' mean arrival at the
slow corner. The offset covers the 50 ps hold time of the SRAM inputs and gives the read path
part of the cycle. It shrinks at the fast corner, so hold into the SRAM inputs at that corner is
the check that limits it.

Repair after routing
~~~~~~~~~~~~~~~~~~~~

The side branches are wires of about 115 um built by the trunk script. On routed wires they
come out later against the builder's trees than their estimates did. After detailed routing the
layout is extracted, and each side is set again from the extracted wires, stage 1 at 25 ps
ahead of the registers' mean and stage 2 on it, within 8 ps. Pad buffers come out where a side
is late, and go in where it is early, about 20 ps each. Hold is then repaired with a margin of
5 ps, the same as after the tree, and the changed nets are routed again.

Measured clock figures
~~~~~~~~~~~~~~~~~~~~~~

The figures below are from the routed layout of ``make flow-final`` at commit 4d9eaa9. Those
marked sign-off were read by ``signoff run signoff/gonbad_adr.toml --only
slack,electrical,clocks``, the others from the flow's final clock report. The SRAM figures rest
on the typical-only SRAM model and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 44 40 16

   * - Figure
     - Value
     - Source
   * - Worst setup slack
     - +6.75 ps at SS, +106 ps at TT, +162 ps at FF
     - sign-off
   * - Worst hold slack, ``func`` and ``shift``
     - +1.0 ps at FF, +12.4 ps at TT, +21.4 ps at SS
     - sign-off
   * - Clock skew
     - 49 ps
     - sign-off
   * - Clock latency
     - 386 ps
     - sign-off
   * - Clock pin slew at TT
     - 25.9 ps
     - sign-off
   * - Skew at the port registers
     - 22.5 ps
     - sign-off
   * - Register clock arrival at SS
     - 331 to 379 ps, mean 356 ps
     - flow report
   * - Register clock arrival at FF
     - 205 to 235 ps, mean 219 ps
     - flow report
   * - SRAM clocks ahead of the register mean
     - 47 to 66 ps at SS (aim 60 ps), 33 to 41 ps at FF
     - flow report
   * - Hold into the SRAM inputs at FF
     - +5.1 ps
     - flow report

Clock gates
~~~~~~~~~~~

Each gate is an ``adr_clkgate`` wrapper around an ASAP7 integrated clock gate with its latch
before the AND. There are 35 gates: one for each lane; one each for the network, the column
projection, the period estimator, the correlation sequencer, the score unit, the difference unit
and the ingest unit; and, since release 1.1, one for each frame bank's read register, three for
the network's window registers and one for the result buffer's data registers. ``scan_en``
drives the ``SE`` input of all gates. The sequencer, the result buffer's beat sequence, the
crossings, the configuration registers and the pass-through registers are not gated.

Each unit's gate is enabled by its unit's busy flag and forced on while the domain's reset is
asserted, so that synchronous resets reach every gated register. A bank's read gate
(``u_bank[i].u_rd_gate``, release 1.1) is enabled by the bank's ``rd_pending``, the flag that
already decided the read register's load, so the 128-bit register is clocked only in the cycle
after a read of its bank. The register has no reset, so its gate has no reset term. The network's window registers
(``current`` of lane 0, ``current`` of the other lanes, ``previous``) and the result buffer's
data registers (``m_axis_tdata`` and the rank words) get gates in the same way, enabled by the
flags that decide their loads (``load_word``, ``word_d2``, ``keep_chunk`` or ``take_chunk``;
``result_load`` or ``advance``). The window gates stand on the free-running clock beside the
network's own gate, so their enables also hold that gate's term (``net_clk_en`` or the
reset): they open only at an edge that the network's clock passes. Release 1.0
clocked these registers in every cycle of their domain and held them by a multiplexer; the
sign-off's power table put them and their part of the clock tree among the largest parts of the
standard cells' power (runs/power.rst).

Fabric clock
~~~~~~~~~~~~

``hclk`` enters on the south edge east of the middle and has a tree of its own in the south
strip, which holds all ``hclk`` registers. Its root is padded to the latency of ``clk`` like the
other trees. The tester drives both clocks in phase in ``shift``, where the paths between the
two clocks, the functional crossings included, are timed as synchronous. Without the padding,
hold in ``shift`` failed by 184 ps (``make flow-final``).

Reset distribution
~~~~~~~~~~~~~~~~~~

Each reset pin drives only its ``adr_rst_sync``. The synchronizer asserts asynchronously and
releases through two flip-flops, and two further plain flip-flops give the registered reset
(``core_rst`` on ``clk``, ``fab_rst`` on ``hclk``). The registered reset is an ordinary timed
net. It drives the synchronous reset of the registers in its domain and forces the clock gates
of the domain on. ``core_rst`` also gates the two stream ports (Gonbad-ADR design review,
SR-2). Its fan-out is buffered by the repair steps like any other net and must close in one
cycle. The behaviour of the resets and their minimum length are in the interface specification,
section Resets.


Scan
----

The block has full scan on 24 chains. All flip-flops are scan flip-flops except the four
flip-flops of the two reset synchronizers, which have an asynchronous reset, and ASAP7 has no
scan flip-flop with one. Synthesis maps plain flip-flops, and a script swaps each for the SDFH
or SDFL flip-flop of the same size and threshold voltage after the floorplan. The ASAP7 scan
flip-flop has only an inverted output, so a flip-flop that used the true output gets an inverter
behind it.

The chains are stitched by location after global placement. Each chain covers one of 24
stripes of the core, ordered from west to east and sized so that the chain lengths differ by at
most one. A chain runs up the west half of its stripe and down the east half, so that it starts
and ends at its two pins on the south edge. In each half the flip-flops of one clock gate, or
of the free-running tree, follow each other, groups in the order of their mean height, because
a hop between two gates' trees carries the difference of their insertion delays and needed hold
buffers on nine hops in ten (runs, hold). Each ``scan_in`` pin has a port buffer that the
repairs keep, and each ``scan_out`` pin keeps its port buffer, which takes the last flip-flop of
the chain in place of the tie cell.

Where a chain holds flip-flops of both clocks, each clock keeps one run of the chain, and each
change of clock passes a lockup latch (DLLx1) clocked by the clock that launches into it. The
two trees are built apart, and their skew can exceed a hold margin. No chain ends on a flip-flop
that receives a crossing, because such a stage may be metastable and ``scan_out`` is a port. The
two stages of a synchronizer stay next to each other in a chain. The SRAM macros are not in any
chain.

In the RTL ``scan_in`` is unused and ``scan_out`` is tied low. On the routed layout of ``make
flow-final`` at commit 6d2c788 the chains hold 721 to 722 flip-flops each, and four lockup
latches (``scan_lockup_*``) lie on chains 11, 12, 13 and 14. The chain flush test, a shift
simulation through each chain, passes on the routed netlist (``make chain-flush``).


Power grid
----------

The grid has one supply pair, VDD and VSS, for the whole block.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - horizontal
     - Rails 0.018 um wide along each cell row (M2 follows M1).
   * - M5
     - vertical
     - Straps 0.12 um wide on a 5.4 um pitch over the logic, and straps over the macros that
       connect to their M4 supply pins.
   * - M6
     - horizontal
     - Straps 0.288 um wide on a 5.4 um pitch.
   * - M7
     - vertical
     - Straps 0.544 um wide on a 10.8 um pitch.
   * - M8
     - horizontal
     - Main mesh, straps 2.0 um wide (the deck's largest) at 1.0 um spacing, every 7.2 um for
       each supply.
   * - M9
     - vertical
     - Main mesh, as M8. The supply pins of the block.

The standard-cell rails connect to M5 directly, and the macro grid keeps the halo of 1.0 um
around each macro.

Feed model
~~~~~~~~~~

The block is fed by bumps over M9. Each supply has a square grid of bumps on a 50 um pitch, and
both supplies use the same pitch and pad size. The VDD grid lies 12.5 um below and left of the
die centre and the VSS grid 12.5 um above and right of it, so both supplies get the same number
of bumps for any outline, and no figure of the model is set for one supply alone.
A bump pad is 16 um square and is centred on the M9 strap of its supply that lies nearest to its
grid point, which puts each pad on its supply. A pad feeds that strap along its whole width, not
at one point. The sign-off configuration holds this model in ``power.sources``, as feed points
every 2 um along the strap under each pad, generated from the final layout by ``make
flow-power-sources``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Supply
     - Bumps over the die
     - Feed points
   * - VDD
     - 24
     - 216
   * - VSS
     - 24
     - 216

IR drop
~~~~~~~

The limit is a static drop of 3% of the supply on each of VDD and VSS, at the power of the
testbench's workload. The block is flat, and the whole budget belongs to this level. With one
feed point per bump the drop was estimated at about 3.4%, over the limit, while pad-sized feed
regions pass, so the feed model decides the result.

The power figures for the analysis are the macro estimates above (68.5 mW) and the standard
cells as measured on the workload. On the first 8-lane layout with the earlier mesh of 1.6 um
straps every 21.6 um, the drop was 4.65% on VDD and 4.18% on VSS, worst in the strips along the
die edges that hold no bump of that supply, whose current crosses the M8 and M9 mesh sideways.
The wider and denser mesh above brought it to 1.95% and 2.14% (runs, power). The figures of the
final layout are those of the whole sign-off run (runs, signoff).


Threshold voltage
-----------------

LVT is the default for all cells. The clock trunk and trees are SLVT, and the repair steps may
use SLVT on any path short of time, up to 25% of all cells, which is the chip's leakage budget
for this block. The count is taken by
a script of the project on the final netlist, over all standard cells except tap and filler
cells, which would otherwise dilute it. The spare cells are counted, two SLVT cells in each
island among them (section Spare cells). RVT cells occur only as tap cells and as the port
drivers that the constraints assume outside the block. On the routed layout of ``make
flow-final`` at commit 4d9eaa9, 12.2% of the 113,431 standard cells are SLVT.



Spare cells
-----------

Once the chip's base layers are made, a change of function or a timing fix inside the block can
only be made in the metal and via layers, by wiring up cells that are already placed. Since
release 1.2 the block carries islands of spare cells for such changes. A spare is an ordinary
library cell with its inputs tied to a constant and its output open, so it takes no part in the
function and adds only leakage.

Kinds
~~~~~

Each island holds the same mix. It covers the changes that a block like this one most often
needs: an extra term in a register's enable or select, an inverted or buffered copy of a
signal, a parity or compare bit, one more register stage, and a delay on a short path.

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 38

   * - Kind
     - Cell
     - Count
     - Use
   * - Inverter
     - ``INVx2_ASAP7_75t_L``
     - 2
     - inversion, the select of the multiplexer
   * - Strong inverter
     - ``INVx4_ASAP7_75t_SL``
     - 1
     - driving a long or loaded net on a setup path
   * - Buffer
     - ``BUFx2_ASAP7_75t_L``
     - 1
     - hold delay, isolating a load
   * - Strong buffer
     - ``BUFx4_ASAP7_75t_SL``
     - 1
     - repeater on a setup path
   * - NAND, NOR
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
     - gating a term, general logic
   * - AND-OR, OR-AND
     - ``AO21x1_ASAP7_75t_L``, ``OA21x2_ASAP7_75t_L``
     - 1 each
     - adding a term to an enable or a reset
   * - XOR, XNOR
     - ``XOR2x1_ASAP7_75t_L``, ``XNOR2x1_ASAP7_75t_L``
     - 1 each
     - parity, compare, conditional inversion
   * - Multiplexer
     - ``AO22x1_ASAP7_75t_L`` with an inverter of the island
     - 1
     - 2:1 selection
   * - Four-input gate
     - ``AND4x1_ASAP7_75t_L``
     - 1
     - wide terms, decode
   * - Flip-flop
     - ``SDFHx1_ASAP7_75t_L``
     - 1
     - one more register stage or state bit, with scan
   * - Constant
     - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - a constant 1 for a change
   * - Input ties
     - ``TIELOx1_ASAP7_75t_L``
     - 3
     - hold the island's inputs low

The 7.5-track library has no two-input multiplexer cell, so the multiplexer is an AO22 whose two
select inputs are driven by the select and by one of the island's inverters. All strengths are
single or double, except the strong inverter and buffer, because a spare with a larger input
load would slow the net that it is hooked onto. The logic kinds and the flip-flop are LVT, the
block's default. The strong inverter and buffer are SLVT, because a change that drives a long or
heavy net at 1.35 GHz at SS needs them (a BUFx4 SLVT adds 1.1 ps for each fF of load at SS, a
NAND2x1 LVT 5.1 ps). A threshold voltage cannot be changed in metal, so the choice is made here. The
two SLVT spares of each island count in the SLVT share. With its inputs low, an island leaks
61 nW at TT and about 0.4 uW at SS, three quarters of it in those two cells.

The spare flip-flop is a scan flip-flop, so that a register built from it in a change can join
the scan chains. While it is a spare it is in no chain.

Islands and grid
~~~~~~~~~~~~~~~~

The islands stand on a square grid of 22 um pitch, centred on the core, so that one column runs
down the middle of the centre column and one row along the pass-through corridor. The grid
reaches to within half a pitch of each core edge, and a point that falls beyond an edge moves
onto it. On the outline of 307.692 x 219.780 um this gives 15 columns and 11 rows, 165 points.
An island's cells are packed into two rows (3.834 x 0.540 um). Where a grid point falls on a
memory, the island goes to the nearest free place within 11 um (Manhattan distance from the grid
point to the island's centre), and where two rows do not fit, as in the channels of about 2 um
between frame banks, it is packed into five rows (1.566 x 1.350 um). A point with no free place
within 11 um has no island, which leaves 153 islands, 36 of them in five rows. A place is free
where no tap cell, fixed cell, exclusive region, hard blockage or port strip of the pass-through
bus lies. The floorplan's regions are inclusive, so islands may stand in the pass-through stage
regions, next to the stage flip-flops that they serve. The port strips at the corridor's two
ends hold the bus's port buffers and get no island. Cells that global placement has put on an
island are moved off it by the detailed placement.

From release 2.0 on, the islands are placed after the clock-tree step, in the tree step's hook
after the tree's repair and detailed placement, into the row space that the placement leaves:
no placed cell moves (design review RS-1, whose measures showed that islands placed before the
tree made the tree builder build a larger tree). The grid and the kinds stay as above. An island
is packed in the rows of one of its two shapes where such a place lies within 2 um of its grid
point (``SPARE_PACK``); otherwise its cells go one by one into the nearest free stretches of the
rows. On the release 2.0 layout (flow at commit ff22eac) the 153 islands came out as 40 packed
in two rows, 5 in five rows and 108 placed cell by cell; the largest distance from a grid point
to its island's centre was 12.3 um, and to a spare cell 16.6 um.

The central third of the outline, where the bank data, the lanes, the score unit and the
pass-through bus meet, is covered by the same grid as the rest: five columns of islands. No
point is left out there to spare routing tracks, because a change is most likely where most of
the logic is.

Distance
~~~~~~~~

The bar is 25 um, as the Manhattan distance from the centre of any flip-flop of the design to
the centre of the nearest spare of each kind. A grid of pitch p gives at most p from any point
to its nearest grid point, so 22 um leaves 3 um for the islands moved off the memories and for
the flip-flops that the later steps move.

The bar is set by the wire delay at SS. With the platform's signal wire (32.3 ohm and 0.173 fF
for each um), 25 um of wire has 0.81 kohm and 4.3 fF. Its own delay is 1.7 ps (half RC). The
load costs more: 22 ps behind a NAND2x1 LVT and 5 ps behind the strong SLVT buffer at SS. A
gate hooked into a path at the bar, with a wire there from an LVT NAND2x1 and a wire back,
adds 60 to 68 ps at SS for a NAND2x1 and 65 to 79 ps for an AO21x1, or up to 83 ps with the
5% derate. At the median distance, about 11 um, it adds 31 to 37 ps and 38 to 48 ps. In
release 1.1, 93.6% of the 37,467 timed endpoints at SS had at least 83 ps of setup slack and
99.2% at least 30 ps (report_checks of the routed layout of run 3). A change on an endpoint
with less slack than its spare and wires cost, such as the network's word paths into the
lanes, is not possible in metal alone and needs the base layers. The strong spares do not help
here: a BUFx4 adds 26 ps of its own at SS, more than it saves on 25 um of wire. They serve nets
that a change makes much longer or heavier than that.

Holding the spares
~~~~~~~~~~~~~~~~~~

The island's 35 inputs are tied low by its three TIELO cells, at most 12 inputs on each, so that
the tie nets stay within the island. The kit's tie cells have no capacitance or fan-out limit,
and 12 inputs load a tie net with at most 18 fF. Outputs are left open. Every name starts with
``spare_``: cells are ``spare_iCC_RR_KIND_N`` (grid column CC, grid row RR), and the tie nets
``spare_iCC_RR_tieN``. A change script finds them by that prefix and by the kind.

The gates, the ties and the tie nets are marked dont_touch, which keeps them out of design
repair, timing repair, resizing, buffer removal and the threshold voltage recovery. The
flip-flops are not marked, because the tree builder stops at a dont_touch flip-flop. Their clock,
data, scan data and scan enable inputs are tied low, so no clock reaches them and no repair
sees a path through them. No step after global placement removes unloaded cells, and the
spare check below counts every kind in every island on the final layout. The chain stitching
skips cells with the spare prefix, so the 24 chains and their lengths are those of the design
alone. The islands are placed with a fixed status after global placement, before the scan
stitching, the clock tree and every repair, and no later step moves them.

A spare is free while all its inputs are on its own island's tie nets and its output is open.
A change that uses one takes its input pins off the tie net (the tie net keeps its other
loads), clears its dont_touch, and renames it with the prefix ``eco_``, so that it is no longer
found as a spare. A spare flip-flop is clocked from a leaf net of the clock of the registers
that it works with, behind the same gate, chosen among the leaves whose sinks have at least
5 ps of hold slack at FF, because its pin and wire delay the leaf's other sinks by up to 2 ps
at FF and 5 ps at SS. Its scan input is taken from the flip-flop before it in its stripe's
chain, which then drives the next flip-flop from the new one, so the chain grows by one. Both
corners are timed again after the change, and hold misses are mended with the island's
buffers and inverters (a BUFx2 with 25 um of wire gives about 30 ps at FF). A second change of
the same kind near the same flip-flop may have to go to the next island, up to 44 um away.

``make spare-check`` checks the final DEF and netlist: the count of each kind in each island,
every spare input on a tie net, no spare output connected, no spare in a chain or on a clock
net, and for each kind the largest distance from a flip-flop to its nearest spare against the
bar. On a layout after a change, the used spares carry the prefix ``eco_``, and the change states
the counts that it expects by kind (``ECO_SPARE_USED`` in ``eco/eco.mk``), which the check
compares.

The statement of work's starting utilization of 56% applies to the design's cells at the
floorplan, which the outline is derived from. The islands come after it and add 2.1% to the
standard-cell area. The figures of the final layout, with the utilization and the central
third's overflow before and after the islands, are in the runs (runs, spare cells).


Change request CR-1 in metal
----------------------------

Release 1.2's base layers are taken as made. Release 1.3 carries change request CR-1 (section
Change record) in the metal and via layers alone, by wiring up free spare cells of release
1.2's islands: no cell is added, removed, moved or resized, and the clock tree and the M8 and
M9 grid stay as they are.

As the statement of work asks of a change made as an ECO, release 1.2's RTL, testbench and flow
stayed as they were in release 1.3, so that ``make flow-final`` still rebuilt its routed layout,
byte for byte. This section describes release 1.3 as built at its release commit 4702345, where
its patches, scripts and configuration stand; from commit 5cf48a5 on, the tree holds the change
in its RTL and testbench (section Speed grade 1.5 GHz), and the patch and metal-change scripts
are no longer in it.
The change's RTL and testbench are patches (``eco/cr1_rtl.patch``, ``eco/cr1_tb.patch``) that
``make eco-sources`` applies to a copy, with its own run list. The change is a script on
release 1.2's routed database (``make eco-final``), and it has its own sign-off configuration
(``signoff/gonbad_adr_cr1.toml``) with the same limits, a ``[frozen]`` table and targets of its
own.

Logic
~~~~~

(a) ``CTRL.enable`` resets to 0. In release 1.2 the enable register's next state is 1 while the
fabric reset register ``u_fab_rst_sync.rst`` is 1, and otherwise the written or held value. The
new next state is that net ANDed with the reset's complement, which is the reset register's
``QN``. While the reset is 0 both agree; while it is 1 the new one is 0. One ``AO21x1`` does it:
``A1`` takes the old next-state net, ``A2`` the reset register's ``QN``, and ``B`` stays on the
island's tie net. The configuration word that the fabric sends after its reset is taken from
the enable register after the reset has cleared it, so it carries enable 0.

A fabric reset alone does not reset the core, which keeps the configuration word that it last
received until the fabric's resend arrives through the configuration crossing. With the banks
free and an earlier word with enable 1, a first beat offered while ``hresetn`` is low, or in
the crossing's latency after its release (about 15 to 19 ns), can still start a frame. The
interface specification states this (section Requests that meet): no first beat is taken once a
read of ``STATUS.config_pending`` issued after the release has returned 0, until
``CTRL.enable`` is written 1. Clearing the core's copy on the fabric reset would need a change
beyond the two points of CR-1; it is listed as open in the design review (finding EC-3).

(b) ``FRAMES[31:16]`` saturates. The count ``u_ctrl.error_count`` is synthesized as a ripple
increment: bit 0 takes the framing-error flag and its complement, bit 1 takes the flag through a
local inverter of the flag's buffer tree, and bits 1 to 15 take a carry chain whose first gate
is an ``AND3`` of count bits 0 and 1 and the flag (bit 1 through an inverter of it). Every
carry of the count goes through one of those three places. Let ``not_full`` be NOT (count =
65,535). The change ANDs bit 1's flag and the chain's first carry with ``not_full``, and gives
bit 0's complement input the complement of bit 1's new flag. At 65,535 every carry is then 0,
every bit keeps its value and the count holds; below 65,535 ``not_full`` is 1 and nothing
changes. Bit 0's other flag input, the flag's long net from ``u_ingest.frame_error``, keeps its
pin: it enters bit 0 only together with count bit 0 at 0, which it never is at 65,535. The core
reset clears the count as before, since every bit's gate already ANDs it with the reset's
complement.

``not_full`` is built from the count registers' ``QN`` (the complement of each bit) and from the
inverters of ``QN`` that the base already has (each bit itself). Bits 8 to 15 go in pairs into
four ``NOR2x1`` on their complements and then into an ``AND4x1``; bits 0 to 3 into a second
``AND4x1``; bits 4 and 5, and 6 and 7, into two ``AO21x1`` used as AND gates (``B`` tied low).
A ``NAND2x1`` of the two ``AND4x1`` and a ``NAND2x1`` of the two ``AO21x1`` give two terms whose
OR is ``not_full``. That OR is folded into the gates that use it: each is an ``OA21x2`` with
the two terms on ``A1`` and ``A2`` and the flag or the first carry on ``B``. An ``INVx2`` gives
the complement for bit 0.

Spare cells and islands
~~~~~~~~~~~~~~~~~~~~~~~

The change script (``eco/cr1.tcl``) finds the registers and the gates above by query and fails
unless it finds exactly what this section describes. (a) takes the free ``AO21x1`` nearest the
enable and reset registers, in island i07_00. (b) takes the two islands nearest the mean centre
of the sixteen count flip-flops, i08_00 (9.5 um from it) and i08_01 (21.5 um), as one group, so
that the path from the count through ``not_full`` to the first carry crosses between them once:
the near island takes the ``NOR2x1`` of bits 12 to 15, the ``AND4x1`` of bits 8 to 15, the
``AO21x1`` of bits 4 and 5, both ``NAND2x1`` and the ``OA21x2`` of the first carry; the far one
the ``NOR2x1`` of bits 8 to 11, the ``AND4x1`` of bits 0 to 3, the ``AO21x1`` of bits 6 and 7,
and the ``OA21x2`` and ``INVx2`` of the flag of bits 0 and 1, whose paths have time to spare.
Within an island the script takes the free spare of the kind nearest the cells that it
connects to. Distances are Manhattan, from each spare's centre to the mean centre of the cells
that it connects to, in the layout of ``make eco-final``.

.. list-table::
   :header-rows: 1
   :widths: 18 10 36 36

   * - Kind
     - Count
     - Islands
     - Distance to the cells served
   * - ``AO21x1``
     - 3
     - i07_00 (a), i08_00, i08_01
     - 12.9, 12.9, 23.8 um
   * - ``NOR2x1``
     - 4
     - i08_00 (2), i08_01 (2)
     - 4.8, 5.4, 20.1, 20.8 um
   * - ``AND4x1``
     - 2
     - i08_00, i08_01
     - 11.2, 19.5 um
   * - ``NAND2x1``
     - 2
     - i08_00 (2)
     - 11.0, 11.3 um
   * - ``OA21x2``
     - 2
     - i08_00, i08_01
     - 17.9, 19.9 um
   * - ``INVx2``
     - 1
     - i08_01
     - 20.8 um

Fourteen spares of three islands, all LVT. No spare flip-flop is used, so the 24 scan chains
and the spares left out of them are unchanged. Each used spare follows the procedure of section
Spare cells: its used inputs leave the tie net, the inputs that it does not use (``B`` of an
``AO21x1`` used as an AND gate) stay on it, its dont_touch is cleared, and it is renamed from
``spare_`` to ``eco_``, so that ``spare_i08_00_NOR2x1_0`` becomes ``eco_i08_00_NOR2x1_0``. The
free spares, their ties and tie nets, and the other cells that release 1.2's database marks
dont_touch keep the mark in the changed database. ``make spare-check`` expects the fourteen used
spares by kind, and judges the bar of 25 um on the islands as built. After the change 150 of
the 153 islands keep every kind. A flip-flop near the three islands is then up to 33.2 um from
a free ``AO21x1``, 32.6 um from a free ``AND4x1`` or ``OA21x2`` and 32.0 um from a free
``NOR2x1``: the bar no longer holds for free spares of those kinds there, and a second change
near the count or the enable pays up to about 8 um more wire, about 6 ps at SS (subsection
Distance).

Nets
~~~~

Forty nets change: fourteen new ones (named ``eco_cr1_*``), and twenty-six of the base whose
pins change:

* the complements of count bits 8 to 15 (the ``QN`` nets) and count bits 0 to 7 (the inverter
  outputs), each with one more load;
* the fabric reset register's ``QN``, with one more load, and the enable's old next-state net,
  which drives the ``AO21x1`` in place of the register's ``D``;
* bit 1's local flag net, which drives an ``OA21x2`` in place of bit 1's gate; the inverter net
  before it, which no longer reaches bit 0's gate; the chain's first carry, which drives an
  ``OA21x2`` in place of its three loads;
* the five tie nets of the three islands that lose pins.

Timing
~~~~~~

The three islands lie within 25 um of the flip-flops that they serve, so the new wires are
short: the forty nets have 595 um after the change, 375 um of it on the twenty-six base nets,
which had 73 um before; the longest net has 27 um. At SS a wire of 20 um behind an LVT gate
adds 15 to 20 ps (section Spare cells, Distance). The specification's limit is a setup and hold
slack of 0 at every corner; the flow aims at +10 ps of setup at SS and +5 ps of hold at FF.

* (a) runs on ``hclk`` at 400 MHz. The enable's next state had +991.6 ps of setup slack at SS in
  release 1.2; the ``AO21x1`` and about 34 um more wire on its path take about 45 ps of it. The
  new path from the fabric reset register through the ``AO21x1`` to the enable is short, so its
  hold at FF is the check: two registers on ``hclk`` leaves 6 um apart, with an ``AO21x1`` and
  about 20 um of wire between them, expected above +25 ps.
* (b) runs on ``clk`` at 1.35 GHz. The worst path into the count in release 1.2 runs from the
  flag register through the chain's first gate to bit 15, with +91.2 ps of setup slack at SS
  (release 1.2's routed layout, report_checks). The ``OA21x2`` on the first carry, with about
  35 um of wire out and back, adds about 50 ps, leaving about +40 ps. The new paths from the
  count registers through ``not_full`` pass four gates and about 65 um of wire before the
  chain's first carry, and the chain's gates after it, expected about +50 ps. At FF the new
  paths pass at least four gates, and the scan hops between the count registers take one more
  load on their nets; hold is expected above +15 ps.

``make eco-slack`` times every changed net at SS and FF in both modes on the changed layout
(``scripts/eco_slack.tcl``) and fails on a negative slack or on an untimed net other than a tie
net; the sign-off times the whole block.

Holding the other routes
~~~~~~~~~~~~~~~~~~~~~~~~

The router of this flow moves wires of other nets to make way, also where a net is marked
dont_touch, so the change is routed in a session of its own. The edited layout is written as a
DEF in which every net but the forty has its wires as ``FIXED``. The router keeps those as they
are and routes the forty nets around them on M2 to M4, with pin access on M1. Antenna faults
are mended with metal alone, so no diode is added. The routed wires of the forty nets are then
spliced into the edited layout, and the splice fails if any other net's wires differ from the
base, wire for wire. The flow's own finishing steps (fill, extraction, timing report, GDS) then
run on the spliced layout.

Layers
~~~~~~

The forty nets had their wires on M2 to M4 in the base, with their vias and pin access, and are
routed there again, so the change adds and removes shapes on V1, M2, V2, M3, V3 and M4. The new
vias to the cells' pins lie within the cells' own M1 pin shapes, so the M1 mask stays as it
was, though the layout's M1 holds new via enclosures. A chip makes those six masks anew. M1, V4
to V8 and M5 to M9 keep their masks, as do the base layers.

Checks
~~~~~~

* The change's sign-off (``signoff/gonbad_adr_cr1.toml``) has a ``[frozen]`` table against
  release 1.2's routed layout as ``make flow-final`` rebuilds it: base layers, pins, pin order,
  outline, clock tree and ports unchanged, and no change on V4 to V8 and M5 to M9 (``[frozen]``
  names what stays unchanged; the change's layers are left out). A renamed spare is the same cell
  in the same place, so the base layers see no change, while the check's cell figures count
  each renamed spare once as removed and once as added. Its own targets: no cell moved or
  resized, at most 14 cells added and removed, at most 40 nets rerouted.
* ``files.synth`` is the change's synthesized netlist. ``make eco-equiv`` proves it equal to the
  change's RTL, and the changed netlist equal to it. ``make eco-equiv-fault`` compares release
  1.2's netlist with the changed one register by register, and passes only if that proof
  fails on the next states of exactly the enable and the sixteen count registers.
* ``make spare-check`` expects the fourteen used spares by kind; ``make eco-slack`` as above.
* ``make eco-record`` writes the changed nets' wire by layer and the GDS layers whose masks differ
  from release 1.2's (``scripts/gds_layers.py``), and draws the changed nets.

Speed grade 1.5 GHz
-------------------

Release 2.0 is the block closed again with its core clock at 1.5 GHz (666.7 ps) at SS, 0.63 V,
100 C with OCV, as a drop-in replacement for release 1.3: the same outline (die 311.472 x 222.480
um), the same pins in the same places, the same register map and function (release 1.3's, change
request CR-1 included), the fabric clock at 400 MHz and scan shift at 200 MHz on 24 balanced
chains, hold at every corner. The port budgets stay in picoseconds (frame stream 333 ps in and
out, pass-through 407 ps, result stream 296 ps, AHB-Lite 1.25 and 1.1 ns): the neighbours' launch
and wire delays do not shrink with this block's clock. Its limits are the speed grade's limits
(``signoff/gonbad_adr_1500.limits.toml``, configuration ``signoff/gonbad_adr_1500.toml``), which
differ from the 1.35 GHz block's only in the period, the SRAM power estimates scaled with the
clock (4.444 mW a frame bank, 1.667 mW the template bank and each period buffer) and the
standard cells' power bar, 43.3 mW (39.0 mW scaled with the clock: the energy per cycle may not
grow). The targets of release 2.0 are those of the statement of work at that clock, with the
margins that releases 1.0 to 1.3 kept: setup at least +10 ps at SS in functional mode, hold at
least +5 ps at every corner.

The constraints carry the period as one variable, ``core_period``, which also sets the
one-period bounds on the resets, the idle scan ports and the clock crossings (section
Constraints).

Release 1.3 at 666.7 ps
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's routed layout (``make eco-final`` at its release commit 4702345), re-timed with the
functional constraints at 666.7 ps on the flow's extraction, gives the classes below at SS
(``scripts/speed_paths.tcl``, every endpoint's worst path down to +150 ps, and
``scripts/speed_classes.py``, which classes each path by the units of its start and end and
fails on a path that fits no class; a path whose launch and capture clocks differ is a fabric
crossing). Hold and scan shift do not depend on the core period; they
are given from the same layout.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 16 20

   * - Class
     - Failing endpoints
     - Worst slack (ps)
     - Total negative slack (ps)
     - Worst path
   * - Column projection
     - 313
     - -59.2
     - -7,276.2
     - bank read register to ``u_colproj.quad_sum``
   * - Lane accumulators
     - 246
     - -58.0
     - -4,753.7
     - ``inc_f`` to ``sum_f`` in lane 1
   * - Period estimator
     - 388
     - -56.8
     - -11,104.5
     - period buffer read to the deviation register
   * - Bank read to network to lanes
     - 419
     - -56.5
     - -9,016.7
     - ``u_network.lane_pix`` to ``prod_tf`` in lane 6
   * - Template operand fan-out
     - 69
     - -52.9
     - -1,717.7
     - ``u_network.lane_tmpl`` to the lanes' products
   * - Difference unit
     - 377
     - -50.7
     - -4,927.0
     - ``quad_sum`` to ``block_ring``
   * - Frame input (row sums behind the input ports)
     - 356
     - -48.0
     - -4,495.8
     - ``s_axis_tvalid`` and ``s_axis_tdata`` to ``u_ingest``
   * - Score unit
     - 61
     - -41.5
     - -843.7
     - multiplier stages in ``u_score``
   * - Control
     - 9
     - -34.8
     - -81.8
     - ``u_ingest.frame_error`` to ``u_ctrl.error_count``; also the core reset register to
       the captured configuration word ``u_cdc.cfg_thresh`` (-3.6 ps), a path inside ``clk``
   * - Fabric crossing (launch and capture clocks differ)
     - 0
     - over +150
     - 0
     -
   * - Pass-through
     - 0
     - +9.6
     - 0
     - stage 1 to stage 2
   * - Result stream
     - 0
     - +66.1
     - 0
     -
   * - Lane sums to the score unit
     - 0
     - over +150
     - 0
     -
   * - Scan shift (setup at SS)
     - 0
     - +2,249.0
     - 0
     -
   * - Hold at FF (functional, shift)
     - 0
     - +7.3, +10.1
     - 0
     - at TT +13.0, at SS +21.1 (functional)

Release 1.3's cells were sized and its repairs stopped at 740.7 ps and the flow's margin, so
nearly every class stands 40 to 60 ps short: the paths were built for the slower clock, not
blocked by their structure. The first fix is therefore the flow itself: synthesis reads the
constraints and maps for the clock, and placement, the tree step and the repairs aim at 666.7
ps. The flow run on release 1.3's RTL with the constraints at 666.7 ps (clean build, 4 threads)
left 29 endpoints failing, worst -21.3 ps: the frame input 16 (-21.3 ps, every one from
``s_axis_tdata`` to ``u_ingest.sum1_quad``), lane accumulators 4 (-19.5 ps, ``acc_f`` to
``sum_f``), difference unit 8 (-17.0 ps, the block ring) and score unit 1 (-2.6 ps); the rest met
with at least +1.3 ps.

Causes and fixes
~~~~~~~~~~~~~~~~

Frame input. The four-pixel row sums stood between the input ports and their registers: the
frame stream's input delay of 333 ps, counted from the registers' mean clock arrival, leaves
666.7 - 333 - 25 = 308.7 ps (382.7 at 1.35 GHz) for the buffer at the north pin, the wire to
the ingest unit, three levels of 8- to 10-bit adders and the enable. No sizing or Vt makes up
the 74 ps that the faster clock takes away. Fix in the RTL: the sums start from the beat as
registered for the bank write (``bank_wr_data``, which every accepted beat loads), one cycle
after the port. A stage ``sum0`` carries the beat's valid, first, last, end and row flags beside
it. Cost: one cycle per frame (the frame's end reaches the sequencer one cycle later), 12
flip-flops, no change in function. The adder tree now runs from a register to a register, and
the ports' other loads stay as they were: the bank write register, the template buffer (which
takes two beats of each template row from the port) and the framing state take the beat or its
valid through their load enables, at +21.2 ps on the first layout at 666.7 ps (design review
SG-5). Of the 12 new flip-flops, 10 repeat what ``bank_wr_addr`` and ``bank_wr_en`` hold; they
are kept as flags beside the sums, at the cost of those 10 flip-flops and one more load each on
the write enable.

Control. The framing-error pulse is registered in the ingest unit at the north and counted in
the sequencer at the south; the path crossed the block and the 16-bit compare of the saturating
count (change request CR-1) in one cycle. Fix in the RTL: the sequencer registers the pulse
first (``error_seen``), and the count and the status event follow it one cycle later together,
so that the status word sent with the event holds the new count, as before. Cost: one
flip-flop, one cycle of status latency, which software cannot see (the status word crosses to
the fabric clock through the handshake, tens of core cycles).

Lane accumulators. Each lane's accumulators keep their one-cycle recurrence
(``acc <= first ? inc : acc + inc``), as the statement of work asks: an 18-bit and a 27-bit
adder with a select, whose structure synthesis chooses for the clock. No multicycle or false
path is declared on them or anywhere inside one clock. The misses of the rebuilt flow were on
the copy of the sum into ``sum_f`` at the lane's last cycle, which the score unit reads: a
register pulled towards the score unit by its load. With the other fixes in, the flow's
placement keeps it near the lane (next section). Should it not, the next fix is to load
``sum_f`` from the registered accumulator one cycle later, with the score unit's valid
delayed to match.

Difference unit, score unit, column projection, period estimator, bank read to network to
lanes, template operand fan-out. Their structure meets 666.7 ps once synthesized and repaired
for it; their misses in the rebuilt flow of release 1.3's RTL were within 17 ps and moved from
run to run with the placement. No RTL change; the repairs may use SLVT up to the cap
(section Threshold voltage).

Pass-through. The bus keeps exactly two register stages: stage 1 at the west pins and stage 2
at the east pins (section Pass-through corridor). The hop from stage 1 to stage 2 crosses the
die, about 300 um, in one cycle on M4 and M6 with its repeaters in the corridor's rows, with the
west branch clocking stage 1 early (section Core clock). At 666.7 ps release 1.3's hop kept
+66.1 ps and its input side, ``pt_in`` to stage 1, +9.6 ps. On release 2.0's layout the hop's
worst path takes 508.8 ps at SS from stage 1's clock pin to stage 2's input: 81.4 ps of
clock-to-output and 427.4 ps of wire through five inverting repeaters, for +127.7 ps of slack,
while ``pt_in`` to stage 1 has +11.8 ps (flow's extraction, ``report_checks`` from stage 1 to
stage 2, and ``make speed-timing``). The ports keep their
budgets: ``pt_in`` to stage 1 and stage 2 to ``pt_out`` have 666.7 - 407 - 25 = 234.7 ps each
for a port buffer and the register, and ``pt_in`` 25 ps less, 209.7 ps, with stage 1's clock at
the tree's aim. The tree does not hit its aims exactly: on the first layout at 666.7 ps stage 1
was 6.9 ps ahead of the registers' mean arrival and stage 2 11.7 ps behind it, since the trim
step sets its buffers on estimates (design review SG-4); the arrivals of the final layout are
given with its timing by class (runs, speed grade). No change to the bus; the rebuilt flow repairs the hop for
666.7 ps.

Result stream, fabric crossing, scan shift. The result stream's registers drive the south pins
directly and kept +66.1 ps. The crossing's one-period bounds shrink with the period; no path
between the clocks came within +150 ps. Scan shift keeps its 5 ns period and its 24 balanced
chains; the flow stitches them again, with the 13 new scan flip-flops, so the chains are not
release 1.3's (design review SG-6).

Hold at FF. Hold does not depend on the period. The new registers are flip-flops of the core
clock like their neighbours, in scan chains, and get hold repair at every corner with the flow's
margin of 5 ps (``HOLD_SLACK_MARGIN``).

Clock gating. The new ``sum0`` flags hold between beats: they load on the beat's write enable,
in the ingest unit, whose clock gate follows ``accept_en`` and the unit's busy level (section
Clock gates); the busy level now includes ``sum0_valid``, so the gate stays open until the last
sum has left. ``error_seen`` holds nothing (it loads every cycle) and stands in the sequencer,
which is clocked freely, as before.

Budget at 1.5 GHz
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Goal
     - Release 2.0 (whole sign-off run 6 unless named)
   * - Frame cycles at 8 lanes
     - at most 46,192
     - 44,028 (one more than release 1.3's 44,027; locked testbench, workload run)
   * - Cells of the synthesized netlist
     - about 82,000
     - 80,841 (release 1.3's change: 78,551)
   * - Standard cells' power at TT on the workload
     - at most 43.3 mW
     - 41.05 mW (release 1.3's 36.67 mW scaled with the clock would give 40.7 mW)
   * - Static IR drop
     - within 3% per rail
     - 1.83% (VDD) and 2.14% (VSS) at 198.3 mW (release 1.3: 1.68% and 1.94% at 178.1 mW)
   * - SLVT share
     - at most 25%
     - 10.7% (``make layout-figures``; release 1.3 8.3%)

Checks that prove the changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The locked testbench passes unchanged on the changed RTL (``make bench``: 16 of 16 items, and
  ``make bench-lanes`` at 5 and 11 lanes); its error-count run shows the count and the status
  word after the delayed pulse.
- Coverage and mutants on the changed RTL (``make mutants``), and the three planted faults of
  the sign-off, whose lines the changes do not move, are caught again in the whole run.
- Equivalence of the routed netlist with the RTL (``make equiv``) and the sign-off's ``equiv``
  and ``rtl`` checks.
- Timing by class before and after (``scripts/speed_paths.tcl``, ``scripts/speed_classes.py``),
  placed timing at SS within 5% of the period before the tree, and the whole sign-off with the
  speed grade's configuration.
- The abstract's pins against release 1.3's pin list (``make pin-check``, part of ``make
  signoff``, and ``make pin-check-fault``).


Layout results
--------------

The routed layout of ``make flow-final`` at commit 4d9eaa9, with the flow run on 8 threads
(``FLOW_THREADS=8``), gives these figures. Timing is in section Clocks.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Standard cells, without taps and filler
     - 113,431
   * - Hold buffers
     - 8,868
   * - SLVT share
     - 12.2%
   * - Utilization of the core
     - 58%
   * - Routed wire length, signal and clock nets
     - 1,205,629 um
   * - Pass-through hop, wire length and worst setup slack at SS
     - 73,668 um, +129.9 ps
   * - Global route overflow
     - 0
   * - Detailed route DRC violations
     - 0
   * - Flow run time from the synthesized netlist to GDS
     - 5 min 5 s

Statement of work report
~~~~~~~~~~~~~~~~~~~~~~~~

The statement of work asks for the worst setup slack and routed wire length of the bank-to-lane
paths and of the pass-through bus, and for the global route overflow in the central third of the
outline. ``make sow-report`` gave the figures below on an earlier routed layout of this flow,
made before the final layout above. The report has not yet been repeated on the final layout.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path group
     - Worst setup slack at SS
     - Routed wire length
   * - Bank read registers to network words
     - +112.7 ps
     - 120,985 um
   * - Network words to lane inputs
     - +11.8 ps
     - 67,243 um
   * - ``pt_in`` to stage 1
     - +36.5 ps
     - 6,156 um
   * - Stage 1 to stage 2
     - +129.8 ps
     - 76,087 um
   * - Stage 2 to ``pt_out``
     - +136.3 ps
     - 6,130 um

The global route overflow in the central third of the outline was 0 on the same layout.


Change request CR-2 in metal
----------------------------

This section describes release 2.1. From release 2.2 the tree's RTL and testbench hold change
request CR-2, and the flow lays it out with the rest of the block, so nothing here is part of
the build. The scripts and patches stay in ``eco/`` and ``signoff/gonbad_adr_cr2.toml``, and
they run in a checkout of commit 37f5f34, whose tree holds release 2.0's RTL.

Release 2.0's base layers are taken as made. Release 2.1 carries change request CR-2 (section
Change record) in the metal and via layers alone, by wiring up one free spare cell of release
2.0's islands: no cell is added, removed, moved or resized, and the clock tree and the M8 and M9
grid stay as they are. Release 2.0's RTL, testbench and flow stay in that tree as they are, so
that ``make flow-final`` rebuilds its routed layout byte for byte (flow at its settings, 6
threads). The change's RTL and testbench are patches (``eco/cr2_rtl.patch``,
``eco/cr2_tb.patch``) that ``make eco-sources`` applies to a copy with its own run list. The
change is a script on release 2.0's routed database (``make eco-final``, ``eco/cr2.tcl`` with
the steps of ``eco/eco.mk``), and it has its own sign-off configuration
(``signoff/gonbad_adr_cr2.toml``) with the speed grade's limits, a ``[frozen]`` table and targets
of its own. The steps and scripts are those that made release 1.3 (section Change request CR-1
in metal).

Logic
~~~~~

A fabric reset alone does not reset the core. In release 2.0 the core keeps the enable bit of
the configuration word that it last received (``u_cdc.cfg_enable``) until the fabric's resend
of the defaults arrives after the release (design review, finding EC-3). CR-2 clears that copy
while the fabric reset, as the core sees it, is 1. The core sees the fabric reset through the
two-flip-flop synchronizer ``u_cdc.u_fab_rst_to_core``, whose output ``fab_rst_seen`` already
clears the core's side of both crossings. In the changed RTL (``adr_cdc``) the copy's next state
is 0 while ``fab_rst_seen`` is 1, and otherwise as before: the word's enable bit on a load of
the configuration handshake, else the copy itself. The threshold's copy ``cfg_thresh`` and the
flag ``cfg_valid`` are unchanged, so a frame in progress keeps its threshold and every other
behaviour of the resets stays as it was.

In release 2.0's netlist the copy is the scan flip-flop ``u_cdc.cfg_enable`` (``SDFHx1``, ``D``
from a chain of five hold buffers behind the handshake's ``OAI22x1`` select). The synchronizer's
output register ``u_cdc.u_fab_rst_to_core.q`` has only ``QN``, the complement of
``fab_rst_seen``. The new next state is the old next-state net ANDed with that ``QN``. While
``fab_rst_seen`` is 0 both agree; while it is 1 the new one is 0, and since the handshake takes no
load while ``fab_rst_seen`` is 1, nothing else changes. One ``AO21x1`` does it: ``A1`` takes the
old next-state net (the last hold buffer's output), ``A2`` the synchronizer register's ``QN``,
``B`` stays on the island's tie net (low), and ``Y`` drives the copy's ``D``.

Gates by kind: one ``AO21x1_ASAP7_75t_L``. No flip-flop, inverter or buffer of the islands is
used.

The bound
~~~~~~~~~

``hresetn`` falls at t0. The first two flip-flops of ``u_fab_rst_sync`` clear at once. The
counting rule of the interface specification (section Minimum length: a signal that changes
asynchronously to a clock is taken by the next edge, or by the edge after it when the first finds
the flip-flop metastable) applies to the pipeline flip-flop that takes the cleared output, so
``fab_rst`` rises at the third ``hclk`` edge after t0 at the latest. ``fab_rst_seen`` follows at
the second ``clk`` edge after that, or at the third when the first finds the synchronizer
metastable. The copy clears at the next ``clk`` edge, ``accept_en`` at the next, and the input's
ready register ``tready_q`` at the next. A first beat can be taken at the edge at which
``tready_q`` falls, and at no later edge. So no first beat is taken at a ``clk`` edge later than
t0 + 3 ``hclk`` + 6 ``clk``: 7.5 ns + 4.0 ns = 11.5 ns at 400 MHz and 1.5 GHz (11.9 ns with
``clk`` at 1.35 GHz). This lies inside the minimum reset length of 8 ``clk`` plus 4 ``hclk``
cycles (15.4 ns at 1.5 GHz), so for every reset that meets the specification the bound falls
while ``hresetn`` is still low. Counted in time, a late edge follows only a change inside the
flip-flops' resolution window, and the design stops the input about one ``clk`` cycle earlier:
the design review's bench measured the latest first beat at 8.38 ns after the fall with a 60 ps
window, and at 11.39 ns with every synchronizer taking each change one edge late (finding
CR2-2); a simulation of the RTL without such models never takes a beat later than 2 ``hclk`` + 5
``clk`` (8.3 ns).

From the bound on, the input takes no first beat until ``CTRL.enable`` is written 1 and the
write has reached the core: while ``hresetn`` is low the copy is held at 0, since the handshake
takes no load while ``fab_rst_seen`` is 1; after the release the core keeps 0 until the
resend, which carries the defaults with enable 0; the next word with enable 1 is that of a write
after the release (a data phase waits while ``fab_rst`` is 1), with the crossing's latency of
section Configuration and status crossings of the interface specification. A first beat taken
before the bound starts a frame that runs to its result with the threshold that it started
with, since ``tready_q`` stays 1 in a frame whatever the enable.

Cases that the change must meet, each run by the change's testbench (``+test=fabric_reset_enable``
and the updated ``+test=enable_reset`` and ``+test=domain_reset``, whose status sweep with
``hresetn`` alone expected the input to stay open while ``hresetn`` was low; finding CR2-1) on the
change's RTL, and by the sign-off on the changed layout:

* ``hresetn`` falling with the input idle and the banks free (``CTRL.enable`` at 1 before), in
  mid-frame, at a frame's last beat, during a configuration transfer (a write whose word is
  still crossing), and during a status transfer; each at several phases of ``hresetn`` against
  both clocks. The bench offers first beats throughout and checks the bound as an assertion.
* the bound against the minimum reset length, and resets held well beyond it;
* ``rst_n`` alone (the fabric resends ``CTRL`` as it is, and the input reopens with no write, as
  before) and both resets, released in either order;
* scan shift with ``rst_n`` and ``hresetn`` held at 1: the used spare is a combinational gate on
  the copy's ``D``, which a scan flip-flop does not read in shift (``SE`` at 1 selects ``SI``),
  and no spare flip-flop is used, so the 24 chains and the spares left out of them are
  unchanged (``make chain-flush`` on the changed netlist).

Spare cell and island
~~~~~~~~~~~~~~~~~~~~~

``eco/cr2.tcl`` finds both registers by query, checks that the synchronizer register's ``QN``
enters the copy's next-state cone in release 2.0 (through the handshake's clear), and takes the
free ``AO21x1`` nearest the mean centre of the two registers. The copy stands at (153.8, 8.1) um
and the synchronizer register at (163.7, 10.3) um, near the south edge under the column
registers; their mean centre is (159.5, 9.3) um. The nearest free ``AO21x1`` is
``spare_i07_00_AO21x1_0`` of island i07_00, 11.2 um from that centre (Manhattan, cell centres;
``eco/edit.tcl`` on release 2.0's routed database), the island that release 1.3's enable change
also took. It is renamed ``eco_i07_00_AO21x1_0``; its ``A1`` and ``A2`` leave the tie net and
``B`` stays on it; its dont_touch is cleared, and every other mark of release 2.0's database is
written again in the changed one.

After the change 152 of the 153 islands keep every kind, and i07_00 has no free ``AO21x1``. The
flip-flops near i07_00 reach a free ``AO21x1`` of i07_01, i06_00 or i08_00 within about 21 um,
and the largest distance from any flip-flop to a free ``AO21x1`` stays 22.9 um, as before the
change, inside the bar of 25 um of section Spare cells, subsection Distance (release 2.0's DEF,
cell centres, Manhattan; finding CR2-5). ``make spare-check`` measures it on the changed layout.

Nets
~~~~

Four nets change:

* ``eco_cr2_enable_next``, new: the ``AO21x1``'s ``Y`` to the copy's ``D``;
* ``net21619``, the old next-state net: the last hold buffer (``hold22600``) now drives the
  ``AO21x1``'s ``A1`` in place of the copy's ``D``;
* ``u_cdc._076_``, the synchronizer register's ``QN``: one more load, the ``AO21x1``'s ``A2``.
  Like every changed net it loses its wires and is routed again whole, out to the island and
  back;
* ``spare_i07_00_tie2``, the island's tie net that held ``A1`` and ``A2``: two loads fewer.

Net names are those of release 2.0's netlist as ``make flow-final`` rebuilds it; the script finds
the nets by the registers' pins and does not depend on the names.

Timing at 666.7 ps
~~~~~~~~~~~~~~~~~~

Slack through the nets that the new gate joins, on release 2.0's routed layout with its SPEF
(``scripts/eco_slack.tcl``, the constraints of each mode):

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - Net
     - setup at SS, func
     - hold at FF, func
     - hold at FF, shift
     - Endpoint of the worst setup path
   * - ``net21619`` (old next state)
     - +54.9 ps
     - +85.4 ps
     - +54.3 ps
     - ``u_cdc.cfg_enable/D``
   * - ``u_cdc._076_`` (reset's complement)
     - +171.0 ps
     - +15.6 ps
     - +15.6 ps
     - ``u_cdc.cfg_thresh[0]/D``

The worst setup path into the copy runs from the core reset register ``u_core_rst_sync.rst``
through the handshake's load and its select ``u_cdc._325_`` and the five hold buffers (115 ps of
them at SS) to ``D``, with +54.9 ps at SS. The ``AO21x1`` (about 30 ps at SS from ``A1`` with one
``D`` pin and some 20 um of wire as load) and the longer route from the last hold buffer to the
island and back (about 10 ps) take about 40 ps of it: expected about +15 ps, against the speed
grade's aim of +10 ps at SS. The design review's trial of the change on a copy of the database
measured 31.0 ps taken on its own extraction, about +24 ps against the flow's +54.9 ps. On
the changed layout ``make eco-slack`` measured +24.0 ps at SS through the gate and +41.4 ps of
hold at FF on the new path in both modes (run record, change request CR-2 in metal). The hold buffers were put there by the flow's hold repair for the
copy's own loop (``QN`` through the select back to ``D``, +85.4 ps at FF) and stay as they are;
the gate adds about 10 ps at FF to that loop.

The new path from the synchronizer register through the ``AO21x1`` to ``D`` starts at a ``clk``
flip-flop 10 um from the copy: at SS about 50 ps of clock to ``QN`` and 40 ps of wire and gate,
so setup keeps about +500 ps. Its hold at FF is the check: about 29 ps of clock to ``QN`` (as
measured on the existing path to ``u_cdc.u_status.hold[1]/SI``, +15.6 ps) plus the gate and some
20 um of wire, expected above +25 ps in both modes. The reset's complement is routed again whole
(about 17 um of wire against 1.1 um, and 4.1 fF of load against 1.1 fF, in the review's trial),
which takes about 28 ps of setup at SS from its other paths (into ``u_cdc.cfg_thresh[0]``,
+171.0 ps before) and adds about 9 ps of hold at FF to its hop into ``u_cdc.u_status.hold[1]``
(finding CR2-3).

No other ``AO21x1`` lies nearer: i07_00's is 5.9 um from the last hold buffer ``hold22600`` and
the next, in i07_01, 14.4 um (finding CR2-4). Were the gate's setup at SS below +10 ps on the
changed layout, its ``A1`` would take the output of the hold buffer before the last one
(``hold22431``), leaving ``hold22600`` without a load and the path about 25 ps shorter, after
hold in shift from ``u_cdc.u_config.hold[8]`` had been timed again. That is not done unless the
measured slack asks for it.

``make eco-slack`` times every changed net at SS and FF in both modes on the changed layout and
fails on a negative slack or an untimed net other than a tie net; the sign-off times the whole
block at every corner.

Holding the other routes
~~~~~~~~~~~~~~~~~~~~~~~~

As in release 1.3: the edited layout is written as a DEF in which every net but the four has its
wires as ``FIXED``; the router keeps those and routes the changed nets around them on M2 to M4,
with pin access on M1, mending antenna faults with metal alone; the routed wires of the four
nets are spliced into the edited layout, and the splice fails if any other net's wires differ
from the base, wire for wire. The flow's own finishing steps (fill, extraction, timing report,
GDS) then run on the spliced layout as the flow variant ``eco``. ``make eco-final`` runs on 6
threads, as the base flow, and repeats byte for byte there.

Layers
~~~~~~

The changed nets are routed on M2 to M4, with vias V1 to V3 and pin access within the cells' own
M1 pin shapes. The change may add and remove shapes on M1 (via enclosures), V1, M2, V2, M3, V3
and M4, and on no other layer; which of them do differ is measured on the two GDS files
(``make eco-record``, ``scripts/gds_layers.py``), and those are the masks a chip would make anew.
V4 to V8, M5 to M9 and the base layers keep their masks; the sign-off's ``[frozen]`` check
judges them.

Proof
~~~~~

``files.synth`` of the change's sign-off is the change's RTL synthesized as release 2.0's is
(``make eco-synth``). ``make eco-equiv`` proves it equal to the change's RTL (``make equiv`` on
the copy, with the synthesis stages as hints), and then the changed netlist equal to it, with the
registers free (mode replace, no hints): registers cannot be paired by name there, since the
change's synthesis names the copy ``u_cdc.cfg_enable$_SDFFE_PP0P_`` and the changed netlist keeps
release 2.0's ``u_cdc.cfg_enable$_DFFE_PP_``. The two proofs together prove the changed netlist
equal to the change's RTL; a direct proof of a changed netlist against the RTL ended without an
answer on release 1.3's change, and on this one in the design review's trial (its budget of
500 s ran out), which is why the proof is split. ``make eco-equiv-fault`` compares release 2.0's
netlist with the changed one, registers paired by name and every compare point listed, and
passes only if that proof fails on the next state of exactly ``u_cdc.cfg_enable`` with every
other point decided (finding CR2-7). The sign-off's ``equiv`` check compares the changed netlist
with ``files.synth``, and its ``rtl`` check compares it with the change's RTL on random cycles
(finding CR2-6).

Checks
~~~~~~

* The change's sign-off (``signoff/gonbad_adr_cr2.toml``) with ``[frozen]`` against release 2.0's
  routed layout as ``make flow-final`` rebuilds it: base layers, pins, pin order, outline, clock
  tree and ports unchanged, and no change on V4 to V8 and M5 to M9. A renamed spare is the same
  cell in the same place, so the base layers see no change, while the check counts it once as
  removed and once as added. Its own targets: no cell moved or resized, at most one cell added
  and one removed, at most four nets rerouted.
* ``make spare-check`` on the changed layout expects one used ``AO21x1``; ``make eco-slack`` as
  above; ``make pin-check`` on the change's abstract.
* ``make eco-record`` writes the changed nets' wire by layer and the GDS layers whose masks differ
  from release 2.0's, and draws the changed nets.
* ``make eco-check-faults``: each of the change's own checks fails on a bad input (a held net
  moved, a negative slack, a wrong register, an undecided compare point, a changed layer left out
  of those that may differ).


Constraints
-----------

Modes and corners
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - ``clk`` 666.7 ps (740.7 ps up to release 1.3), ``hclk`` 2.5 ns, asynchronous
     - ``scan_en`` held at 0 by case analysis.
   * - ``shift``
     - ``clk`` and ``hclk`` both 5.0 ns, in phase from the tester
     - ``scan_en`` held at 1 by case analysis. The two clocks are timed as related clocks, so
       the lockup latches between the domains are checked.

Setup is checked at the slow corner (SS, 0.63 V, 100 C) and hold at each corner, the fast
corner included. The setup uncertainty is 25 ps on ``clk`` and 75 ps on ``hclk``, and the hold
uncertainty 8 ps on both. On-chip variation is a 5% early and late derate on cells and nets, and 10% on the SRAM
macros, which have only a typical view. Each port, the clocks included, is driven by a
BUFx4_ASAP7_75t_R, and each output carries 5 fF, about one input and 25 um of wire.

The layout is repaired against ``func`` alone, and its hold repair also covers ``shift``. The
scan flip-flops keep their checks along each chain whatever ``scan_en`` holds. The paths between
``clk`` and ``hclk`` and from the ``scan_in`` pins have no hold check in ``func``, so the flow
takes those exceptions back and gives ``scan_in`` a minimum input delay of 0 from the registers'
mean clock arrival before it repairs hold.

Port budgets
~~~~~~~~~~~~

The external delays are those of the statement of work. Each stream's figure holds for all of
its signals, its ready included, and all minimum delays are 0. The delays count from the mean
clock arrival at the port registers. The internal budget of a port path is the period less
the external delay and the setup uncertainty. That budget holds the register's clock-to-output
time or setup time, the logic, and the wire to the pin.

.. list-table::
   :header-rows: 1
   :widths: 18 10 24 24 24

   * - Ports
     - Clock
     - External delay in / out
     - Internal budget in
     - Internal budget out
   * - ``s_axis_*``
     - ``clk``
     - 333 / 333 ps
     - 666.7 - 333 - 25 = 308.7 ps
     - 308.7 ps
   * - ``m_axis_*``
     - ``clk``
     - 296 / 296 ps
     - 666.7 - 296 - 25 = 345.7 ps
     - 345.7 ps
   * - ``pt_*``
     - ``clk``
     - 407 / 407 ps
     - 666.7 - 407 - 25 = 234.7 ps
     - 234.7 ps
   * - ``ahb_*``
     - ``hclk``
     - 1,250 / 1,100 ps
     - 2,500 - 1,250 - 75 = 1,175 ps
     - 2,500 - 1,100 - 75 = 1,325 ps
   * - all ports in ``shift``
     - their clock
     - 2,000 / 2,000 ps (40% of the tester period)
     - 2,975 ps on ``clk``, 2,925 ps on ``hclk``
     - the same

The pass-through budget of 234.7 ps on each side (308.7 ps at 1.35 GHz) is why its two
registers stand next to their pins; stage 1, clocked early (section Core clock), leaves its
input side less by that aim. The stream ports are registered next to their pins for the same reason, and the ports'
only logic after the register is the reset gate of ``s_axis_tready`` and ``m_axis_tvalid``.

Crossings and asynchronous inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``func`` each path between ``clk`` and ``hclk`` has a maximum delay of one core period
(``core_period``, 666.7 ps; 740.7 ps up to release 1.3) without clock latency, and no hold check. Each such path ends at the first flip-flop of a synchronizer or at
the capture of a held word. A held word is captured at least two destination cycles after its
request reaches the synchronizer. One core period on each crossing path, the request
included, keeps the word settled before it is captured.

``rst_n`` and ``hresetn`` get the same bound of one core period in ``func`` from the pin, with no hold
check. The derivation of the minimum reset length relies on the assertion reaching the
synchronizer within one cycle. In ``shift`` the tester holds both resets high and the bound is
one tester period.

In ``func``, ``scan_in`` and ``scan_out`` carry no data. They keep a bound of one core period to
the first and from the last flip-flop of each chain, so that no chain end is left untimed.

No path inside one clock is declared false or multicycle.


Change record
-------------

Change request CR-1 resets ``CTRL.enable`` to 0 and holds the framing-error count of ``FRAMES``
at 65,535 until the next core reset (Gonbad-ADR interface specification, section Change record).
In release 1.3 the change's RTL and testbench were patches on release 1.2's, which make applied
to a copy; from commit 5cf48a5 on they are applied in the tree. In the change's RTL the reset value of the
enable register in ``adr_ahb`` and the count condition of the error counter in ``adr_ctrl``
change. The units, memories, floorplan, pins, clocks, power grid, scan and constraints stay as
they are. The change's testbench covers it in its runs ``+test=enable_reset`` and
``+test=error_count``. Release 1.3 makes the change in metal alone (section Change request CR-1
in metal).

Change request CR-2 makes a fabric reset clear the core's copy of ``CTRL.enable``: from 3
``hclk`` plus 6 ``clk`` cycles after ``hresetn`` falls (11.5 ns at 400 MHz and 1.5 GHz), the input
takes no first beat until ``CTRL.enable`` is written 1 and the write has reached the core
(Gonbad-ADR interface specification, section Change record). A frame whose first beat was taken
before that bound runs to its result; ``THRESH`` and every other behaviour of the resets stay as
they were. In the change's RTL the enable copy of ``adr_cdc`` gains the clear; ports, clocks, cycle
counts, register map, outline and pins stay as they are. The change's testbench covers it in
``+test=fabric_reset_enable``, ``+test=enable_reset`` and ``+test=domain_reset``. Release 2.1 makes the change in metal
alone (section Change request CR-2 in metal).
