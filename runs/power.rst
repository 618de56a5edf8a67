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
* Power and drop rest on the SRAM power estimates of the specification (141.7 mW of macro
  power in the run after the fix) and are estimates. Current density is not judged, since
  ASAP7 gives no limit.
* A chip bump map with another pitch, pad or position over the block needs a new analysis.
