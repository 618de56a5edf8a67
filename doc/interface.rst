===================================
Gonbad-ADR interface specification
===================================

``gonbad_adr`` has two clock domains. The core domain on ``clk`` takes frames on the input
stream ``s_axis``, returns one result for each good frame on the output stream ``m_axis``, and
carries the pass-through bus. The fabric domain on ``hclk`` holds the AHB-Lite registers. The two
clocks are asynchronous, and each domain has its own reset.

This specification covers the signals at the ports, the registers, the result of a frame as
integer arithmetic, and the outcome wherever two requests meet. Results do not depend on the
lane count ``LANES`` or on the order in which the hardware works through a frame.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock. 666.7 ps (1.5 GHz) in functional operation, 5.0 ns in scan shift. Releases
       1.0 to 1.3 ran at 740.7 ps.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock. 2.5 ns in functional operation, 5.0 ns in scan shift.
   * - ``hresetn``
     - in
     - 1
     - async
     - Fabric reset, active low.
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - Frame beat.
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - Beat valid.
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - Block ready for a beat.
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a frame.
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - Result beat.
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - Result beat valid.
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - Consumer ready.
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - Last beat of a result.
   * - ``pt_in``
     - in
     - 256
     - ``clk``
     - Pass-through bus in.
   * - ``pt_out``
     - out
     - 256
     - ``clk``
     - Pass-through bus out.
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - Byte address.
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - Transfer type.
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - Write when 1.
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - Transfer size.
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - Write data.
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - Bus ready, the end of the previous data phase.
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - Slave ready.
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - Read data.
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - Response, 1 for ERROR.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. Must be 0 in functional operation.
   * - ``scan_in``
     - in
     - 24
     -
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 24
     -
     - Scan chain outputs.

Outputs change only after a rising edge of their clock. The rules hold for any ``clk`` and
``hclk`` periods at or above those of functional operation, in any ratio and phase. Times in ns
are given at the functional periods.


Registered resets
-----------------

Each reset pin passes through a synchronizer that asserts asynchronously and releases through
two flip-flops, followed by two plain flip-flops. The output of the last flip-flop is the
registered reset of the domain, ``core_rst`` on ``clk`` and ``fab_rst`` on ``hclk``.

* ``core_rst`` rises at the second or third ``clk`` edge after ``rst_n`` falls, and falls at the
  fourth or fifth ``clk`` edge after ``rst_n`` rises. The earlier edge applies when the change of
  ``rst_n`` meets the setup or recovery time of the flip-flop that first takes it.
* ``fab_rst`` follows ``hresetn`` in the same way on ``hclk``.
* Each register of a domain that has a reset takes its reset value at each edge that finds
  the registered reset at 1. The pass-through registers, the held crossing words and the
  AHB-Lite address-phase registers have none. A domain is in reset in each cycle in which its
  registered reset is 1.

``s_axis_tready`` and ``m_axis_tvalid`` are 0 in each cycle in which ``core_rst`` is 1. A
transfer on either stream can therefore complete at the edge where ``core_rst`` rises, which
the logic still handles as in normal operation, and at no later edge until the reset ends. The
AHB-Lite slave behaves in the same way on ``fab_rst`` (section Registers). No port accepts a
transfer while the logic behind it is in reset.


Frame input
-----------

A frame is 256 x 256 unsigned 8-bit pixels F[r][c], row r and column c from 0 to 255, sent as
4,096 beats in raster order.

.. list-table:: Beat n of a frame, n = 0 to 4095
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Content
   * - 8k + 7 : 8k, k = 0 to 15
     - F[n >> 4][16 (n & 15) + k]

Bits 7:0 of beat 0 hold the top-left pixel F[0][0]. Beat 17 holds row 1, columns 16 to 31.

A beat is accepted at a rising ``clk`` edge at which ``s_axis_tvalid`` and ``s_axis_tready`` are
both 1. The source may leave gaps between beats. ``s_axis_tdata`` and ``s_axis_tlast`` are used
only in accepted beats.

Framing
~~~~~~~

Frames are delimited by ``s_axis_tlast``. Beats are counted from the first beat of a frame.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``tlast`` on beat 4095
     - Good frame. It is processed and gives one result.
   * - ``tlast`` on beat n < 4095, beat 0 included
     - The frame is dropped and one framing error is counted. The next beat is the first beat
       of a new frame.
   * - No ``tlast`` on beat 4095
     - The frame is dropped and one framing error is counted. The following beats are accepted
       and discarded, up to and including the next beat with ``tlast``. The beat after that is
       the first beat of a new frame.

A dropped frame gives no result and does not advance the frame number. The framing error is
counted at the beat that ends the frame (early ``tlast``) or at beat 4095 (no ``tlast``). The
discarded beats count no further error.

Readiness
~~~~~~~~~

A frame is in progress from the edge that accepts its first beat to the edge that accepts its
last beat. Discarding after a missing ``tlast`` continues this state up to the beat with
``tlast``. While a frame or a discard is in progress, ``s_axis_tready`` is 1 in each cycle in
which ``core_rst`` is 0.

When no frame is in progress, ``s_axis_tready`` is 0 in each cycle in which any of these holds:

* ``core_rst`` is 1.
* The banks are not free. A frame takes them at its first beat. A good frame frees them when
  its result has been copied into the result buffer, a dropped frame at its last beat.
* No configuration has reached the core since the end of the last core reset.
* The enable bit last received by the core is 0, or a fabric reset has reached the core since
  it was received (section Resets).

When none of these holds, ``s_axis_tready`` rises no later than at the third ``clk`` edge after
the last of them ended.

``CTRL.enable`` is 0 after ``hresetn``, and the fabric reset clears the core's copy of it too:
from 3 ``hclk`` cycles plus 6 ``clk`` cycles after ``hresetn`` falls, the input takes no new frame
until the fabric has written ``CTRL.enable`` = 1 after the reset and that write has reached the
core (section Resets).

Enable is used only before the first beat of a frame. A frame in progress always runs to its
end, whatever is written to ``CTRL`` meanwhile.

The threshold of a frame is the value that the core holds when the frame starts. Which value
that is, when a write and a frame start come close together, is given in section
Configuration and status crossings.


Result output
-------------

Each good frame gives one result of 9 beats of 64 bits, in frame order. Beat 0 is the header
and beats 1 to 8 are the eight blocks of rank 0 to 7.

.. list-table:: Header, beat 0
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Content
   * - 7:0
     - ``dx``
     - Vector x component, two's complement.
   * - 15:8
     - ``dy``
     - Vector y component, two's complement.
   * - 21:16
     - ``px``
     - Column pitch, 8 to 47.
   * - 23:22
     -
     - 0
   * - 29:24
     - ``py``
     - Row pitch, 8 to 47.
   * - 30
     - ``flat_template``
     - 1 when the template is flat (DT = 0).
   * - 31
     - ``none_ranked``
     - 1 when no candidate was ranked and the vector is (px, py).
   * - 47:32
     - frame number
     - Number of results produced before this one since the end of the last core reset, modulo
       65,536. The first result after a core reset has number 0.
   * - 62:48
     -
     - 0
   * - 63
     -
     - 1, marks a header.

.. list-table:: Block beats, beats 1 to 8
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Content
   * - 7:0
     - block index
     - 16 br + bc of the block of this rank.
   * - 21:8
     - block sum
     - Sum B of the block.
   * - 62:22
     -
     - 0
   * - 63
     -
     - 0

``m_axis_tlast`` is 1 on beat 8 and 0 on every other beat. A beat is transferred at a rising
``clk`` edge at which ``m_axis_tvalid`` and ``m_axis_tready`` are both 1. While
``m_axis_tvalid`` is 1 and ``m_axis_tready`` is 0, ``m_axis_tdata`` and ``m_axis_tlast`` hold
their values and ``m_axis_tvalid`` stays 1, except on a core reset.

A core reset empties the result buffer, and ``m_axis_tvalid`` falls even if a result is only
partly sent. This is the one case in which ``m_axis_tvalid`` falls before its beat is taken.
The consumer must therefore treat each beat with bit 63 at 1 as the start of a new result and
discard any result that it has not yet received in full.

The result of a frame is copied into the result buffer when its difference step ends.
``m_axis_tvalid`` rises at the ``clk`` edge that copies the result into the result buffer. The
next frame can arrive and be processed while the previous result is still waiting for the
consumer. That frame waits at the end of its difference step until the previous result has been sent
in full, and the input stays closed meanwhile.


Pass-through bus
----------------

``pt_out`` is ``pt_in`` delayed by two ``clk`` edges. After edge t, ``pt_out`` holds the value
that ``pt_in`` had at edge t - 1. The two register stages have no reset and no clock gate, so
the bus is not affected by ``rst_n``, ``hresetn`` or the state of the core. ``pt_out`` is
unknown until the second ``clk`` edge after the clock starts. During scan shift ``pt_out``
carries scan data.


Registers
---------

Transfers
~~~~~~~~~

The slave follows AHB-Lite with 32-bit data. An address phase is taken at a rising ``hclk``
edge at which ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are all 1. NONSEQ and SEQ are
treated alike, and IDLE and BUSY are ignored. The data phase follows the address phase and
ends at the first edge at which ``ahb_hreadyout`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Transfer
     - Response
   * - Word read of a mapped register
     - OKAY, no wait state.
   * - Word write of ``CTRL`` or ``THRESH``
     - OKAY, no wait state. The register takes ``ahb_hwdata`` at the edge that ends the data
       phase.
   * - Word write of a read-only register
     - OKAY, no wait state, no effect.
   * - ``ahb_hsize`` other than 3'b010
     - ERROR, no effect.
   * - ``ahb_haddr[1:0]`` not 0
     - ERROR, no effect.
   * - Address 0x018 to 0xFFF
     - ERROR, no effect.
   * - Any transfer whose data phase falls in a cycle with ``fab_rst`` at 1
     - Wait states until ``fab_rst`` falls, then the response above.

An ERROR response takes two cycles, the first with ``ahb_hreadyout`` at 0 and ``ahb_hresp`` at
1, the second with both at 1. OKAY has ``ahb_hresp`` at 0.

In each cycle in which ``fab_rst`` is 1, a transfer in its data phase gets ``ahb_hreadyout``
at 0 and ``ahb_hresp`` at 0. After ``fab_rst`` falls, the transfer is performed as if its data
phase had started in the first cycle after the release, and a write takes the ``ahb_hwdata``
of that cycle. The one exception is the second cycle of an ERROR response, which completes even
if ``fab_rst`` has risen, because the response has already started and has no effect. Outside a
data phase ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0, in reset as well. The address-phase
registers have no reset. An address phase taken while the fabric is in reset, or in the first
cycle after it, is not lost.

In the last cycle of a read's data phase, ``ahb_hrdata`` holds the value that the addressed
register has in that cycle. A read that directly follows a write to the same register returns
the written value. Outside that cycle ``ahb_hrdata`` is not specified.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 16 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4741_4452
     - Constant, "GADR" in ASCII.
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0000
     - [0] enable.
   * - 0x008
     - ``THRESH``
     - RW
     - 0x0000_0010
     - [7:0] threshold.
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x0000_0001
     - [0] config_pending, [1] core_in_reset.
   * - 0x010
     - ``FRAMES``
     - RO
     - 0x0000_0000
     - [15:0] results, [31:16] framing errors.
   * - 0x014
     - ``LAST``
     - RO
     - 0x0000_0000
     - [7:0] dx, [15:8] dy, [21:16] px, [29:24] py, [30] flat_template, [31] none_ranked.

The reset values are those that ``hresetn`` gives, except ``STATUS.core_in_reset``, which
follows the core at all times. Bits not listed read as 0, and writes to them have no effect.

``CTRL.enable``
   1 lets the input side accept new frames. 0 stops it before the next frame. It resets to 0,
   so the input takes no frame after ``hresetn`` until it is written 1.

``THRESH.threshold``
   The threshold of the difference step. A difference counts when it is strictly greater.

``STATUS.config_pending``
   1 while the fabric holds a configuration that the core has not yet acknowledged. It is set
   at the edge that ends a write to ``CTRL`` or ``THRESH``, and held at 1 while either domain is
   in reset as seen on ``hclk``. It clears when the core acknowledges a send that was loaded
   after the last such write or reset. After ``hresetn`` it reads 1 until the resend of the
   defaults has been acknowledged. With no further write or reset, it reads 0 within 8 ``hclk``
   cycles plus 8 ``clk`` cycles after the latest of these: the edge that ends the last write, the
   fall of ``core_rst``, the fall of ``fab_rst``.

``STATUS.core_in_reset``
   ``core_rst`` through a two-flip-flop synchronizer on ``hclk``. It follows ``core_rst`` two or
   three ``hclk`` edges later.

``FRAMES``
   Counts since the end of the last core reset. Bits 15:0 count the results produced, modulo
   65,536, and equal the frame number of the next result. A result is produced when it is copied
   into the result buffer. Bits 31:16 count the framing errors up to 65,535 and hold that value
   until the next core reset. Further framing errors are not counted.

``LAST``
   Bits 31:0 of the header of the last result produced, 0 if there is none since the end of the
   last core reset.

``FRAMES`` and ``LAST`` are copies that the core sends through the status crossing. They read 0
after ``hresetn`` until the first status word arrives.


Configuration and status crossings
----------------------------------

The core does not read the fabric registers directly, and the fabric does not read the core's
counters directly. Each direction has a held word with a request and an acknowledge through
two-flip-flop synchronizers. A held word has no reset and is loaded only when its handshake is
idle and neither domain is in reset. The receiving side takes the word when it sees the request
change. It receives a word that the sending side held, not a mix of two.

Configuration
~~~~~~~~~~~~~

The configuration word holds ``CTRL.enable`` and ``THRESH.threshold``. The fabric sends it after
each write to either register and once after the end of each reset of either domain. After a
reset of the fabric it carries the reset values, enable 0 and threshold 0x10. Writes
that come while a send is in flight are merged, and the core receives the latest value. An
intermediate value may not reach the core at all.

The core keeps the last received word. A frame takes its threshold from this word when it
starts and uses it for all of its pixels. Let W be the ``hclk`` edge that ends a write to
``THRESH``. For the defaults after a fabric reset, W is the edge at which ``fab_rst`` falls.
While neither domain is in reset:

* A frame whose first beat is accepted at or before W uses the value from before the write.
* A frame whose first beat is accepted more than 8 ``clk`` cycles plus 4 ``hclk`` cycles after
  W uses the written value or a later one.
* A frame whose first beat is accepted after the end of a read that returned
  ``STATUS.config_pending`` at 0, issued after the write, uses the written value or a later one.
  A read is issued after a write when its address phase is taken at or after the edge that ends
  the write.
* Between these, the order is free. The frame uses either value.

A write of ``CTRL.enable`` = 0 stops the input from taking a first beat more than 10 ``clk``
cycles plus 4 ``hclk`` cycles after the write, or after the end of a read that returned
``STATUS.config_pending`` at 0, issued after the write. This lasts until enable is written to 1
again. A write of 1 reaches the input in the same time.

Status
~~~~~~

The status word holds ``FRAMES`` and ``LAST``. The core sends it after each result, after each
framing error, and once after the end of each reset of either domain. Updates that come while a
send is in flight are merged, so ``FRAMES`` can skip values. While the fabric is in reset, no
status word is sent, and the resend after the release brings the current counts.

The fabric loads ``FRAMES`` and ``LAST`` together from one word at one ``hclk`` edge. A read of
either returns the whole register from before or from after an update, not a mix. Two separate
reads can fall on either side of an update. To read a matching pair, read ``FRAMES``, ``LAST`` and
``FRAMES`` again, and accept the pair if both ``FRAMES`` values are equal and neither ``core_rst``
nor ``fab_rst`` was 1 from 8 ``hclk`` cycles plus 4 ``clk`` cycles before the first read's address
phase until the last read ended.

While neither domain is in reset, ``FRAMES`` holds a count of the core, or a later one, within
8 ``hclk`` cycles plus 4 ``clk`` cycles after the count changes, and ``FRAMES`` and ``LAST`` hold
the core's current counts within the same bound after the later of ``core_rst`` and ``fab_rst``
falls. A framing error's count changes at the edge that accepts the beat that ends the frame.


Frame processing
----------------

The result is defined by integer arithmetic on the frame. All quantities below are exact, with
the width given in the last table of this section.

Sums
~~~~

* Row sum Prow[r] = sum over c of F[r][c], column sum Pcol[c] = sum over r of F[r][c].
* Pixel sum S = sum of all 65,536 pixels.
* Template T[r][c] = F[112 + r][112 + c], r and c from 0 to 31, with N = 1,024 pixels.
* ST = sum of T, STT = sum of T², and DT = N · STT - ST², which is not negative.

Period
~~~~~~

The pitch is found for each projection P in the same way, with m = S >> 8 (the same m for
both):

.. math::

   d[k] = P[k] - m, \qquad R(t) = \sum_{k=t}^{255} d[k]\, d[k-t], \qquad t = 8 \ldots 47

The pitch is the t with the largest R(t), the smaller t on equal values. R(t) is neither
normalized nor divided by its number of terms. ``px`` is the pitch of Pcol and ``py`` the pitch
of Prow. A frame whose projections are both constant gives R(t) = 0 for all t, and so
``px`` = ``py`` = 8.

Candidates
~~~~~~~~~~

Candidate (i, j), i and j from 0 to 31, is the vector dx = px - 16 + i, dy = py - 16 + j, with
raster index idx = 32 j + i. Its window is W[r][c] = F[112 + dy + r][112 + dx + c], r and c from 0
to 31. dx and dy lie between -8 and 62.

* STF = sum of T[r][c] · W[r][c], SF = sum of W, SFF = sum of W².
* num = N · STF - ST · SF, a signed value.
* DF = N · SFF - SF², not negative.

A candidate is ranked unless one of these holds:

* \|dx\| < 8 and \|dy\| < 8.
* DF = 0.
* DT = 0. Then no candidate is ranked.

Ranking
~~~~~~~

With sign(x) being -1, 0 or +1, a ranked candidate c beats a ranked candidate b when:

* sign(num\ :sub:`c`) > sign(num\ :sub:`b`), or
* both signs are +1 and num\ :sub:`c`\ ² · DF\ :sub:`b` > num\ :sub:`b`\ ² · DF\ :sub:`c`, or
* both signs are -1 and num\ :sub:`c`\ ² · DF\ :sub:`b` < num\ :sub:`b`\ ² · DF\ :sub:`c`, or
* the two are equal (same sign and equal products, or both signs 0) and idx\ :sub:`c` <
  idx\ :sub:`b`.

This is the order of the normalized cross-correlation num / sqrt(DF · DT), compared without
rounding, with ties to the first candidate in raster order. It is a strict total order, and the
best candidate is the same whatever the order in which candidates are scored.

If any candidate is ranked, the vector (dx, dy) is that of the best one and ``none_ranked`` is 0.
Otherwise the vector is (px, py) and ``none_ranked`` is 1. ``flat_template`` is 1 when DT = 0,
which always comes with ``none_ranked`` at 1.

Difference
~~~~~~~~~~

With the vector (dx, dy) and the frame's threshold thr, for all r and c from 64 to 191:

.. math::

   ref = \left\lfloor \frac{F[r+dy][c+dx] + F[r-dy][c-dx] + 1}{2} \right\rfloor,
   \qquad e = |F[r][c] - ref|

e is counted when e > thr. Block (br, bc), br and bc from 0 to 15, covers rows 64 + 8 br to
64 + 8 br + 7 and columns 64 + 8 bc to 64 + 8 bc + 7. Its index is 16 br + bc and its sum B is
the sum of its counted e.

The top 8 are the first eight blocks when all 256 are ordered by B from largest to smallest and,
on equal B, by index from smallest to largest. They are sent in that order, and blocks with
B = 0 are included when fewer than eight sums are positive. With thr = 255 no difference is
counted, and the result lists blocks 0 to 7 with sum 0.

Widths
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Quantity
     - Range
     - Bits needed
   * - Prow, Pcol
     - 0 to 65,280
     - 16, unsigned
   * - S
     - 0 to 16,711,680
     - 24, unsigned
   * - d[k]
     - -65,280 to 65,280
     - 17, signed
   * - R(t)
     - magnitude below 2^40
     - 41, signed
   * - ST, SF
     - 0 to 261,120
     - 18, unsigned
   * - STT, STF, SFF
     - 0 to 66,585,600
     - 26, unsigned
   * - num
     - magnitude below 2^36
     - 37, signed
   * - DT, DF
     - 0 to below 2^36
     - 36, unsigned
   * - idx
     - 0 to 1,023
     - 10, unsigned
   * - B
     - 0 to 16,320
     - 14, unsigned
   * - num² · DF
     - below 2^108
     - 108, unsigned


Resets
------

Each reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * -
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - Core
     - The frame in progress, a discard, a frame waiting for the result buffer and the result
       buffer are dropped. The counters, a framing-error count held at 65,535 included, and
       the frame number return to 0. The core drops the received configuration, and the input
       stays closed after the reset until the fabric's resend arrives.
     - Runs on. The frame in progress finishes with the threshold it started with, and
       results go on. The counts and the threshold are kept. The core's copy of the enable is
       cleared, and from 3 ``hclk`` plus 6 ``clk`` cycles after ``hresetn`` falls no first beat
       is taken. Status words are not sent while the fabric is in reset.
   * - Fabric
     - Registers keep their values and the bus works as usual. ``STATUS`` reads
       ``core_in_reset`` and ``config_pending`` at 1 during the reset. ``FRAMES`` and ``LAST``
       keep their old values until the core's first status word after the reset, which carries
       zero counts and a zero ``LAST``.
     - ``CTRL`` and ``THRESH`` return to their defaults, ``CTRL.enable`` to 0, and ``FRAMES``
       and ``LAST`` to 0. Data phases wait until the release.
   * - After the release
     - The fabric resends ``CTRL`` and ``THRESH``. The input opens when the word arrives if
       ``CTRL.enable`` is 1, with no further write. The next result has frame number 0 and
       starts with a header.
     - The fabric sends the defaults, with enable 0, which apply to frames by the rules of
       section Configuration and status crossings. The input takes no new frame until
       ``CTRL.enable`` is written 1 and the write has reached the core. The core resends its
       counts.
   * - ``pt_out``
     - Not affected.
     - Not affected.

When both resets are asserted together, both columns apply. After both have ended, the fabric
sends its defaults, with enable 0, and ``FRAMES`` and ``LAST`` read 0. The input takes no frame
until ``CTRL.enable`` is written 1. The two resets can be released in either order.

After the end of a core reset alone, with ``CTRL.enable`` at 1, ``s_axis_tready`` rises within 8
``clk`` cycles plus 4 ``hclk`` cycles after ``core_rst`` falls. A fabric reset, alone or with a
core reset, sets ``CTRL.enable`` to 0 and clears the core's copy of it. No first beat is taken at
a ``clk`` edge later than 3 ``hclk`` cycles plus 6 ``clk`` cycles after ``hresetn`` falls (11.5
ns at 400 MHz and 1.5 GHz, 11.9 ns with ``clk`` at 1.35 GHz; counted as in section Minimum length), whether ``hresetn`` is still low, released, or followed by the fabric's
resend of the defaults, until the fabric writes ``CTRL.enable`` = 1 after the release and that
write has reached the core (section Configuration and status crossings). The bound lies inside the
minimum reset length below, so it falls while ``hresetn`` is still low. A frame whose first beat
was taken before it runs to its result. With the banks free, ``s_axis_tready``
rises within 10 ``clk`` cycles plus 4 ``hclk`` cycles after the edge that ends that write, or
within 8 ``clk`` cycles plus 4 ``hclk`` cycles after ``core_rst`` falls, whichever is later.

Minimum length
~~~~~~~~~~~~~~

Each of ``rst_n`` and ``hresetn`` must be held low for at least 8 ``clk`` cycles plus 4 ``hclk``
cycles, added: 15.4 ns in functional operation at 1.5 GHz (15.9 ns at 1.35 GHz) and 60 ns in
scan shift. Both clocks must run throughout. A shorter reset is outside this specification. The
time between two resets of a domain has no minimum.

The length is derived from the worst-case progress of the reset through both domains. A signal
that changes asynchronously to a clock is taken by the next edge, or by the edge after it when
the first finds the flip-flop metastable. Counts are therefore in whole cycles of the receiving
clock.

A reset must clear its domain and the other domain's side of both crossings. It must also hold
until the cleared request of the other side has passed the synchronizer on its side,
because otherwise its side would take the old request as new when it leaves reset (the core, for
instance, would take the old configuration word as the first one after its reset).

.. list-table:: ``rst_n``, counted from its fall (t0) and its rise (t1)
   :header-rows: 1
   :widths: 62 38

   * - Step
     - Time
   * - ``core_rst`` rises, through the first pipeline flip-flop, one cycle for it to settle,
       and the second pipeline flip-flop
     - at most t0 + 3 ``clk``
   * - All core registers that have a reset are reset. The registers behind the unit gates
       see the forced enable through the latch of their clock gate at the next edge. The data
       registers behind the bank read, network window and result data gates have no reset;
       their gates open only on a load. A load already under way when ``core_rst`` rises may
       still take place at the first edge of the reset; the flags that would make any unit
       read such a register are reset, so nothing reads it before it is loaded again.
     - 1 ``clk`` after ``core_rst`` rises
   * - The fabric sees the core reset through its two-flip-flop synchronizer and clears its
       side of both crossings at the next edge
     - at most 4 ``hclk`` after ``core_rst`` rises
   * - The cleared configuration request passes the core's two-flip-flop synchronizer
     - at most 3 ``clk`` after the clear
   * - ``core_rst`` falls, after the two synchronizer flip-flops and the two pipeline
       flip-flops, the first edge possibly at once
     - at least t1 + 3 ``clk``

Everything is cleared before ``core_rst`` falls when t1 - t0 is at least 4 ``hclk`` cycles plus
3 ``clk`` cycles. ``hresetn`` follows the same steps with the clocks exchanged and needs at least
4 ``clk`` cycles plus 3 ``hclk`` cycles. The minimum of 8 ``clk`` cycles plus 4 ``hclk`` cycles
covers both counts with at least 4 ``clk`` cycles to spare.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Write to ``THRESH`` in the cycle in which a frame starts
     - Order free between the bounds of section Configuration and status crossings. The frame
       uses the old or the new value for all of its pixels.
   * - Two writes to ``THRESH`` or ``CTRL`` close together
     - The core receives the later value. The earlier one may not reach it. Each frame uses a
       value that the register has held.
   * - Write to ``CTRL.enable`` during a frame
     - The frame runs to its end. The new value applies before the next first beat.
   * - Write to ``CTRL`` or ``THRESH`` while the core is in reset
     - The fabric keeps it and sends it after the core reset.
   * - Read of a register directly after a write to it
     - Returns the written value.
   * - Write to a read-only register
     - OKAY, no effect.
   * - Read of ``FRAMES`` or ``LAST`` while the core updates them
     - The whole register from before or from after the update.
   * - Status update while the fabric is in reset
     - Not delivered. The core's resend after the release brings the current counts.
   * - Output stalled while the next frame arrives
     - The next frame is accepted once the banks are free, and processed. It waits at the end of
       its difference step until the stalled result has been sent, and ``s_axis_tready`` stays
       0 meanwhile. The stalled result's beats hold their values.
   * - Early, late or missing ``tlast``
     - As in section Framing.
   * - Core reset while a result is being sent
     - The result is cut and ``m_axis_tvalid`` falls. The next result starts with a header
       (bit 63 at 1), and the consumer discards the cut result.
   * - ``rst_n`` falls while a beat is offered on either stream
     - Transfers can complete up to the edge at which ``core_rst`` rises, and none after it.
   * - First AHB-Lite transfer after ``hresetn`` rises
     - Wait states while ``fab_rst`` is still 1, then performed. It is not lost.
   * - ``fab_rst`` rises during the second cycle of an ERROR response
     - The response completes.
   * - ``rst_n`` and ``hresetn`` together
     - Both domains reset, and ``CTRL.enable`` is 0 afterwards. The release order is free.
   * - First beat offered after ``hresetn`` falls, before ``CTRL.enable`` is written 1
     - Taken only at a ``clk`` edge at most 3 ``hclk`` cycles plus 6 ``clk`` cycles after the
       fall (11.5 ns at 400 MHz and 1.5 GHz), while the core still holds an earlier word with
       enable at 1; the frame then runs to its result. At no later edge until a write of
       ``CTRL.enable`` = 1, made after the release, has reached the core.
   * - ``hresetn`` falls during a configuration transfer to the core
     - The word in flight may reach the core before the fabric reset does; its enable is then
       cleared by the bound above as well. The fabric sends its defaults after the release.
   * - Framing error while ``FRAMES[31:16]`` is 65,535
     - The frame is dropped as in section Framing, and the count stays at 65,535.
   * - Equal R(t), equal scores, equal block sums
     - The smaller lag, the lower raster index, the lower block index.


Scan ports
----------

``scan_en`` must be 0 in functional operation. At 1 it selects the scan input of all
flip-flops and opens all clock gates, and both clocks then run at the tester rate, in phase.
``rst_n`` and ``hresetn`` must be held at 1 during scan shift. The four flip-flops of the reset
synchronizers are not in any chain.

The 24 chains run from ``scan_in[k]`` to ``scan_out[k]``. Their contents and lengths are given
by the final netlist. In functional operation the value of ``scan_out`` is not specified.


Change record
-------------

Change request CR-1 changes two points of release 1.2. The ports, clocks, port budgets, cycle
counts, results and every other rule stay as they were.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Item
     - Release 1.2
     - CR-1
   * - ``CTRL`` reset value (section Register map)
     - 0x0000_0001, enable at 1
     - 0x0000_0000, enable at 0
   * - Configuration word sent after a fabric reset (section Configuration)
     - Enable 1, threshold 0x10
     - Enable 0, threshold 0x10
   * - Reset table, ``rst_n`` alone (section Resets)
     - The input opens when the fabric's resend arrives.
     - The input opens when the resend arrives if ``CTRL.enable`` is 1, with no further write.
   * - Reset table, ``hresetn`` alone
     - The defaults apply to the next frame, and the input stays open.
     - The defaults, with enable 0, apply to the next frame, and the input takes no new frame
       until ``CTRL.enable`` is written 1.
   * - Reset table, both resets
     - The input opens when the defaults arrive.
     - The input takes no frame until ``CTRL.enable`` is written 1.
   * - Bound on ``s_axis_tready`` after a reset (section Resets)
     - 8 ``clk`` cycles plus 4 ``hclk`` cycles after ``core_rst`` falls, or after ``fab_rst``
       falls if the fabric leaves reset later.
     - The same after a core reset alone. After a fabric reset, 10 ``clk`` cycles plus 4
       ``hclk`` cycles after the write of ``CTRL.enable`` = 1, or 8 ``clk`` cycles plus 4
       ``hclk`` cycles after ``core_rst`` falls, whichever is later.
   * - ``FRAMES[31:16]``, framing errors (section Register map)
     - Modulo 65,536
     - Up to 65,535, held until the next core reset
   * - ``FRAMES[15:0]``, results
     - Modulo 65,536, the frame number of the next result
     - Unchanged
   * - Requests that meet
     -
     - Rows for a first beat offered after ``hresetn`` and for a framing error at 65,535

Release 2.0, the speed grade of 1.5 GHz, changes no port, register, rule or result of this
specification: only the core clock, now 666.7 ps in functional operation, and with it the times
in ns that count ``clk`` cycles, such as the minimum reset length. Inside the block two steps
take one ``clk`` cycle more, which no rule above states in cycles: the end of a frame's input,
and so its result, comes one cycle later (44,028 cycles a frame in the testbench's workload
against 44,027), and after a framing error the status word that carries the count is sent one
cycle later. The bounds in cycles of sections Configuration and Status hold as they stand.

Change request CR-2 changes one point of release 2.0: a fabric reset clears the core's copy of
``CTRL.enable``. The ports, clocks, port budgets, cycle counts, results, register map and every
other rule stay as they were.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Item
     - Release 2.0
     - CR-2 (release 2.1)
   * - Core's copy of ``CTRL.enable`` after ``hresetn`` alone (section Resets)
     - Kept until the fabric's resend of the defaults arrives after the release
     - Cleared while the fabric reset, seen through the core's synchronizer, is 1
   * - First beat after ``hresetn`` falls, with ``CTRL.enable`` at 1 before and the banks free
     - Taken while ``hresetn`` is low and up to about 19 ns after its release
     - Taken at no ``clk`` edge later than 3 ``hclk`` plus 6 ``clk`` cycles after the fall
       (11.5 ns), until ``CTRL.enable`` is written 1 after the release and the write has reached
       the core
   * - A frame started before that bound, and ``THRESH``, counts and status after ``hresetn``
     - As specified
     - Unchanged
   * - Requests that meet
     -
     - The row for a first beat offered after ``hresetn`` states the bound; a row for
       ``hresetn`` during a configuration transfer

Release 2.2 changes no rule of this specification. It mends one point at which release 2.1 did
not meet section Register map: in the first ``hclk`` cycle in which ``STATUS.core_in_reset``
read 1, ``STATUS.config_pending`` still read 0, so a read in that cycle returned 0x0000_0002.
From release 2.2 ``config_pending`` reads 1 in every cycle in which either domain is in reset as
seen on ``hclk``, that first cycle included.

Release 2.3 changes no port, register or behaviour of the block. It corrects the condition of the
rule for reading a matching pair of ``FRAMES`` and ``LAST`` (section Status), which release 2.2
stated as no reset between the first and the last read: a first read within the bound after a
core reset could return the count from before the reset and still pass it.
