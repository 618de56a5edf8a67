Area and outline at first synthesis
===================================

The full design at ``LANES = 8`` was synthesized at the slow corner (SS) with LVT and SLVT
cells against the functional constraints (``constraints/func.sdc``, core clock 740.7 ps), with
the SRAMs as black boxes from their Liberty views. The cells were then counted and measured by
unit from the flat netlist, whose cell names begin with the instance of their unit. The lane
count is 8, the count that comes nearest the statement of work's 82,000 cells (section Lane
count below); the first synthesis at 11 lanes is kept in that section.

Source: RTL at commit acae4f8 (the same netlist as the RTL at 28d13a3, whose changes are
assertions only), constraints at bdf104e and the synthesis script at 703be1b.

Commands, from the repository root::

    make synth
    python3 scripts/outline.py build/synth/gonbad_adr.v

Cells and area by unit
----------------------

"With scan" replaces each flip-flop by the scan flip-flop of the same size and threshold voltage
(SDFH for DFFHQN), as the layout does after the floorplan. The four flip-flops with an
asynchronous reset in the two reset synchronizers stay as they are, since no scan flip-flop has
an asynchronous reset. Areas are in um².

===================  ==============  ======  ======  ==========  =====  ========  =========
Instance             Module          Copies  Cells   Flip-flops  SLVT   Area      With scan
===================  ==============  ======  ======  ==========  =====  ========  =========
u_period             adr_period           1  15,485       3,147  2,110   2,292.5    2,521.9
u_lane               adr_lane             8  14,601       2,656  2,677   2,162.2    2,355.9
u_network            adr_network          1  13,219       1,779    380   2,084.5    2,214.2
u_score              adr_score            1   8,727       1,839    325   1,288.1    1,422.1
u_diff               adr_diff             1   7,769       2,146    415   1,187.8    1,344.3
u_colproj            adr_colproj          1   7,863       1,449    841   1,213.0    1,318.6
u_bank               adr_bank            16   4,970       2,064     44     902.9    1,053.4
u_ingest             adr_ingest           1   3,831         917    441     574.6      641.5
u_passthru           adr_passthru         1     768         512      0     160.5      197.8
u_result             adr_result           1     770         262     18     129.7      148.8
(between units)      gonbad_adr           1   2,861           0    418     142.1      142.1
u_corrseq            adr_corrseq          1     638         196     28      98.4      112.7
u_cdc                adr_cdc              1     411         165      3      71.1       83.1
u_ctrl               adr_ctrl             1     166          64      2      29.1       33.8
u_tbank              adr_tbank            1     140          65      0      27.7       32.5
u_ahb                adr_ahb              1      69          27      1      11.7       13.7
u_pbuf_col           adr_pbuf             1      52          17      0       8.3        9.5
u_pbuf_row           adr_pbuf             1      51          17      1       8.2        9.5
clock gates          adr_clkgate         15      47           0      2       7.1        7.1
u_core_rst_sync      adr_rst_sync         1       6           4      1       1.5        1.6
u_fab_rst_sync       adr_rst_sync         1       6           4      0       1.4        1.6
**total**                                    82,450      17,330  7,707  12,402.5   13,665.6
===================  ==============  ======  ======  ==========  =====  ========  =========

The clock gates count the enable logic that synthesis grouped with them. The cells between
units are mostly buffers and inverters on nets that cross units.

The netlist also holds the 19 SRAM macros. Its 15 clock gates (ICGx2_ASAP7_75t_L) are counted
with the cells. Of the 17,330 flip-flops, 17,326 become scan flip-flops. SLVT cells are
7,707 of 82,450, or 9.3% (the limit is 25%). No DFFHQx4, SDF or fractional-size cell is used.

The bare cell area is 12,402 um², against the plan's estimate of at least 11,700 um².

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
standard cells with scan flip-flops      13,665.6 um²
taps (22,946 cells)                      669.1 um²
macros (19)                              23,535.1 um²
sum                                      37,869.7 um²
core area, sum / 0.56                    67,624.5 um²
height, sqrt(67,624.5 / 1.4)             219.780 um
height on the row grid (814 x 0.270)     219.780 um
width, 1.4 x 219.780                     307.692 um
width on the site grid (5,698 x 0.054)   307.692 um
core                                     307.692 x 219.780 um
core area                                67,624.5 um²
starting utilization                     56.0%
=======================================  =============

The core is 307.692 um wide (east-west) and 219.780 um tall. With margins of 1.89 um east and
west and 1.35 um north and south the die is 311.472 x 222.480 um, 69,296 um², which the
specification's goal bounds at 69,300 um².

Cell area by floorplan region
-----------------------------

The regions of the plan hold these units (area with scan, um²). The last column is the area
that the cells need at 60% density.

===================  ===============================================  ========  ========
Region               Units                                            Cells     At 60%
===================  ===============================================  ========  ========
centre column        lanes, network, colproj, sequencer, period,      11,348.3  18,913.8
                     score, difference, template bank and period
                     buffer registers, their clock gates
bank channels        read registers of the 16 frame banks              1,053.4   1,755.7
north band           ingest                                              641.5   1,069.2
south strip          result, CDC, control, AHB, reset synchronizers      282.6     471.0
corridor             pass-through registers                              197.8     329.7
between units        buffers and inverters on long nets                  142.1     236.8
===================  ===============================================  ========  ========

With the template bank and the two period buffers (1,063 um² of macro), the centre column needs
19,977 um², which over the full core height is a column about 91 um wide. The floorplan gives it
about 142 um between the banks' channels, and the regions of the centre column started at 48 to
53% cell density on the final layout, after buffers, repair and the clock tree (runs, closure).

Lane count
----------

The plan first set 11 lanes and accepts 5 to 11. The count at 11 was about 13% over the
planned 82,000 cells, so the lane count was also tried at 5 and 8, each with
``make -f tools/synth.mk synth LANES=N SYNTH_DIR=build/synth/lanes_N`` (synthesis script at
8969f58). The design was not padded or cut. Each lane adds about 1,830 cells, and the network
grows with it. LANES = 8 comes nearest the statement of work's size and is the top's default.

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
wide nets and at the ports, the clock taken as ideal at the registers) meets 740.7 ps with 0 ps
to spare at 8 lanes (``build/synth/synth.log``). Its latest path runs inside ``u_ingest``, from
``mul_bits`` to ``mul_prod``. The plain timing of ``build/synth/results.txt``, with wire loads by
fan-out and no buffering of wide nets, gives WNS -135.3 ps and TNS -56,344 ps.

The unit table below was made at 11 lanes and was not repeated at 8.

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
