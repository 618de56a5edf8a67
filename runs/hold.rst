Hold buffers by endpoint class
==============================

Layout A holds 8,868 hold buffers among 113,412 standard cells (7.8%, 747 um2 of 17,210 um2),
and layout B holds 9,695. This record counts them by the pins that they delay, so that the
largest class and its cause can be found on each new layout.

A hold buffer is an instance named ``hold`` followed by a number, the name that hold repair gives
(``--pattern`` takes another). Each chain of hold buffers is followed forward to the pins that it
drives and backward to the cell or port that feeds it. Buffers and inverters of the data path are
passed in both directions, since each flip-flop has only an inverted output and often reaches the
next scan input through an inverter. A buffer takes the first of these classes that one of its
endpoints gives:

==========================  ================================================================
Class                       Endpoint
==========================  ================================================================
scan shift                  SI pin fed by a flip-flop, a lockup latch or a ``scan_in`` port
SRAM input                  input pin of a memory macro
pass-through                D pin of a ``u_passthru`` flip-flop
port                        output port, or any other pin of a chain fed by an input port
register to register        D pin of any other flip-flop
other                       anything else, named in the script's detail lines
==========================  ================================================================

The unit is the first name of the endpoint's flat instance name (``top`` for names without
one). For each SI hop from a flip-flop or latch the script compares the clock nets of the two
CLK pins and traces both back to the nearest clock gate and the clock port. Area is the LEF size
of each buffer. The distance is the Manhattan distance between the origins of the chain's first
cell and its endpoint, from the DEF.

Layout A's netlist is the hand-off netlist written from it, which has the same 113,431 instance
names (19 of them memories) as layout A's DEF. Layout B's is its own final netlist. Both were
counted with the script at commit 859bda7::

    python3 scripts/hold_buffers.py --netlist build/views/gonbad_adr.v \
      --def build/snap1/gonbad_adr.def --flow-home $FLOW_HOME --expect-some
    python3 scripts/hold_buffers.py --netlist build/snap2/gonbad_adr.v \
      --def build/snap2/gonbad_adr.def --flow-home $FLOW_HOME --expect-some

Each run takes about 9 s and 0.8 GB. The script was also run on bad copies of layout A's
netlist: its first 10 MB, the whole with ``%%`` added to line 400,000, the whole with the input
of hold14267 moved to a net without a driver, and the whole with
``--pattern 'hold_fix\d+' --expect-some``.
Each exited with status 1::

    hold_buffers: the netlist ends inside a statement
    hold_buffers: line 400000: cannot read '%%\n    .A2(net6505),\n    .B1(net1684),\n '
    hold_buffers: net undriven_net before hold buffer hold14267 has no driver
    hold_buffers: no instance name matches hold_fix\d+

Not checked. The classes come from connectivity alone. No hold slack was read, so a buffer whose
endpoints fall in two classes is counted in the first (281 in A, 287 in B), even where the hold
check that called for it belongs to the other class. The causes of the pass-through, SRAM and
register-to-register classes were not examined on the 11-lane layouts.

=====================  ======  ======  ========  ======  ======  ========
Class                  A       Share   A um2     B       Share   B um2
=====================  ======  ======  ========  ======  ======  ========
scan shift             6,502   73.3%   552.79    7,105   73.3%   605.22
SRAM input             222     2.5%    17.73     260     2.7%    21.05
pass-through           1,089   12.3%   89.13     1,175   12.1%   99.54
port                   120     1.4%    9.77      184     1.9%    15.10
register to register   907     10.2%   75.10     928     9.6%    77.36
other                  28      0.3%    2.33      43      0.4%    3.43
total                  8,868   100%    746.85    9,695   100%    821.70
=====================  ======  ======  ========  ======  ======  ========

The top units in layout A are u_network 1,804, u_colproj 866 and u_diff 459 for scan shift, and
u_cdc 235, u_result 204 and u_ingest 176 for register to register. Layout B has the same units,
with u_ingest before u_result.
All pass-through chains start at the ``pt_in`` ports. The SRAM inputs are 205 ``wd_in`` pins fed
from flip-flops and 17 ``addr_in`` pins in A. The other class is 28 logic inputs.

Every SI hop from a flip-flop or latch, by the clocks of its two flip-flops:

=================================  ======  =========  ============  ======  =========  ============
SI hop clocks                      A hops  With hold  Hold buffers  B hops  With hold  Hold buffers
=================================  ======  =========  ============  ======  =========  ============
other leaf, different clock gates  1,323   1,252      2,911         1,323   1,240      3,058
other leaf, ungated to gated       669     651        1,853         669     651        2,268
other leaf, gated to ungated       668     597        934           668     578        967
other leaf, same clock gate        3,755   510        510           3,757   521        530
other leaf, both ungated           908     129        177           820     132        166
other leaf, hclk to clk            3       1          2             3       0          0
same leaf, same clock gate         9,975   1          1             9,973   0          0
same leaf, both ungated            1,603   0          0             1,691   0          0
=================================  ======  =========  ============  ======  =========  ============

The largest class is scan shift, 73% of the hold buffers in both layouts, and the hop table
points at its cause. The 2,660 SI hops that link flip-flops under different clock gates, or a
gated flip-flop and an ungated one, are 14% of the 18,904 hops. Between 86% and 97% of them need
hold buffers, and they carry 5,698 buffers in A (64% of all) and 6,293 in B (65%). Hops between
two leaves of one gate's tree, or of the ungated tree, need a buffer in 14% to 16% of cases, and
hops on one leaf almost never do. The held hops are short (median 1.6 um between the two
flip-flops), so the chain order follows placement, and placement mixes the flip-flops of
different clock gates. The data thus points at skew between the trees below different clock
gates, and between the gated and ungated trees, that exceeds what a direct Q to SI path holds.
The clock skew at each hop was not measured. A chain order that keeps the flip-flops of each
clock gate together would remove most of these crossings, and balancing the insertion delays of
the gate trees would reduce the buffers on the crossings that remain.

At 8 lanes
----------

The first 8-lane layout (flow at acae4f8) held 7,428 hold buffers among 100,028 standard cells.
Two thirds were again scan shift, and 4,164 of them sat on SI hops between the trees of two
different clock gates, or between a gated and the free-running tree. The scan stitch then
ordered each chain by height alone, so a chain passed from one gate's tree to another's about
every eighth flip-flop, and each such hop carries the difference of two insertion delays.

The stitch now keeps the flip-flops of one clock gate, or of the free-running tree, together in
each half of a stripe, groups in the order of their mean height (``flow/scan_stitch.tcl``).
Hops across gate trees fell from 2,202 to 235. The later changes of the closure runs
(runs/closure.rst) took off the rest: the pass-through clocks trimmed before the global-route
repair, and the SLVT clock tree, whose lower insertion leaves less on-chip variation for hold to
cover. Counted with ``make hold-buffers`` on the final layout of the flow at 6d2c788:

=====================  ==========  ======  =========  ======
Class                  First       Share   Final      Share
=====================  ==========  ======  =========  ======
scan shift             4,988       67.2%   831        28.7%
SRAM input             236         3.2%    150        5.2%
pass-through           1,034       13.9%   1,022      35.3%
port                   141         1.9%    131        4.5%
register to register   951         12.8%   741        25.6%
other                  78          1.1%    18         0.6%
total                  7,428       100%    2,893      100%
standard cells         100,028             95,353
=====================  ==========  ======  =========  ======

The pass-through class is now the largest. Its 256 chains start at the ``pt_in`` ports, whose
minimum input delay of 0 counts from the registers' mean clock arrival. Stage 1 is clocked about
25 ps ahead of that mean, and the 5% on-chip variation on the two clock paths, which share only
the trunk, takes most of it back, so each bit still needs about four buffers.
A larger offset would move stage 1 out of the window that sign-off allows registers on port
paths, so the class stays. The register-to-register buffers lie mostly in u_ingest, u_result, u_cdc
and u_network. Their cause was not examined; the units that face ``hclk`` suggest the paths
between the two clocks that shift mode times, which was not checked.
