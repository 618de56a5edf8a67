Static IR drop and the power grid
=================================

The block is fed by flip-chip bumps over its M9 straps, and the specification limits the
static drop to 3% of the supply on each rail. Whole sign-off run 1, on layout A at 11 lanes,
read 2.44% on VDD and 3.10% on VSS, worst at the north edge of the centre column. This record
covers the feed model, the cause of the drop and the change to the grid, on the 8-lane block
(die 311.472 x 222.480 um).

Feed model
----------

The feed model had placed the VDD bump grid on the die centre and the VSS grid 25 um off in
both directions. The die edges cut the two grids differently, so that on layout A VSS had 24
bumps against 35 for VDD, and its last row of bumps lay 39 um below the north edge. The model
favoured one supply by its placement alone.

Both supplies now follow one rule. Bumps of a supply lie on a 50 um square grid and each pad is
16 um square, as before. The VDD grid lies 12.5 um below and left of the die centre and the
VSS grid 12.5 um above and right of it, so that a half turn of the die maps one supply's bumps
onto the other's, and for any outline both supplies get the same number of bumps. On the
8-lane die each has 24. Each pad sits on the M9 strap of its supply nearest its grid point and
feeds it along its 16 um. No figure of the model is set per rail.

Cause
-----

The first 8-lane layout (flow at 703be1b) was judged with the new model. The sources were
written from its DEF to a scratch copy of the configuration, and the sign-off command ran
power and IR drop on it::

    signoff run build/p_cfg/gonbad_adr.toml --only power,ir -D final=build/p_snap --out build/p_ir0 -j 4
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 4.647 % (at most 3), 32.5 mV at clkbuf_2_1__f_clk_branch_west_net (23.004, 116.1)
            fail drop/VSS: 4.1754 % (at most 3), 29.2 mV at clkbuf_leaf_15_clk_branch_east_net (290.898, 106.11)
    figures: power_mw=184.54

The drop map showed the worst drop in strips along the die edges that have no bump of the
supply. Each pad sits on an M9 strap of its supply, and those straps were 21.6 um apart, so the
pads moved up to 10.8 um from their grid points. The first VDD bump column was then 50 um from
the west edge and the first VDD row 49 um from the south edge. The last VSS column was 48 um
from the east edge and the last VSS row 49 um from the north edge. The whole current of such a
strip reaches a bump only by crossing the mesh sideways. M8 and M9 had straps 1.6 um wide every
21.6 um for each supply, 7.4% of each layer, which at the sign-off's 0.401 ohm a square is
5.4 ohm a square for each supply. Together with M6 and M7 the mesh spread current at about
3 ohm a square each way. At the block's average of 3.8 uA/um2, a strip 50 um wide fed from one
side drops about 15 mV across the mesh, which adds to the 7 to 10 mV seen around the bumps.
The worst points were the large clock buffers at the ends of the corridor at mid-height, which
lie in these strips. The north-edge drop on layout A had the same cause, with the north edge
39 um beyond the last VSS row, where the input buffers of the frame port and a memory clock
buffer crowd the top rows.

Fix
---

M8 and M9 carry no signals, so their straps were widened to the deck's largest width of
2.0 um, at its 1.0 um spacing for wide metal, and repeat every 7.2 um for each supply
(``flow/pdn.tcl``, commit a18af98). Each supply now has 28% of each of the two layers,
1.44 ohm a square, and a pad now lies at most 3.6 um from its grid point. M1 to M7 are as
before, so the signal tracks, the M4 and M6 tracks of the corridor among them, did not change.
The flow was run again from the same netlist::

    make flow-clean flow-final FLOW_WORK=$PWD/build/p_flow FLOW_THREADS=4
    [INFO DRT-0199]   Number of violations = 0.

The sources were generated from that layout (``signoff/power_sources.toml``, commit b0dc2a5)
and the same check was run::

    signoff run build/p_cfg/gonbad_adr.toml --only power,ir -D final=build/p_flow/final --out build/p_ir1 -j 4
    FAIL  ir           2 of 3 items passed
            fail pending/drop/VSS: nothing fails under the pending row gonbad_adr:ir:drop/VSS: remove the row
    figures: power_mw=184.21

    Net              : VDD
    Worstcase IR drop: 1.37e-02 V
    Percentage drop  : 1.95 %
    Net              : VSS
    Worstcase IR drop: 1.50e-02 V
    Percentage drop  : 2.14 %

Both drops pass. The check failed only on the row of ``signoff/pending`` that listed the VSS
drop, and that row has since been removed.

The layout checks and the DRC deck were run on the same layout::

    signoff run build/p_cfg/gonbad_adr.toml --only drc,grid,macros,routing -D final=build/p_flow/final --out build/p_drc1 -j 4
    PASS  grid         7 of 7 items passed
    PASS  macros       15 of 15 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 148 of the die's 736 windows; --seed draws others
            note: 138092 markers lie in 15 rules that stock blocks break too, and are not judged

Whole run 1 on layout A had 100,836 such markers in 14 rules. Of the 138,092 here, 67,532 are
V7.M8.AUX.2, which marks every M7 to M8 via under an M8 strap wider than the via, and grows
with the number of M8 straps. The two runs drew different windows, so the counts compare only
roughly.

The chip's bump array could lie elsewhere over the block. As a second position, the earlier
placement of the model (VDD grid on the die centre, VSS grid 25 um off) was run on the same
layout, with its sources in another scratch configuration (``--out build/p_ir2``)::

    PASS  ir           2 of 2 items passed
    Net              : VDD
    Worstcase IR drop: 1.72e-02 V
    Percentage drop  : 2.46 %
    Net              : VSS
    Worstcase IR drop: 1.41e-02 V
    Percentage drop  : 2.02 %

There the first VDD column lies 57 um from the west edge, and the worst VDD point is again the
clock buffer at the west end of the corridor. Both placements pass. No other position of the
array was run.

=======================  ===========  ===========  ===========  ===========
Run                      Layout A     8 lanes,     8 lanes,     8 lanes,
                         (11 lanes)   grid before  grid after   grid after
=======================  ===========  ===========  ===========  ===========
Bump placement           earlier      new          new          earlier
Bumps, VDD and VSS       35 and 24    24 and 24    24 and 24    25 and 24
Power (mW)               192          184.5        184.2        184.2
VDD worst drop           2.44%        4.65%        1.95%        2.46%
VSS worst drop           3.10%        4.18%        2.14%        2.02%
VDD average drop (mV)    7.2          10.0         2.8          3.3
VSS average drop (mV)    8.4          8.3          2.8          2.8
Output folder            whole run 1  p_ir0        p_ir1        p_ir2
=======================  ===========  ===========  ===========  ===========

``runs/ir_drop.png`` is the drop map of the run after the fix, VDD on the left and VSS on the
right, drawn by ``scripts/ir_map.py`` from the run's voltage files::

    python3 scripts/ir_map.py --ir build/p_ir1/ir --sources signoff/power_sources.toml \
      --die 311.472 222.480 --supply 0.7 --limit 3 --png runs/ir_drop.png

Each micron of die shows the largest drop of its pins, from dark blue at none through green
and yellow to red at 3% and magenta above it. Grey areas have no pin, as over the macros,
whose drop is given at one point each. The bump pads are outlined in black. The remaining peaks
are the clock buffers at the corridor's ends on the west edge (VDD) and east edge (VSS), and
the frame port's input buffers between a period buffer and the template bank at the north
edge.

Share of the limit
------------------

The 3% holds from the chip's supply to the cells, and the drops of the chip and the block add.
The figures above take the bumps as ideal supplies, so they are the block's part alone. With
the bumps where the feed model puts them, the block takes 2.2% of the 3% on each rail, and the
chip's package, bumps and own distribution must keep their drop at the bumps over this block
within 0.8% (5.6 mV). With the array at the earlier placement the block takes 2.5%, which
leaves the chip 0.5%.

Not run or not checked
----------------------

* The whole sign-off was not run on the layout with the new grid, so its timing and LVS were
  not judged there, and the DRC deck saw only its sample of windows. The flow's own report
  read a worst setup slack of +2.26 ps, against -1.80 ps on the first 8-lane layout. The
  layout with the new grid also carries the changes to route repair that were open in the
  flow at the time, so the two layouts differ in more than the grid.
* The earlier bump placement was not run on the first 8-lane layout, so the effect of the
  placement alone on the grid before the fix was not measured.
* Power and drop rest on estimates for the SRAMs. The sign-off's macro power (141.7 mW in the
  run after the fix) is the fakeram views' own flat clock power (73.2 mW, 1.345 pJ on every
  clock edge whatever ``ce_in`` holds) plus the statement of work's estimates (68.5 mW), so
  the SRAMs are counted twice; only the 68.5 mW are the specification's estimates (this
  sentence said 141.7 mW until release 1.1's review, finding PR-1). Current density is not
  judged, since ASAP7 gives no limit.
* A chip bump map with another pitch, pad or position over the block needs a new analysis.

Power by class and unit, release 1.0
------------------------------------

The sign-off's power check gives the block's power on the workload at TT and a few sums
(clock network, sequential, combinational, macros). To see where the standard cells' power
goes, ``scripts/power_table.py`` sorts the check's instance table into classes and units and
compares the sums with the run's figures. The run is whole sign-off run 2 on the layout of the
flow at 6d2c788. The figures were read from ``build/signoff/gonbad_adr``, which is that run's
output folder: its ``report.json`` gives power_mw = 185.15, and it lists the SHA-256 of the DEF
in ``build/final``, which the script checks against the DEF there. The command was::

    make power-table FINAL_DIR=build/final

The script stops with an error on a missing file, column or figure, on a row or an activity
line it cannot read, on an instance it cannot class, and where a sum differs from the run's
figure by more than 0.5%. It was seen to fail on bad copies of the run's folder (the other
files linked to the run's own):

* the instance table cut after 30,000,000 bytes: ``instances.tsv line 590358: 3 fields where
  the header has 6``, exit 1;
* the table with its last column removed: ``instances.tsv has no column total_w``, exit 1;
* the table without the synthesized cells of ``u_lane[0]``: the standard cells came to
  42.894 mW against 43.436 mW (-1.247%), the combinational group and the switching power also
  failed, exit 1;
* the table with ``rebuffer10000`` renamed ``spare7``: ``cannot class the top-level instance
  spare7 (INVx1_ASAP7_75t_SL)``, exit 1;
* the table without the cells of ``u_bank[3]``: 130 instances of the check's clock listing were
  missing from the table, exit 1.

The tables below are the script's ``--rst`` output of that command, as it wrote them.

Figures from the sign-off folder ``build/signoff/gonbad_adr`` on the layout ``build/final`` (DEF
SHA-256 ``6efaced21fdf6322ebff5cae078b808d993b28945ab40560a39a9d83c142e28c``).

Power by class, in mW, on the workload at TT:

====================  =======  ========  =========  =======  ======  =================
Class                 Cells    Internal  Switching  Leakage  Total   Share of power_mw
====================  =======  ========  =========  =======  ======  =================
clock tree            972      4.555     5.013      0.038    9.606   5.2 %
flip-flop clock pins           12.847    0.000      0.000    12.847  6.9 %
flip-flops, other     17,334   3.117     2.122      0.077    5.317   2.9 %
combinational logic   64,734   3.493     5.023      0.091    8.607   4.6 %
hold buffers          2,893    0.636     0.153      0.003    0.792   0.4 %
port buffers          773      0.223     0.458      0.003    0.684   0.4 %
repair buffers        8,599    0.635     4.915      0.031    5.580   3.0 %
scan chain buffers    48       0.001     0.002      0.000    0.002   0.0 %
fill and tap cells    901,948  0.000     0.000      0.000    0.000   0.0 %
SRAM macros           19       69.049    1.716      2.449    73.215  39.5 %
====================  =======  ========  =========  =======  ======  =================

Classes: the SRAM macros are the cells with an estimate in the limits' ``[power] macro_mw``. The
clock tree is the power check's clock group, the instances with an output that carries a clock
(clock buffers, inverters and gates). The flip-flops and latches are its sequential group, less the
macros. Hold buffers are the top-level instances named ``hold<N>``, port buffers ``input<N>`` and
``output<N>``, repair buffers ``rebuffer<N>``, ``load_slew<N>``, ``split<N>``, ``wire<N>``,
``max_cap<N>`` and ``max_length<N>``, scan chain buffers ``scan_in_buffer_<N>`` and
``scan_out_buffer_<N>``, the names that hold repair, port buffering, design and timing repair and
scan stitching give; these classes take buffers and inverters only. Combinational logic is every
other cell inside a unit and the top-level cells named ``_<N>_`` (synthesis) and ``remap<N>``. Fill
and tap cells are known by their cell names. Any other instance stops the script.

The flip-flop clock-pin part is the Liberty internal power of each register's clock pin at the pin's
toggle rate: rise and fall energy averaged, each state group weighted by the probability of its
'when' from the pins' duty, at a clock slew of 20 ps. On the 394 registers whose other pins do not
toggle, the table's internal power is 0.9766 to 1.0024 times the estimate (median 1.0008). At 10 ps
the part would be 12.841 mW, at 40 ps 13.263 mW, against 12.847 mW at 20 ps. Where the estimate
exceeds a register's whole internal power the excess is 0.0005 mW over 28 registers; the rest of
each register's power is 'flip-flops, other'.

The classes summed against the run's figures:

==============================================================  ==========  ===========  ==========  ============
Sum                                                             Table (mW)  Figure (mW)  Difference  Within 0.5 %
==============================================================  ==========  ===========  ==========  ============
classes, summed, against the table's total                      116.651     116.651      +0.000 %    pass
table and SRAM estimates against power_mw                       185.151     185.151      +0.000 %    pass
SRAM macros and estimates against macro_power_mw                141.715     141.715      +0.000 %    pass
standard cells against power_mw - macro_power_mw                43.436      43.436       -0.000 %    pass
clock tree against clock_power_mw                               9.606       9.606        -0.000 %    pass
flip-flops and latches against sequential_power_mw              18.164      18.164       +0.000 %    pass
combinational, buffers and fill against combinational_power_mw  15.666      15.666       -0.000 %    pass
internal power against internal_power_mw                        94.556      94.556       -0.000 %    pass
switching power against switching_power_mw                      19.402      19.402       -0.000 %    pass
leakage power against leakage_power_mw                          2.693       2.693        +0.000 %    pass
==============================================================  ==========  ===========  ==========  ============

The sign-off adds the statement of work's SRAM estimates, 68.500 mW, to the SRAM views' own power.
With the estimates standing for the SRAMs, the block takes 43.436 mW of standard cells + 68.500 mW =
111.936 mW.

Power by unit, in mW (units with an index are summed, their count in brackets):

=====================  ======  ==========  ===============  ============  =============  ============  ==========================  ======  ======
Unit                   Cells   Clock tree  Flop clock pins  Flops, other  Combinational  Hold buffers  Port, repair, scan buffers  SRAM    Total
=====================  ======  ==========  ===============  ============  =============  ============  ==========================  ======  ======
u_bank[0..15] (16)     4,912   0.000       3.234            0.424         0.425          0.000         0.000                       61.909  65.992
(top level)            16,986  9.573       0.002            0.000         0.607          0.792         6.267                       0.000   17.241
u_lane[0..7] (8)       14,272  0.000       3.140            1.936         4.177          0.000         0.000                       0.000   9.252
u_network              13,114  0.000       2.397            0.956         1.444          0.000         0.000                       0.000   4.797
u_tbank                141     0.000       0.101            0.033         0.025          0.000         0.000                       3.787   3.946
u_pbuf_row             52      0.000       0.027            0.001         0.001          0.000         0.000                       3.760   3.789
u_pbuf_col             53      0.000       0.027            0.001         0.001          0.000         0.000                       3.759   3.788
u_passthru             767     0.000       0.792            1.292         0.745          0.000         0.000                       0.000   2.829
u_score                8,686   0.000       1.385            0.245         0.366          0.000         0.000                       0.000   1.996
u_period               15,266  0.000       0.300            0.232         0.298          0.000         0.000                       0.000   0.830
u_diff                 7,627   0.000       0.321            0.103         0.103          0.000         0.000                       0.000   0.527
u_result               766     0.000       0.428            0.001         0.000          0.000         0.000                       0.000   0.429
u_colproj              7,667   0.000       0.015            0.017         0.307          0.000         0.000                       0.000   0.339
u_corrseq              637     0.000       0.232            0.040         0.041          0.000         0.000                       0.000   0.313
u_ingest               3,721   0.000       0.141            0.034         0.066          0.000         0.000                       0.000   0.241
u_cdc                  409     0.000       0.177            0.001         0.000          0.000         0.000                       0.000   0.178
u_ctrl                 164     0.000       0.105            0.000         0.000          0.000         0.000                       0.000   0.106
u_lane_gate[0..7] (8)  16      0.022       0.000            0.000         0.000          0.000         0.000                       0.000   0.022
u_ahb                  69      0.000       0.014            0.000         0.000          0.000         0.000                       0.000   0.014
u_core_rst_sync        8       0.000       0.008            0.000         0.000          0.000         0.000                       0.000   0.008
u_score_gate           3       0.003       0.000            0.000         0.000          0.000         0.000                       0.000   0.003
u_corr_gate            2       0.002       0.000            0.000         0.000          0.000         0.000                       0.000   0.002
u_net_gate             4       0.002       0.000            0.000         0.000          0.000         0.000                       0.000   0.002
u_fab_rst_sync         8       0.000       0.002            0.000         0.000          0.000         0.000                       0.000   0.002
u_diff_gate            1       0.001       0.000            0.000         0.000          0.000         0.000                       0.000   0.001
u_ingest_gate          7       0.001       0.000            0.000         0.000          0.000         0.000                       0.000   0.001
u_period_gate          9       0.001       0.000            0.000         0.000          0.000         0.000                       0.000   0.001
u_colproj_gate         5       0.001       0.000            0.000         0.000          0.000         0.000                       0.000   0.001
=====================  ======  ==========  ===============  ============  =============  ============  ==========================  ======  ======

Registers by unit and kind ('enable': a synthesized flip-flop whose name holds an enable type such
as ``$_DFFE_``), with their mean clock cycles and output changes a second, the share of cycles in
which the output changes, and the clock-pin power, in whole and in the cycles where the output holds
its value (the clock-pin power times the share of cycles without a change):

==================  =========  =========  ==================  ====================  ==================  ===============  ===============================  ==============
Unit                Kind       Registers  Clock cycles (M/s)  Output changes (M/s)  Cycles that change  Clock pins (mW)  Clock pins, holding cycles (mW)  Registers (mW)
==================  =========  =========  ==================  ====================  ==================  ===============  ===============================  ==============
u_bank[0..15] (16)  enable     2,048      1349.5              87.30                 6.5 %               3.209            3.001                            3.619
u_lane[0..7] (8)    no enable  2,080      1004.4              381.93                38.0 %              2.470            1.541                            4.402
u_network           enable     1,312      1130.4              145.11                12.8 %              1.716            1.497                            2.215
u_score             enable     1,832      630.6               49.03                 7.8 %               1.380            1.272                            1.623
u_lane[0..7] (8)    enable     576        1004.4              1.40                  0.1 %               0.669            0.669                            0.674
u_network           no enable  467        1130.4              328.01                29.0 %              0.681            0.477                            1.138
u_result            enable     262        1349.5              0.04                  0.0 %               0.428            0.428                            0.429
u_passthru          no enable  512        1349.5              674.74                50.0 %              0.792            0.396                            2.084
u_diff              enable     1,686      126.4               11.87                 9.4 %               0.252            0.228                            0.304
u_cdc               enable     153        877.9               0.01                  0.0 %               0.164            0.164                            0.165
u_period            enable     2,376      79.2                25.00                 31.6 %              0.227            0.155                            0.389
u_ingest            enable     886        126.3               14.15                 11.2 %              0.136            0.121                            0.170
u_corrseq           no enable  105        1009.8              118.16                11.7 %              0.125            0.111                            0.158
u_corrseq           enable     91         1009.8              30.74                 3.0 %               0.107            0.104                            0.114
u_ctrl              enable     58         1349.5              0.01                  0.0 %               0.095            0.095                            0.096
u_tbank             enable     64         1349.5              209.70                15.5 %              0.099            0.084                            0.129
u_period            no enable  771        79.2                28.94                 36.5 %              0.074            0.047                            0.144
u_diff              no enable  460        126.4               44.79                 35.4 %              0.069            0.045                            0.120
u_pbuf_row          enable     16         1349.5              28.97                 2.1 %               0.025            0.025                            0.027
u_pbuf_col          enable     16         1349.5              30.90                 2.3 %               0.025            0.025                            0.026
u_bank[0..15] (16)  no enable  16         1349.5              292.15                21.6 %              0.026            0.020                            0.039
u_ahb               enable     26         400.0               0.04                  0.0 %               0.013            0.013                            0.013
u_cdc               no enable  12         874.8               0.02                  0.0 %               0.013            0.013                            0.013
u_ctrl              no enable  6          1349.5              0.06                  0.0 %               0.010            0.010                            0.010
u_colproj           enable     1,426      8.9                 3.00                  33.7 %              0.015            0.010                            0.032
u_core_rst_sync     no enable  4          1349.5              0.01                  0.0 %               0.008            0.008                            0.008
u_score             no enable  7          630.6               62.28                 9.9 %               0.005            0.005                            0.007
u_ingest            no enable  31         126.3               1.41                  1.1 %               0.005            0.005                            0.005
u_fab_rst_sync      no enable  4          400.0               0.01                  0.0 %               0.002            0.002                            0.002
u_pbuf_col          no enable  1          1349.5              0.06                  0.0 %               0.002            0.002                            0.002
u_pbuf_row          no enable  1          1349.5              0.06                  0.0 %               0.002            0.002                            0.002
(top level)         latch      4          400.0               0.02                  0.0 %               0.002            0.002                            0.002
u_ahb               no enable  1          400.0               0.00                  0.0 %               0.001            0.001                            0.001
u_tbank             no enable  1          1349.5              1004.02               74.4 %              0.002            0.000                            0.005
u_colproj           no enable  23         8.9                 1.37                  15.4 %              0.000            0.000                            0.000
==================  =========  =========  ==================  ====================  ==================  ===============  ===============================  ==============

What the tables show:

* Of the 43.44 mW of standard cells, the clock pins of the flip-flops take 12.85 mW and the
  clock tree 9.61 mW, together 52%. The repair buffers take 5.58 mW, nearly all of it
  switching power: 6,435 of the 8,599 are inverters named ``rebuffer<N>``.
* Most registers are clocked in cycles where they hold their value. The 2,048 enable flip-flops
  of the frame banks see every core cycle and change in 6.5% of them, which leaves 3.0 mW of
  clock-pin power in cycles without a change. Then come the enable flip-flops of the lane
  network (1.5 mW), the lanes' registers without an enable (1.5 mW), the score unit (1.3 mW)
  and the lanes' enable flip-flops (0.67 mW). The 262 enable flip-flops of ``u_result`` and the
  153 of ``u_cdc`` are clocked every cycle and almost never change (0.43 and 0.16 mW).
* With the statement of work's SRAM estimates standing for the SRAMs, in place of the SRAM
  views' own power and the estimates that the sign-off adds to it, the block takes 111.94 mW.

Limits of these figures:

* The clock-pin part assumes one clock slew, 20 ps, at every register, since the power check's
  output holds no slews. The check on the registers whose other pins do not toggle, where the
  table's internal power is the clock pin's alone, is within 2.4%. At 40 ps the part would be
  3% higher.
* The clock-pin power in cycles where a register holds its value takes the same energy for each
  clock cycle, changed or not, and the output's toggle rate for the changes. The Liberty tables
  give the clock pin's energy by state, so this is an estimate.
* The activity comes from the sign-off's simulation without cell delays, so glitch power is
  left out, as the power check notes. The SRAM figures are estimates, as stated above.

Power by class and unit, release 1.1
------------------------------------

Release 1.1 asks for the standard cells' part of the sign-off's power, ``cell_power_mw`` =
``power_mw - macro_power_mw``, at 39.0 mW or less. The run is whole sign-off run 3, made with
``--record`` on the final layout of release 1.1 (the flow at ea22c3f; runs/signoff.rst), which
passed the goal with ``cell_power_mw`` = 36.05 mW. The tables below are the ``--rst`` output of::

    make power-table FINAL_DIR=build/flow/final

run on that run's output folder. The changes that moved the figures are in runs/closure.rst,
section Power recovery, release 1.1: clock gates on the bank read registers, the network's
window registers and the result buffer's data registers, each gate moved to the centre of its
registers, threshold voltage recovery after the hold repair, and slew repair of the scan enable
tree.

The power both ways. The sign-off's ``power_mw`` counts the SRAM macros twice: their fakeram
views' own flat clock power (1.345 pJ on every clock edge, whatever ``ce_in`` holds) and the
statement of work's estimates (68.5 mW). The block's power with the estimates standing for the
SRAMs is the standard cells plus 68.5 mW.

.. list-table:: Release 1.0 (run 2) against release 1.1 (run 3), mW on the workload at TT
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - 1.0
     - 1.1
     - Change
   * - ``power_mw`` (sign-off)
     - 185.15
     - 177.58
     - -7.57
   * - ``macro_power_mw`` (views' own 73.2 and 73.0, plus the estimates 68.5)
     - 141.71
     - 141.52
     - -0.19
   * - Standard cells, ``cell_power_mw`` (goal at most 39.0)
     - 43.44
     - 36.05
     - -7.38
   * - Block with the statement of work's SRAM estimates (standard cells + 68.5)
     - 111.94
     - 104.55
     - -7.38
   * - Clock tree
     - 9.61
     - 7.54
     - -2.07
   * - Flip-flop clock pins
     - 12.85
     - 8.49
     - -4.36
   * - Flip-flops otherwise
     - 5.32
     - 5.65
     - +0.33
   * - Combinational logic
     - 8.61
     - 8.24
     - -0.36
   * - Hold buffers
     - 0.79
     - 0.69
     - -0.10
   * - Port buffers
     - 0.68
     - 0.68
     - 0.00
   * - Repair buffers
     - 5.58
     - 4.76
     - -0.83

The clock tree against release 1.0 (run 2 and run 3 of the sign-off, clocks and slack checks):
the tree's power fell from 9.61 to 7.54 mW with 1,144 tree cells against 972 (35 clock gates
against 15, each with a tree of its own); the registers' mean clock arrival at SS rose from
310.5 to 322.9 ps, the skew from 32.1 to 45.6 ps and the port skew from 14.9 to 19.1 ps; the
clock-pin slew fell from 24.6 to 23.0 ps. Worst setup at SS went from +24.5 to +15.4 ps and
worst hold at FF from +7.2 to +8.0 ps. The pad buffers that balance the trees draw little
(release 1.0: 64 ``clk_pad`` buffers, 0.11 mW), so the padding was not the cause of the tree's
power; the leaf buffers behind the free-running branches were, and the gates took most of them
out of the cycles where their registers hold.

Not done: the flip-flops of the lanes without an enable (2,080, clock pins 3.1 mW) and the
enable registers of the score unit, which the table still lists as clocked while they hold,
were not gated; the lanes' accumulator registers load in every active cycle.

Figures from the sign-off folder ``build/signoff/gonbad_adr`` on the layout ``build/flow/final``
(DEF SHA-256 ``f6802b28c45600356e0d5ee15eb6327fa8bf66d240770dd1f9dced6e54f45639``).

Power by class, in mW, on the workload at TT:

====================  =======  ========  =========  =======  ======  =================
Class                 Cells    Internal  Switching  Leakage  Total   Share of power_mw
====================  =======  ========  =========  =======  ======  =================
clock tree            1,144    3.629     3.859      0.053    7.542   4.2 %
flip-flop clock pins           8.486     0.000      0.000    8.486   4.8 %
flip-flops, other     17,334   3.248     2.334      0.066    5.647   3.2 %
combinational logic   60,863   3.338     4.822      0.084    8.244   4.6 %
hold buffers          3,010    0.556     0.131      0.003    0.691   0.4 %
port buffers          773      0.226     0.455      0.003    0.684   0.4 %
repair buffers        9,542    0.560     4.176      0.019    4.755   2.7 %
scan chain buffers    48       0.001     0.003      0.000    0.004   0.0 %
fill and tap cells    912,226  0.000     0.000      0.000    0.000   0.0 %
SRAM macros           19       69.049    1.525      2.449    73.024  41.1 %
====================  =======  ========  =========  =======  ======  =================

Classes: the SRAM macros are the cells with an estimate in the limits' ``[power] macro_mw``. The
clock tree is the power check's clock group, the instances with an output that carries a clock
(clock buffers, inverters and gates). The flip-flops and latches are its sequential group, less the
macros. Hold buffers are the top-level instances named ``hold<N>``, port buffers ``input<N>`` and
``output<N>``, repair buffers ``rebuffer<N>``, ``load_slew<N>``, ``split<N>``, ``wire<N>``,
``max_cap<N>`` and ``max_length<N>``, scan chain buffers ``scan_in_buffer_<N>`` and
``scan_out_buffer_<N>``, the names that hold repair, port buffering, design and timing repair and
scan stitching give; these classes take buffers and inverters only. Combinational logic is every
other cell inside a unit and the top-level cells named ``_<N>_`` (synthesis) and ``remap<N>``. Fill
and tap cells are known by their cell names. Any other instance stops the script.

The flip-flop clock-pin part is the Liberty internal power of each register's clock pin at the pin's
toggle rate: rise and fall energy averaged, each state group weighted by the probability of its
'when' from the pins' duty, at a clock slew of 20 ps. On the 413 registers whose other pins do not
toggle, the table's internal power is 0.9842 to 1.0042 times the estimate (median 1.0010). At 10 ps
the part would be 8.487 mW, at 40 ps 8.749 mW, against 8.486 mW at 20 ps. Where the estimate exceeds
a register's whole internal power the excess is 0.0004 mW over 27 registers; the rest of each
register's power is 'flip-flops, other'.

The classes summed against the run's figures:

==============================================================  ==========  ===========  ==========  ============
Sum                                                             Table (mW)  Figure (mW)  Difference  Within 0.5 %
==============================================================  ==========  ===========  ==========  ============
classes, summed, against the table's total                      109.076     109.076      +0.000 %    pass
table and SRAM estimates against power_mw                       177.576     177.576      +0.000 %    pass
SRAM macros and estimates against macro_power_mw                141.524     141.524      +0.000 %    pass
standard cells against power_mw - macro_power_mw                36.052      36.052       +0.000 %    pass
clock tree against clock_power_mw                               7.542       7.542        +0.000 %    pass
flip-flops and latches against sequential_power_mw              14.133      14.133       -0.000 %    pass
combinational, buffers and fill against combinational_power_mw  14.378      14.378       +0.000 %    pass
internal power against internal_power_mw                        89.095      89.095       -0.000 %    pass
switching power against switching_power_mw                      17.305      17.305       +0.000 %    pass
leakage power against leakage_power_mw                          2.676       2.676        +0.000 %    pass
==============================================================  ==========  ===========  ==========  ============

The sign-off adds the statement of work's SRAM estimates, 68.500 mW, to the SRAM views' own power.
With the estimates standing for the SRAMs, the block takes 36.052 mW of standard cells + 68.500 mW =
104.552 mW.

Power by unit, in mW (units with an index are summed, their count in brackets):

=====================  ======  ==========  ===============  ============  =============  ============  ==========================  ======  ======
Unit                   Cells   Clock tree  Flop clock pins  Flops, other  Combinational  Hold buffers  Port, repair, scan buffers  SRAM    Total
=====================  ======  ==========  ===============  ============  =============  ============  ==========================  ======  ======
u_bank[0..15] (16)     2,446   0.021       0.500            0.685         0.171          0.000         0.000                       61.717  63.094
(top level)            16,697  7.479       0.002            0.000         0.369          0.691         5.443                       0.000   13.985
u_lane[0..7] (8)       14,323  0.000       3.107            1.946         4.190          0.000         0.000                       0.000   9.243
u_tbank                141     0.000       0.101            0.033         0.025          0.000         0.000                       3.788   3.947
u_pbuf_row             51      0.000       0.027            0.002         0.001          0.000         0.000                       3.760   3.790
u_pbuf_col             52      0.000       0.027            0.001         0.001          0.000         0.000                       3.759   3.788
u_network              12,787  0.005       1.201            1.043         1.285          0.000         0.000                       0.000   3.535
u_passthru             768     0.000       0.789            1.276         0.953          0.000         0.000                       0.000   3.018
u_score                8,733   0.000       1.384            0.246         0.364          0.000         0.000                       0.000   1.994
u_period               15,115  0.000       0.299            0.225         0.294          0.000         0.000                       0.000   0.818
u_diff                 7,354   0.000       0.320            0.104         0.114          0.000         0.000                       0.000   0.538
u_colproj              8,481   0.000       0.015            0.017         0.362          0.000         0.000                       0.000   0.394
u_corrseq              636     0.000       0.232            0.035         0.042          0.000         0.000                       0.000   0.310
u_ingest               3,750   0.000       0.140            0.032         0.070          0.000         0.000                       0.000   0.242
u_cdc                  410     0.000       0.177            0.001         0.000          0.000         0.000                       0.000   0.178
u_ctrl                 159     0.000       0.105            0.000         0.000          0.000         0.000                       0.000   0.106
u_result               703     0.001       0.037            0.001         0.000          0.000         0.000                       0.000   0.038
u_lane_gate[0..7] (8)  16      0.023       0.000            0.000         0.000          0.000         0.000                       0.000   0.023
u_ahb                  69      0.000       0.014            0.000         0.000          0.000         0.000                       0.000   0.014
u_core_rst_sync        8       0.000       0.007            0.000         0.000          0.000         0.000                       0.000   0.007
u_corr_gate            2       0.003       0.000            0.000         0.000          0.000         0.000                       0.000   0.003
u_net_gate             2       0.003       0.000            0.000         0.000          0.000         0.000                       0.000   0.003
u_fab_rst_sync         8       0.000       0.002            0.000         0.000          0.000         0.000                       0.000   0.002
u_score_gate           3       0.002       0.000            0.000         0.000          0.000         0.000                       0.000   0.002
u_diff_gate            1       0.002       0.000            0.000         0.000          0.000         0.000                       0.000   0.002
u_ingest_gate          7       0.001       0.000            0.000         0.000          0.000         0.000                       0.000   0.001
u_period_gate          9       0.001       0.000            0.000         0.000          0.000         0.000                       0.000   0.001
u_colproj_gate         2       0.001       0.000            0.000         0.000          0.000         0.000                       0.000   0.001
=====================  ======  ==========  ===============  ============  =============  ============  ==========================  ======  ======

Registers by unit and kind ('enable': a synthesized flip-flop whose name holds an enable type such
as ``$_DFFE_``), with their mean clock cycles and output changes a second, the share of cycles in
which the output changes, and the clock-pin power, in whole and in the cycles where the output holds
its value (the clock-pin power times the share of cycles without a change):

==================  =========  =========  ==================  ====================  ==================  ===============  ===============================  ==============
Unit                Kind       Registers  Clock cycles (M/s)  Output changes (M/s)  Cycles that change  Clock pins (mW)  Clock pins, holding cycles (mW)  Registers (mW)
==================  =========  =========  ==================  ====================  ==================  ===============  ===============================  ==============
u_lane[0..7] (8)    no enable  2,080      1004.4              381.93                38.0 %              2.437            1.520                            4.379
u_score             enable     1,832      630.6               49.03                 7.8 %               1.378            1.270                            1.623
u_network           no enable  1,747      548.7               195.35                35.6 %              1.156            0.744                            2.189
u_lane[0..7] (8)    enable     576        1004.4              1.40                  0.1 %               0.669            0.669                            0.674
u_passthru          no enable  512        1349.5              674.74                50.0 %              0.789            0.395                            2.065
u_bank[0..15] (16)  no enable  2,064      211.4               88.89                 42.1 %              0.500            0.290                            1.185
u_diff              enable     1,686      126.4               11.87                 9.4 %               0.252            0.228                            0.304
u_cdc               enable     153        877.9               0.01                  0.0 %               0.164            0.164                            0.165
u_period            enable     2,376      79.2                25.00                 31.6 %              0.226            0.155                            0.387
u_ingest            enable     886        126.3               14.15                 11.2 %              0.135            0.120                            0.167
u_corrseq           no enable  105        1009.8              118.16                11.7 %              0.125            0.111                            0.153
u_corrseq           enable     91         1009.8              30.74                 3.0 %               0.107            0.104                            0.115
u_ctrl              enable     58         1349.5              0.01                  0.0 %               0.095            0.095                            0.096
u_tbank             enable     64         1349.5              209.70                15.5 %              0.099            0.084                            0.128
u_period            no enable  771        79.2                28.94                 36.5 %              0.072            0.046                            0.137
u_diff              no enable  460        126.4               44.79                 35.4 %              0.069            0.044                            0.121
u_network           enable     32         1130.4              71.90                 6.4 %               0.046            0.043                            0.055
u_result            enable     44         674.9               0.02                  0.0 %               0.037            0.037                            0.037
u_pbuf_row          enable     16         1349.5              28.97                 2.1 %               0.025            0.025                            0.027
u_pbuf_col          enable     16         1349.5              30.90                 2.3 %               0.025            0.025                            0.026
u_ahb               enable     26         400.0               0.04                  0.0 %               0.013            0.013                            0.013
u_cdc               no enable  12         874.8               0.02                  0.0 %               0.013            0.013                            0.013
u_ctrl              no enable  6          1349.5              0.06                  0.0 %               0.010            0.010                            0.010
u_colproj           enable     1,426      8.9                 3.00                  33.7 %              0.015            0.010                            0.031
u_core_rst_sync     no enable  4          1349.5              0.01                  0.0 %               0.007            0.007                            0.007
u_score             no enable  7          630.6               62.28                 9.9 %               0.005            0.005                            0.007
u_ingest            no enable  31         126.3               1.41                  1.1 %               0.005            0.005                            0.005
(top level)         latch      4          537.5               0.02                  0.0 %               0.002            0.002                            0.002
u_fab_rst_sync      no enable  4          400.0               0.01                  0.0 %               0.002            0.002                            0.002
u_pbuf_col          no enable  1          1349.5              0.06                  0.0 %               0.002            0.002                            0.002
u_pbuf_row          no enable  1          1349.5              0.06                  0.0 %               0.002            0.002                            0.002
u_ahb               no enable  1          400.0               0.00                  0.0 %               0.001            0.001                            0.001
u_tbank             no enable  1          1349.5              1004.02               74.4 %              0.002            0.000                            0.005
u_colproj           no enable  23         8.9                 1.37                  15.4 %              0.000            0.000                            0.000
u_result            no enable  218        0.3                 0.05                  16.0 %              0.000            0.000                            0.001
==================  =========  =========  ==================  ====================  ==================  ===============  ===============================  ==============
