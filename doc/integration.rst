=============================
Gonbad-ADR integration notes
=============================

Gonbad-ADR is delivered as one flat hard macro, ``gonbad_adr``, in ASAP7. The processing ASIC of
the image computer carries four instances, one for each review channel, and the instances are
independent of each other. The block sits between the detector front end on the west and the
classification engine on the east, and the 256-bit bus between the two passes through it. The
behaviour at the ports and registers is defined in the Gonbad-ADR interface specification. These
notes give what the chip needs to place, connect, clock, test and power the block.


Views
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Full layout with the standard-cell layouts merged in. The kit provides no layout for
       the SRAM macros, so the GDS holds only their placement.
   * - LEF
     - Outline, pins with their layers and positions, obstructions, and the supply pins on M9.
   * - Liberty
     - Timing models at the slow corner (SS, 0.63 V, 100 C) and the fast corner.
   * - Netlist
     - Final Verilog netlist with the scan chains.
   * - SPEF
     - Extracted parasitics of the final layout.
   * - SDC
     - Constraints of the two modes, ``func`` and ``shift``.

The Makefile builds all of them from the routed database. The SRAM macros have a typical timing
view only, and any SRAM path in the Liberty models is an estimate.

The outline is a rectangle 1.4 times as wide as it is tall, fixed at RTL freeze. The die is
318.654 x 227.610 um, with a core of 314.874 x 224.910 um. The routed layout of ``make
flow-final`` at commit 4d9eaa9 holds 113,431 standard cells without taps and filler, at 58%
utilization of the core.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 38 10 40

   * - Edge
     - Ports
     - Pins
     - Position
   * - North
     - ``s_axis_tdata[127:0]``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - 131
     - Centre third of the edge.
   * - West
     - ``pt_in[255:0]``
     - 256
     - Mid-height, within the 10 um corridor between the bank rows.
   * - East
     - ``pt_out[255:0]``
     - 256
     - As ``pt_in``. Bit k leaves at the height at which it enters.
   * - South
     - ``clk``, ``rst_n``, ``scan_en``
     - 3
     - Middle of the edge.
   * - South
     - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - 67
     - West of the middle.
   * - South
     - ``hclk``, ``hresetn``, ``ahb_*``
     - 88
     - East of the middle.
   * - South
     - ``scan_in[23:0]``, ``scan_out[23:0]``
     - 48
     - Spread over the edge, the pair of chain k below the k-th of 24 stripes.

Pins on the west and east edges are on M4 and M6, pins on the north and south edges on M5 and
M7. The LEF gives each position. M8 and M9 over the block hold its power mesh, and no chip
signal crosses the block.


Clocks
------

``clk`` is the core clock at 1.35 GHz and ``hclk`` the fabric clock at 400 MHz. The two are
asynchronous in functional operation, and the block makes all crossings between them itself.
The frame stream, the result stream and the pass-through bus are on ``clk``, the AHB-Lite slave
is on ``hclk``.

In scan shift both clock pins take the tester clock at 200 MHz, in phase.

The insertion delay of ``clk`` and ``hclk`` inside the block is in the Liberty models. The
``hclk`` tree is padded to the latency of ``clk``, so that the two agree when the tester drives
them in phase. The figures below are from the routed layout of ``make flow-final`` at commit
4d9eaa9. Latency and port skew were read by ``signoff run signoff/gonbad_adr.toml --only
slack,electrical,clocks``, the register arrivals from the flow's final clock report.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Clock latency
     - 386 ps
   * - Skew at the port registers
     - 22.5 ps
   * - ``clk`` arrival at the registers, slow corner
     - 331 to 379 ps, mean 356 ps
   * - ``clk`` arrival at the registers, fast corner
     - 205 to 235 ps, mean 219 ps

The registers of pass-through stage 1 are clocked about 25 ps ahead of the mean, to reduce the
hold buffers on ``pt_in``. The port budgets below count from the mean.


Port budgets
------------

The block assumes the external delays below, counted from the mean arrival of the clock at its
port registers. The neighbour must deliver each input within the input delay, and it has the
output delay to take each output. The figures of a stream hold for all of its signals, the ready
included.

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
   * - all ports in ``shift``
     - their clock
     - 2.0 ns
     - 2.0 ns

Minimum delays are 0, and the block meets hold without help from outside. Each input is assumed
to be driven by a BUFx4_ASAP7_75t_R, and each output to carry 5 fF, about one input and 25 um
of wire. ``rst_n``, ``hresetn`` and the scan ports have no functional budget.


Resets
------

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are active low,
asserted asynchronously, and released inside the block through a synchronizer. Each must be held
low for at least 8 ``clk`` cycles plus 4 ``hclk`` cycles, added, with both clocks running. In
functional operation that is 15.9 ns. The two can be asserted and released in any order.

A core reset drops the frame in progress and any result not yet sent. The output stream may end
in the middle of a result, and the next result starts with a header. The fabric registers keep
their values and are sent to the core again after the reset. A fabric reset returns ``CTRL`` and
``THRESH`` to their defaults and leaves the core to finish its frame.

A transfer on either stream can still complete at the first two or three ``clk`` edges after
``rst_n`` falls. None completes after that until the reset ends. After the core reset the input
opens once the configuration has arrived from the fabric.


Pass-through bus
----------------

``pt_out`` is ``pt_in`` delayed by exactly two ``clk`` cycles. The two register stages have no
reset and no clock gate. The bus passes data during either reset and whatever the state of the
core. The first register stands next to the west pins and the second next to the east pins, and
the bus crosses the block between them in one cycle on M4 to M6, in the corridor between the
bank rows. During scan shift the pass-through
registers are part of the chains, and ``pt_out`` carries scan data.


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
differ by at most one. On the routed layout of ``make flow-final`` at commit 4d9eaa9 each chain
holds 788 or 789 flip-flops, and three of them pass a lockup latch where the chain changes from
one clock to the other. A shift simulation through every chain of the routed netlist passes
(``make chain-flush``). ``scan_en`` = 1 selects shift and opens
all clock gates. Both clock pins take the tester clock at 200 MHz in phase, and ``rst_n`` and
``hresetn`` must be held at 1 throughout the test. The four flip-flops of the two reset
synchronizers are not scanned. ``scan_en`` must be 0 in functional operation.


Power
-----

The block has one supply pair, VDD and VSS, with its supply pins on the M9 straps of its mesh.
The IR analysis assumes bumps placed directly over the block.

* Each supply has its bumps on a square grid of 50 um pitch, and the VDD grid is centred on
  the die.
* The VSS grid is offset from the VDD grid by 25 um in both directions.
* Each pad is 16 um square and centred on the M9 strap of its supply nearest to its grid
  point.

On the final layout this model puts 35 VDD bumps and 24 VSS bumps over the block. The chip's
bump map over the block must match this model, or the block's IR result does not apply to it.

The limit is a static drop of 3% of the supply on each of VDD and VSS. The block is flat and fed
directly by the bumps, and the whole budget is used at this level. Static IR drop with this bump
model: not yet measured. The flow's own analysis with its default feed points read 4.7% on each
rail (``make flow-final`` at commit 4d9eaa9), which does not apply to the bump model.

The power estimate of the SRAM macros is 68.5 mW (4 mW for each of 16 frame banks and 1.5 mW for
each of the other three). Standard-cell power: not yet measured.

The block uses LVT cells, with SLVT limited to 25% of its cells for the chip's leakage budget.
SLVT cells are 12.2% of the standard cells of the routed layout (``make flow-final`` at commit
4d9eaa9).
