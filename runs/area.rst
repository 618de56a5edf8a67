Area and outline at first synthesis
===================================

The full design at ``LANES = 11`` was synthesized at the slow corner (SS) with LVT and SLVT
cells against the functional constraints (``constraints/func.sdc``, core clock 740.7 ps), with
the SRAMs as black boxes from their Liberty views. The cells were then counted and measured by
unit from the flat netlist, whose cell names begin with the instance of their unit.

Source: RTL at commit ecee146, constraints at bdf104e and the synthesis script at 8969f58
(the same content as when the table was made).

Commands, from the repository root::

    make -f tools/synth.mk synth
    python3 scripts/outline.py build/synth/gonbad_adr.v
    sta -no_init -exit scripts/unit_slack.tcl

Cells and area by unit
----------------------

"With scan" replaces each flip-flop by the scan flip-flop of the same size and threshold voltage
(SDFH for DFFHQN), as the layout does after the floorplan. The four flip-flops with an
asynchronous reset in the two reset synchronizers stay as they are, since no scan flip-flop has
an asynchronous reset. Areas are in um².

===================  ==============  ======  ======  ==========  =====  ========  =========
Instance             Module          Copies  Cells   Flip-flops  SLVT   Area      With scan
===================  ==============  ======  ======  ==========  =====  ========  =========
u_lane               adr_lane            11  20,117       3,652  3,900   2,977.8    3,244.0
u_network            adr_network          1  17,796       2,367    493   2,802.2    2,974.8
u_period             adr_period           1  15,465       3,147  1,987   2,293.1    2,522.5
u_score              adr_score            1   8,881       1,839    333   1,305.6    1,439.7
u_diff               adr_diff             1   7,869       2,146    546   1,184.0    1,340.5
u_colproj            adr_colproj          1   7,966       1,449  1,143   1,225.4    1,331.1
u_bank               adr_bank            16   4,480       2,064     50     881.8    1,032.3
u_ingest             adr_ingest           1   3,850         917    419     577.5      644.3
u_passthru           adr_passthru         1     768         512      0     160.5      197.8
(between units)      gonbad_adr           1   3,426           0    580     170.4      170.4
u_result             adr_result           1     767         262     40     128.6      147.7
u_corrseq            adr_corrseq          1     697         214     27     107.1      122.7
u_cdc                adr_cdc              1     410         165      6      71.1       83.2
u_ctrl               adr_ctrl             1     165          64      2      29.1       33.8
u_tbank              adr_tbank            1     141          65      1      27.7       32.5
u_ahb                adr_ahb              1      69          27      1      11.7       13.7
u_pbuf_row           adr_pbuf             1      50          17      1       8.2        9.4
u_pbuf_col           adr_pbuf             1      51          17      2       8.2        9.4
clock gates          adr_clkgate         18      53           0      4       8.2        8.2
u_core_rst_sync      adr_rst_sync         1       6           4      1       1.4        1.6
u_fab_rst_sync       adr_rst_sync         1       6           4      0       1.4        1.6
**total**                                    93,033      18,932  9,536  13,981.3   15,361.1
===================  ==============  ======  ======  ==========  =====  ========  =========

The clock gates count the enable logic that synthesis grouped with them (``X_start | X_busy |
rst``). The cells between units are mostly buffers and inverters on nets that cross units.

The netlist also holds the 19 SRAM macros. Its 18 clock gates (ICGx2_ASAP7_75t_L) are counted
with the cells. Of the 18,932 flip-flops, 18,928 become scan flip-flops. SLVT cells are
9,536 of 93,033, or 10.3% (the limit is 25%). No DFFHQx4, SDF or fractional-size cell is used.

The bare cell area is 13,981 um², against the plan's estimate of at least 11,700 um².

Outline
-------

The statement of work sets a rectangle 1.4 times as wide as it is tall at 56% starting
utilization:

    core area = (standard cells with scan + taps + macros) / 0.56, width = 1.4 x height

The macros are 16 frame banks of 16.72 x 84.0 um, the template bank of 16.72 x 21.6 um and two
period buffers of 8.36 x 42.0 um. Taps are TAPCELL (0.108 x 0.270 um). Their count is estimated for the outline itself: in every
row one tap for each 25 um of width and an end cap at each end, and an end cap on each side of
every macro in each row that it spans, which gives 23,231 cells.

=======================================  =============
Term                                     Value
=======================================  =============
standard cells with scan flip-flops      15,361.1 um²
taps (23,231 cells)                      677.4 um²
macros (19)                              23,535.1 um²
sum                                      39,573.6 um²
core area, sum / 0.56                    70,667.2 um²
height, sqrt(70,667.2 / 1.4)             224.670 um
height on the row grid (833 x 0.270)     224.910 um
width, 1.4 x 224.910                     314.874 um
width on the site grid (5,831 x 0.054)   314.874 um
core                                     314.874 x 224.910 um
core area                                70,818.3 um²
starting utilization                     55.9%
=======================================  =============

The core is 314.874 um wide (east-west) and 224.910 um tall. The margin between core and die
is left to the floorplan.

Cell area by floorplan region
-----------------------------

The regions of the plan hold these units (area with scan, um²). The last column is the area
that the cells need at 60% density.

===================  ===============================================  ========  ========
Region               Units                                            Cells     At 60%
===================  ===============================================  ========  ========
centre column        lanes, network, colproj, sequencer, period,      13,033.9  21,723.2
                     score, difference, template bank and period
                     buffer registers, their clock gates
bank channels        read registers of the 16 frame banks              1,032.3   1,720.5
north band           ingest                                              645.2   1,075.3
south strip          result, CDC, control, AHB, reset synchronizers      281.6     469.3
corridor             pass-through registers                              197.8     329.7
between units        buffers and inverters on long nets                  170.4     284.0
===================  ===============================================  ========  ========

With the template bank and the two period buffers (1,063 um² of macro), the centre column needs
22,786 um², which over the full core height is a column about 101 um wide.

Lane count
----------

The plan sets 11 lanes and accepts 5 to 11. The count at 11 is about 13% over the planned
82,000 cells, so the lane count was also tried at 5 and 8, each with
``make -f tools/synth.mk synth LANES=N SYNTH_DIR=build/synth/lanes_N``. The design was not
padded or cut. Each lane adds about 1,830 cells, and the network grows with it.

======  ======  ==========  ======  ========  ==================  =====
Lanes   Cells   Flip-flops  SLVT    Area um²  Core um             Util.
======  ======  ==========  ======  ========  ==================  =====
5       72,879      15,728  10.2%   10,839.0  300.888 x 214.920   56.0%
8       82,450      17,330   9.3%   12,402.5  307.692 x 219.780   56.0%
11      93,033      18,932  10.3%   13,981.3  314.874 x 224.910   55.9%
======  ======  ==========  ======  ========  ==================  =====

Timing at synthesis
-------------------

The estimate of the layout that synthesis makes (wire loads by a rough placement, buffers on
wide nets and at the ports, the clock taken as ideal at the registers) misses 740.7 ps by 1 ps
(``build/synth/synth.log``). Its latest path runs from ``s_axis_tdata`` (input budget 333 ps)
into the row-sum adders of ``u_ingest``. The plain timing of ``build/synth/results.txt``, with
wire loads by fan-out and no buffering of wide nets, gives WNS -193.0 ps and TNS -47,928 ps.
Its 20 worst endpoints (``build/synth/paths.txt``) are the partial products of the period
estimator's multipliers, whose ``op_b`` register feeds four of them, and the products of the
lanes, fed by ``u_network.lane_tmpl``.

Timed by OpenSTA with ideal clocks and no wires (``scripts/unit_slack.tcl``), three endpoints
fail, all by gate delay alone:

==========  =========  =====================================================  =======
Unit        WNS (ps)   Worst endpoint                                         Failing
==========  =========  =====================================================  =======
u_period    -3.0       ``u_col.g_mac[3].u_mac.part_low[24]``                  2
u_lane      -1.1       ``u_lane[9].prod_tf[47]``                              1
u_ingest    51.1       ``sum1_quad[3][6]``                                    0
u_colproj   71.1       ``quad_sum[12][1][8]``                                 0
u_score     74.8       ``u_mul_sf.carry_q``                                   0
u_diff      84.8       ``error_value[1][0]``                                  0
==========  =========  =====================================================  =======

Every other unit has over 160 ps of slack. The period path is the 17 x 10-bit partial product
of ``adr_period_mac`` (``op_b`` register to ``part_low``). The lane path starts at
``u_network.lane_tmpl``, whose Booth recoding synthesis shares between all eleven lanes, so the
recoded template crosses the centre column ahead of the product in the same cycle.

Not checked
-----------

The tap count is an estimate; the floorplan's own count replaces it. The SRAM timing rests on
their typical-only Liberty view, so the slacks that involve them are estimates. Hold was not
timed at synthesis.
