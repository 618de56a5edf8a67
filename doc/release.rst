========================
Gonbad-ADR release notes
========================

Release 2.3
-----------

Release 2.3 is release 2.2's layout with Liberty views whose clock-to-output tables are written
from flat timing of the layout (``flow/views.tcl``, commit 1a3b070). The RTL, the testbench, the
constraints and the flow are release 2.2's, and ``make flow-final`` gives release 2.2's DEF
(``75a420b8...``) and netlist (``18d475e9...``) byte for byte; the SPEF, LEF and SDC views are
release 2.2's byte for byte. The interface specification and the integration notes state the
condition of the rule for reading a matching pair of ``FRAMES`` and ``LAST`` across a core reset
(interface specification, sections Status and Change record). Its configuration is
``signoff/gonbad_adr_1500.toml``. No release run was made, so no release commit is named yet; the
views in ``views/`` are those of 1a3b070.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

* The Liberty views. Release 2.2's slow view was 1.51 ps slower than flat timing on the late arc
  of ``ahb_hrdata[0]``, over the bar of 1.50 ps of ``make liberty-check-SS``. The timing model
  writer's clock-to-output arcs lie above flat timing by an offset that differs from path to path
  (up to 1.20 ps at SS on this layout), and its tables keep only some loads, between which the
  view is interpolated short. Each clock-to-output table of every output is now written anew at
  every corner: the flat arrival at each of the output's eight loads with no clock slew, and the
  writer's own change with the clock slew (integration notes, section Views; run record Release
  2.3).
* The pair rule of ``FRAMES`` and ``LAST``: a pair is accepted if neither ``core_rst`` nor
  ``fab_rst`` was 1 from 8 ``hclk`` cycles plus 4 ``clk`` cycles before the first read's address
  phase until the last read ended; release 2.2's condition, no reset between the reads, let a
  first read made just after a core reset through.

Figures of release 2.3
~~~~~~~~~~~~~~~~~~~~~~

The layout's figures are release 2.2's (section Figures of release 2.2), which whole sign-off run
9 gave again. The views' figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Source
   * - Liberty views against flat timing, eight outputs at 5 fF: faster / slower, largest, SS
     - 0.25 / 0.43 ps (bars 0.8 / 1.5)
     - ``make liberty-check`` after run 9
   * - The same at TT
     - 0.10 / 0.36 ps (bars 0.6 / 1)
     - ``make liberty-check``
   * - The same at FF
     - 0.16 / 0.08 ps (bars 0.25 / 0.75)
     - ``make liberty-check``
   * - The writer's offset taken out of the late arcs, SS / TT / FF
     - 0.23 to 1.20 / 0.30 to 0.69 / 0.30 to 0.52 ps
     - ``make views-only`` (views' logs)

Views of release 2.3
~~~~~~~~~~~~~~~~~~~~

The GDS, netlist, SPEF, LEF and SDC views are release 2.2's (section Views of release 2.2; the
GDS records the date it was written, so each build of it has another checksum). The Liberty views
are new (SHA-256 of the files in ``views/``):

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - View
     - Bytes
     - SHA-256
   * - ``gonbad_adr_slow.lib`` (SS)
     - 2,892,596
     - ``a3a926cb1c39153fc46e3f43294382f45a6ffcb2a2a9be615e12aa9fdf16272f``
   * - ``gonbad_adr_typical.lib`` (TT)
     - 2,864,515
     - ``8849e1a19b766a9d7d1ee595ac41d27fa3eec76b19d3d54eb4922b4c4e266527``
   * - ``gonbad_adr_fast.lib`` (FF)
     - 2,814,730
     - ``75a8bcfe842fc20437436233cfd2fb0313a0f067836ef4548dab7fe8e7ea5ad6``

Sign-off of release 2.3
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of f1891df rebuilt release 2.2's DEF,
netlist and SPEF byte for byte and the committed views. Whole sign-off run 9 ended in ``SIGNOFF
PASS gonbad_adr_1500: 30 passed; not applicable: frozen, antenna, levels, record``, with run 8's
figures (run record Whole sign-off runs, section Release 2.3), and every own check that followed
passed, ``make liberty-check`` at SS, TT and FF and ``make route-check`` among them. CI (``make
ci``) passed at 1a3b070 in a fresh clone, its flow giving the same DEF byte for byte. No release
run (``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout) was made for release 2.3.

Listed misses of release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty. No release run was made for release 2.3. Four mutants survive the
testbench (LW-3), PR1-R4 stays open, SC-3 is not changed and RV-3 is open.

Known weaknesses of release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The clock-to-output tables take their change with the clock slew from the timing model writer,
  which was compared with flat timing at a clock slew of 80 ps alone (within 0.01 ps); the
  transition tables and the inputs' setup and hold arcs are the writer's as before (RV-3).
* The views are written and anchored in laypnr's timer; ``make liberty-check`` compares them in
  OpenROAD's, and the two differ by up to 0.43 ps on the eight outputs (``ahb_hrdata[0]`` late at
  SS). The other 373 outputs are not compared by a check.
* The weaknesses of release 2.2 stand (section Known weaknesses of release 2.2).

Release 2.2
-----------

Release 2.2 is the 1.5 GHz block laid out again from RTL that holds change request CR-2 and one
mend of the register map: ``STATUS.config_pending`` reads 1 in every ``hclk`` cycle in which
either domain is in reset as seen on ``hclk``, the first cycle in which ``STATUS.core_in_reset``
reads 1 included, where release 2.1 returned 0x0000_0002 (interface specification, section
Change record). The function is otherwise release 2.1's: a fabric reset clears the core's copy
of ``CTRL.enable``, as CR-2 asks. The layout is ``make flow-final`` of this tree, with release
2.0's floorplan, power grid, clock tree and repair steps. Its cells are placed and routed anew, so
the base and signal layers differ from release 2.1's, while the outline and all 851 pins are
release 1.3's (``make pin-check``). Its
configuration is ``signoff/gonbad_adr_1500.toml``. No release run was made, so no release commit is
named yet; the layout is ``make flow-final`` at 3903d3b (the flow on 6 threads, DEF SHA-256 ``75a420b8...``,
netlist ``18d475e9...``, the same in three runs), and its views in ``views/`` those of 516c9d0.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

* The mend. The configuration crossing's pending output followed its clear only through the
  flag that the clear sets at the next ``hclk`` edge; it now includes the clear
  (``rtl/adr_cdc_handshake.sv``). The testbench's run ``+test=domain_reset`` ends with a poll of
  ``STATUS`` in every ``hclk`` cycle across 74 pulses of ``rst_n`` at swept phases, which fails
  on release 2.1's RTL and passes on release 2.2's (run record Release 2.2).
* CR-2 is in the RTL. The patches of release 2.1 (``eco/cr2_rtl.patch``, ``eco/cr2_tb.patch``)
  are applied to ``rtl/``, ``tb/`` and ``design.json`` as they were, and the flow lays the change
  out with the rest of the block; release 2.1's change in metal and its configuration stay in
  ``eco/`` and ``signoff/gonbad_adr_cr2.toml`` and run at commit 37f5f34.
* CI fails on router violations and negative slack of the routed layout that
  ``signoff/pending`` does not list (``make route-check``, ``make route-check-fault``).

Figures of release 2.2
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Source
   * - Setup slack, func, SS / TT / FF
     - +18.5 / +91.3 / +119.6 ps
     - Whole sign-off run 8
   * - Hold slack, func and shift, SS / TT / FF
     - +23.1 / +13.1 / +7.7 ps
     - Whole sign-off run 8
   * - Setup slack, shift, SS / TT / FF
     - +2,250 / +2,342 / +2,386 ps
     - Whole sign-off run 8
   * - ``cell_power_mw`` (goal at most 43.3) and ``power_mw``
     - 40.86 mW and 197.88 mW
     - Whole sign-off run 8
   * - Static drop, VDD / VSS
     - 1.82% / 2.22%
     - Whole sign-off run 8
   * - Frame cycles
     - 44,028
     - Whole sign-off run 8
   * - Synthesized cells; standard cells in the layout
     - 80,388; 97,906 (3,060 spares in 153 islands, all free)
     - Whole sign-off run 8; ``make layout-figures``
   * - SLVT share
     - 13.0%
     - ``make layout-figures``
   * - Router violations; flow's final setup slow, hold fast
     - 0; +14.87 ps, +7.79 ps
     - ``make route-check``
   * - Worst class at SS on the flow's extraction
     - +15.1 ps (column projection)
     - ``make speed-timing``
   * - Clock tree cells, of them ``BUFx24``
     - 949, 35
     - ``make clock-tree-cells``
   * - ``STATUS`` poll over 74 ``rst_n`` pulses
     - 7,499 reads, none of 0x0000_0002
     - Whole sign-off run 8, bench
   * - Pins against release 1.3's
     - 851 pins, 935 shapes, size and origin equal
     - ``make pin-check``

Views of release 2.2
~~~~~~~~~~~~~~~~~~~~

The small views are those of ``views/`` (SHA-256 of the files, ``sha256sum``); the large ones are
those that ``make views-only`` built from release 2.2's layout (``checksums.txt``), which whole
sign-off run 8's ``rebuilt`` check compared with the committed ones. The GDS records the date it
was written, so each build of it has another checksum. The abstract holds release 1.3's 851 pins
with the same shapes (``make pin-check``). The SDC views reproduce the block's constraints on all
132 group sides at SS, TT and FF within 0.00 ps (``make view-timing``). The Liberty views agree
with flat timing of the layout within the checks' bars at TT and FF (faster by at most 0.10 and
0.00 ps, slower by at most 0.91 and 0.54 ps); at SS the slow view is 1.51 ps slower than flat
timing on the late arc of ``ahb_hrdata[0]``, over the bar of 1.50 ps, which is listed (section
Listed misses of release 2.2).

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - View
     - Bytes
     - SHA-256
   * - ``gonbad_adr.gds``
     - 203,849,220
     - ``099066d7c4fc5bde9009b6b6c2a8aef427a262cebc3528ad8aefb2461e28f685``
   * - ``gonbad_adr.v``
     - 17,919,034
     - ``18d475e9af58dfd9917524b7db8f35fe9aff5d40c25163058f1d9093a6a851da``
   * - ``gonbad_adr_slow.spef`` and ``gonbad_adr_fast.spef``
     - 157,884,626
     - ``ba2e4681f89cf01bae7473d923ed231e6c07bc58d39574f04c7777340e711b74``
   * - ``gonbad_adr.lef``
     - 135,474
     - ``e9c4113ac6634d7e91a9264764ecda0488dc73238dc5599e2b93d41cf2f74352``
   * - ``gonbad_adr_slow.lib`` (SS)
     - 2,504,980
     - ``122cd9f1cf3289aeb859156da5bf249782dbdce7473c9dfa63f0d1dc3048b57b``
   * - ``gonbad_adr_typical.lib`` (TT)
     - 2,474,565
     - ``a6501b8fddf57f52af86d5e259f349feda72c5c886a8d4a4351eca0cfe243453``
   * - ``gonbad_adr_fast.lib`` (FF)
     - 2,426,824
     - ``8edf96d6bd053d4c895679e4bdc88a4b18016b3d9875687c694e0eeab79c923b``
   * - ``gonbad_adr_func_slow.sdc``
     - 242,567
     - ``2bb0b38a658d9318418ce16105e041229c0d0f0c7f5204c0f83f52b37244fe44``
   * - ``gonbad_adr_func_typical.sdc``
     - 242,760
     - ``d91f5e98510e4b3aedfb75fc42b0d61898fc1342d24035c02b09587b39028ade``
   * - ``gonbad_adr_func_fast.sdc``
     - 242,758
     - ``692510e8a5c54f6c185e9844c9c92d2897bad98837e1e59e5a9a48fda7daadfb``
   * - ``gonbad_adr_shift_slow.sdc``
     - 249,480
     - ``44adc907b64ab9cd77f2baa70c632c282a9eb385ed5d0ac9201677a96b638c7c``
   * - ``gonbad_adr_shift_typical.sdc``
     - 249,483
     - ``fb48f2969d69214bd8d0300b2cc0453872496fefd6f8f6cf628f5b52efae208a``
   * - ``gonbad_adr_shift_fast.sdc``
     - 249,480
     - ``4718de15194f6464a1bd41ca9e68482e4d599d1bafec61382614ab268f6d0b1f``

Sign-off of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~

Whole sign-off run 8 with ``--record`` on release 2.2's layout ended in ``SIGNOFF PASS
gonbad_adr_1500: 30 passed; not applicable: frozen, antenna, levels, record`` (run record Whole
sign-off runs, section Release 2.2). The project's own checks (``make checks``) passed on the same
layout but for ``liberty-check-SS`` (section Listed misses of release 2.2). CI (``make ci``)
passed at 516c9d0 in a fresh clone, its flow giving release 2.2's DEF byte for byte. No release
run (``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout) was made for release 2.2.

Listed misses of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` lists one item of the project's own checks, ``liberty_check_SS``: ``make
liberty-check-SS`` finds the slow view 1.51 ps slower than flat timing on the late arc of
``ahb_hrdata[0]`` at 5 fF, over its bar of 1.50 ps for the view writer's pessimism; at the table
point of 5.5346 fF, where the view does not interpolate, the arc is 1.63 ps slower, so the excess
is the writer's pessimism, on the safe side for the chip's setup. The bar was set above the
pessimism measured when the check was written (up to 1.33 ps at SS), and it stands. No release run was
made for release 2.2. Four mutants survive the testbench (LW-3), PR1-R4 stays open, SC-3 is not
changed and RV-3 is open.

Known weaknesses of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The simulator takes every asynchronous change at the first edge, so the ``STATUS`` poll never
  sees ``core_in_reset`` at its later allowed edge, and CR-2's bound of 11.5 ns is never
  approached within a ``clk`` cycle (the design review's own bench with late-sampling models
  reached 11.39 ns; CR2-2).
* The poll does not cover a core reset while a configuration write is in flight, or both resets
  together under back-to-back reads.
* The flow's final report, which ``make route-check`` reads, times the functional mode alone;
  shift mode is judged by the whole sign-off only.
* The margins stay thin: setup +18.5 ps at SS, hold +7.7 ps at FF on a scan hop, 2.4 mW under
  the power bar. The weaknesses of release 2.0 that concern the layout's structure stand: the
  pass-through stages' clocks, the repeated row-sum flags (SG-5) and the islands placed cell by
  cell.


Release 2.1
-----------

Release 2.1 is release 2.0 with change request CR-2 made in its metal and via layers alone: a
fabric reset clears the core's copy of ``CTRL.enable``, so that from 3 ``hclk`` plus 6 ``clk``
cycles after ``hresetn`` falls (11.5 ns at 400 MHz and 1.5 GHz) the input takes no first beat until
``CTRL.enable`` is written 1 after the release and the write has reached the core (interface
specification, section Change record). Release 2.0's base layers are taken as made: one free
spare cell (``AO21x1`` of island i07_00) is wired into the netlist and four nets are routed again
on M2 to M4; no cell was added, removed, moved or resized, and the clock tree, pins, outline and
the M8 and M9 grid are release 2.0's. Its configuration is ``signoff/gonbad_adr_cr2.toml`` (the
speed grade's limits, with a ``[frozen]`` table against release 2.0's layout). The release commit
is ca424bc; its layout is ``make eco-final`` at that commit (the flow on 6 threads, on release
2.0's layout as ``make flow-final`` rebuilds it), and its views in ``views/`` are those of commit
a910717.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

* Change request CR-2, whose failing case was design review finding EC-3, open since release
  1.3. The plan's section Change request CR-2 in metal maps the change onto the spares, names the
  island, the nets, the expected delay against the slack of the paths that the gate joins, how
  every other route is held and the layers that change; it was reviewed before the change was
  made (design review CR2-1 to CR2-7), which restated the bound by the interface specification's
  own counting rule (3 ``hclk`` + 6 ``clk``, not 2 + 6) and found the release 2.0 test
  ``domain_reset`` that the change alters.
* The change's RTL and testbench are patches on release 2.0's (``eco/cr2_rtl.patch``,
  ``eco/cr2_tb.patch``), so that the tree still rebuilds release 2.0's layout byte for byte. The
  testbench gains a monitor of the bound, the run ``+test=fabric_reset_enable`` and the changed
  outcomes of ``enable_reset`` and ``domain_reset``, and runs the 34 cases in three runs instead of
  four to keep twelve runs.
* The change in metal is a scripted stage (``make eco-final``: ``eco/cr2.tcl`` on release 2.0's
  routed database, every other net held, the flow's finishing steps after), with its own proofs
  (``make eco-equiv``, ``make eco-equiv-fault``), slack check (``make eco-slack``), record
  (``make eco-record``) and checks on bad inputs (``make eco-check-faults``), brought back from
  release 1.3's machinery; ``scripts/equiv_points.py`` now fails on an undecided compare point
  (CR2-7).

Figures of release 2.1
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Source
   * - Setup slack, func, SS / TT / FF
     - +15.7 / +86.5 / +117.0 ps
     - Whole sign-off run 7
   * - Hold slack, func and shift, SS / TT / FF
     - +22.7 / +12.8 / +7.7 ps
     - Whole sign-off run 7
   * - Setup slack, shift, SS / TT / FF
     - +2,190 / +2,244 / +2,271 ps
     - Whole sign-off run 7
   * - The new gate: setup at SS, hold at FF in func and shift
     - +24.0 ps, +41.4 ps
     - ``make eco-slack``
   * - ``cell_power_mw`` (goal at most 43.3) and ``power_mw``
     - 41.05 mW and 198.32 mW
     - Whole sign-off run 7
   * - Static drop, VDD / VSS
     - 1.83% / 2.14%
     - Whole sign-off run 7
   * - Frame cycles
     - 44,028
     - Whole sign-off run 7
   * - ``frozen``: cells added, removed, moved, resized; nets rerouted
     - 1, 1, 0, 0; 4
     - Whole sign-off run 7
   * - Masks that differ from release 2.0's
     - V1, M2, V2, M3, V3, M4
     - ``make eco-record``
   * - Latest first beat after ``hresetn`` falls (bound 11.5 ns)
     - 8.33 ns
     - Whole sign-off run 7, bench
   * - Free spares left; largest distance from a flip-flop to a free spare of each kind
     - 3,059 of 3,060; 22.9 um (bar 25 um)
     - ``make spare-check``
   * - Pins against release 1.3's (and so release 2.0's)
     - 851 pins, 935 shapes, size and origin equal
     - ``make pin-check``

Views of release 2.1
~~~~~~~~~~~~~~~~~~~~

The small views are those of ``views/`` (SHA-256 of the files, ``sha256sum``); the large ones
are those that ``make eco-views`` built from release 2.1's layout in run 7's ``make signoff``
(``checksums.txt``). The GDS records the date it was written, so each build of it has another
checksum. The abstract holds release 2.0's 851 pins with the same shapes (``make pin-check``);
VDD and VSS are written first, since the changed database is read from DEF. The Liberty and SDC
views differ from release 2.0's by the re-extraction around the changed nets. The Liberty views agree with flat timing of the layout within the checks' bars (faster by at
most 0.14 ps at SS and 0.00 ps at TT and FF; slower by at most 0.95, 0.49 and 0.50 ps; ``make
liberty-check``), and the SDC views reproduce the block's constraints on all 132 group sides at
SS, TT and FF within 0.00 ps (``make view-timing``), both in the own checks after run 7.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - View
     - Bytes
     - SHA-256
   * - ``gonbad_adr.gds``
     - 204,911,332
     - ``d6727da994174dbe697c5771bab7b8459fbd48f28d92f163433ef859886847ca``
   * - ``gonbad_adr.v``
     - 17,950,215
     - ``02f5d0abf7f98bc030ff006f0028199ad5cb4aed9c9ec602df1d156b7ea8e7bf``
   * - ``gonbad_adr_slow.spef`` and ``gonbad_adr_fast.spef``
     - 159,295,813
     - ``f0cbd0d4684b27ca388f7d3d847d85452e747f688ab918e64c2a8849175f19f7``
   * - ``gonbad_adr.lef``
     - 135,474
     - ``cad2f6aeb95997ec2146a35b1a50996281ad16905600dab51e3c0885ce4d54a0``
   * - ``gonbad_adr_slow.lib`` (SS)
     - 2,523,072
     - ``897ce3af85cba345f6a34dfb591244e725ef909e2150faa253a4dd0a547e9503``
   * - ``gonbad_adr_typical.lib`` (TT)
     - 2,501,291
     - ``d1bb3e0db1e998eaf2ad7cf124c2522c065c061fcfbb326c18ed2a71af974aed``
   * - ``gonbad_adr_fast.lib`` (FF)
     - 2,441,982
     - ``d8ab3c3791a09dcbcb4eb5d4260964abb1771550d6d988506315255e730dc1e7``
   * - ``gonbad_adr_func_slow.sdc``
     - 242,567
     - ``1feee9310123a032e737e93285951b91a2632495415af51ecace2e1025557f3e``
   * - ``gonbad_adr_func_typical.sdc``
     - 242,760
     - ``8f5f886445b0e49d79de5e7e774744ef034e8d6f0697028ed5fafde57249b263``
   * - ``gonbad_adr_func_fast.sdc``
     - 242,758
     - ``987646803f7bce99e366597210b623b6760dac0720bd10e1a301f03eefa57c44``
   * - ``gonbad_adr_shift_slow.sdc``
     - 249,480
     - ``3997625fc9ec19e05967d7ab772891ba8cbeb51859483c79ff4ace01a563c054``
   * - ``gonbad_adr_shift_typical.sdc``
     - 249,483
     - ``33167aecc91ddcdd780a983d8512e433adce0a14beb3278763022ac4f74e859c``
   * - ``gonbad_adr_shift_fast.sdc``
     - 249,480
     - ``3b83b1c513ebc984d4fcae6934d6714ecfd578f78365ef7c78cc3ae7f2243cb2``

Sign-off of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~

Whole sign-off run 7 with ``--record`` on release 2.1's layout ended in ``SIGNOFF PASS
gonbad_adr_cr2: 31 passed; not applicable: antenna, levels, record``, with ``frozen`` passing all
16 items. The project's own checks of the change passed on the same layout (``make eco-checks``
after run 7, in its second pass after the four-state sequence was fixed at ca424bc). The release
run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit ca424bc with an
empty ``build/``, rebuilt release 2.0's layout and run 7's changed layout byte for byte and the
committed views, and ended in ``SIGNOFF PASS gonbad_adr_cr2: 32 passed; not applicable: antenna,
levels``, the record check's 17 figures equal to run 7's; the project's own checks of the change
passed; the whole target took 2 hours 51 minutes beside other runs (run record Whole sign-off runs,
section Release 2.1).

Listed misses of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty, and every target of the speed grade and of the change is met. EC-3
is closed. RS-1 stays open (127 BUFx24; the cause is not found). Four mutants survive the
testbench (LW-3); the testbench is no longer locked, but no test was added for them in release
2.1. PR1-R4 stays open, SC-3 is not changed and RV-3 is open.

Known weaknesses of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The testbench has no late-sampling model of the synchronizers: in simulation every asynchronous
  change is taken at the first edge, so the monitor of the bound (11.5 ns) is never approached
  within a ``clk`` cycle (latest 8.33 ns). The design review's own bench with such models reached
  11.39 ns (CR2-2); it is not part of the tree.
* The proof of the changed netlist goes through the change's synthesized netlist: a direct proof
  against the change's RTL (in the design review) and against release 2.0's RTL ended without an
  answer (runs, change request CR-2 in metal).
* The mutant of the change's RTL with the clear driven by the core reset was run only against the
  draft of the new test, whose bound was 2 ``hclk`` plus 6 ``clk``.
* The weaknesses of release 2.0 stand: the margins (setup +15.7 ps, hold +7.7 ps on a scan hop),
  2.25 mW under the power bar, the pass-through stages' clocks, the repeated row-sum flags
  (SG-5), the islands placed cell by cell, and those of release 1.3 that concern the base layers.

Release 2.0
-----------

Release 2.0 is the block closed again at a core clock of 1.5 GHz (666.7 ps) at SS, 0.63 V, 100 C
with OCV, as a drop-in replacement for release 1.3: the same outline (die 311.472 x 222.480 um),
the same pins in the same places, the same register map and function (release 1.3's, change
request CR-1 included), the fabric clock at 400 MHz and scan shift at 200 MHz on 24 balanced
chains, hold at every corner. Its limits are the speed grade's, ``signoff/gonbad_adr_1500.limits.toml``
(the 1.35 GHz limits but for the period, the SRAM estimates scaled with the clock and the
standard cells' power bar of 43.3 mW), in the configuration ``signoff/gonbad_adr_1500.toml``.
The release commit is f95b7f6; its layout is ``make flow-final`` at that commit (the flow of
ff22eac, on 6 threads), and its views in ``views/`` are those of commit 8169a59.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

* The tree holds release 1.3's function: change request CR-1's RTL and testbench patches are
  applied in ``rtl/``, ``tb/`` and ``design.json`` as they were (commit 5cf48a5), so that
  ``tb/`` equals the locked testbench of the speed grade. The change's patch and metal-change
  machinery (``eco/``, ``signoff/gonbad_adr_cr1.toml``) left the tree; release 1.3 is rebuilt
  from its release commit 4702345.
* The constraints carry the core period as one variable, ``core_period``, at 666.7 ps; the
  configuration ``signoff/gonbad_adr_1500.toml`` includes the speed grade's limits; the run list
  gives the bench and the power workload the same period (design review SG-1).
* Release 1.3's layout re-timed at 666.7 ps and the flow rebuilt on its RTL were measured by
  class (plan, section Speed grade 1.5 GHz; runs, speed grade 1.5 GHz). The plan's section was
  reviewed before the RTL changed (design review SG-1 to SG-7).
* Two RTL changes, each named by the path that it closes: the frame input's row sums start from
  the registered bank-write beat one cycle after the port (commit 0f117d8; one cycle more a
  frame, 12 flip-flops), and the sequencer registers the framing-error pulse before its count
  and status event (commit 5c4d76c; one flip-flop). Every other class closed by synthesis and
  repair at 666.7 ps. No multicycle or false path was added.
* The spare-cell islands are placed after the clock-tree step, in the row space that the
  placement leaves, so that no placed cell moves (design review RS-1; commit ff22eac).
* New own checks: ``make speed-timing`` (timing by class, with ``make speed-timing-fault``),
  ``make pin-check`` (the abstract's pins against release 1.3's pin list,
  ``views/release_1.3_pins.txt``, with ``make pin-check-fault``) and ``make clock-tree-cells``.

Figures of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Source
   * - Setup slack, func, SS / TT / FF
     - +15.7 / +86.5 / +117.0 ps
     - Whole sign-off run 6
   * - Hold slack, func and shift, SS / TT / FF
     - +22.7 / +12.8 / +7.7 ps
     - Whole sign-off run 6
   * - Setup slack, shift, SS / TT / FF
     - +2,190 / +2,244 / +2,271 ps
     - Whole sign-off run 6
   * - Worst setup class on the flow's extraction
     - +11.8 ps (pass-through), every class at least that
     - ``make speed-timing``
   * - ``cell_power_mw`` (goal at most 43.3) and ``power_mw``
     - 41.05 mW and 198.32 mW
     - Whole sign-off run 6
   * - Cells of the synthesized netlist
     - 80,841
     - Whole sign-off run 6
   * - Standard cells in the layout
     - 97,916, 10.7% SLVT
     - ``make layout-figures``
   * - Mean register clock arrival at SS, skew, port skew at SS, clock-pin slew at TT
     - 341.0 ps, 52.6 ps, 28.7 ps, 23.7 ps
     - Whole sign-off run 6
   * - Tree power, BUFx24 in the trees
     - 8.67 mW, 127
     - Whole sign-off run 6; ``make clock-tree-cells``
   * - Frame cycles
     - 44,028
     - Whole sign-off run 6
   * - Static drop, VDD / VSS
     - 1.83% / 2.14%
     - Whole sign-off run 6
   * - Pins against release 1.3's
     - 851 pins, 935 shapes, size and origin equal
     - ``make pin-check``

Views of release 2.0
~~~~~~~~~~~~~~~~~~~~

The small views are those of ``views/`` (SHA-256 of the files, ``sha256sum``); the large ones
are those that ``make views`` built from release 2.0's layout in run 6's ``make signoff``
(``checksums.txt``). The GDS records the date it was written, so each build of it has another
checksum. The abstract's pins equal release 1.3's (``make pin-check``); the file differs from
release 1.3's in its other statements. The Liberty views agree with flat timing of the layout
within the checks' bars (faster by at most 0.14 ps at SS and 0.00 ps at TT and FF; slower by at
most 0.95, 0.49 and 0.49 ps; ``make liberty-check``), and the SDC views reproduce the block's constraints on all 132
group sides at SS, TT and FF within 0.00 ps (``make view-timing``), both in the own checks after
run 6.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - View
     - Bytes
     - SHA-256
   * - ``gonbad_adr.gds``
     - 204,909,656
     - ``d25778fd57034cb42c8c7957d9aff12defc99a1e4951262b920e465bbc591760``
   * - ``gonbad_adr.v``
     - 17,950,163
     - ``35fb7a090ca0bdf1a5c1ca47ba97ef45bfc0ccbd65fc7521900601a957c410ff``
   * - ``gonbad_adr_slow.spef`` and ``gonbad_adr_fast.spef``
     - 157,733,532
     - ``404acda6ea6cde921922d46e7604d4264be16561b1671b1c1f18a43110e5c7cb``
   * - ``gonbad_adr.lef``
     - 135,474
     - ``e9c4113ac6634d7e91a9264764ecda0488dc73238dc5599e2b93d41cf2f74352``
   * - ``gonbad_adr_slow.lib`` (SS)
     - 2,523,311
     - ``3a57ba7f2ee34eed017f46f14c1d0b7bb511fda7214f3ce53de106ff9ed98e77``
   * - ``gonbad_adr_typical.lib`` (TT)
     - 2,501,193
     - ``abb08eaa4d4948a5e5762b7c2a1f3add9b87aca886d88a71b9ac3163050da725``
   * - ``gonbad_adr_fast.lib`` (FF)
     - 2,442,239
     - ``2127eebd21363ab2046efa8465ce44c5dc363792a389a51fbcb70f408d0481c4``
   * - ``gonbad_adr_func_slow.sdc``
     - 242,567
     - ``92da58fc55335ae54232a0d5c2a355506eff276c7996d9edb90d02deb600cd7e``
   * - ``gonbad_adr_func_typical.sdc``
     - 242,760
     - ``fc8e154989abf49e77de88c9f64b4aea4497127c4d81960f1fd9a30d45957e00``
   * - ``gonbad_adr_func_fast.sdc``
     - 242,758
     - ``07d445b7d50745baae7eb94cfb2fcb35b0dcbc4c4786dad21df067933bc49dce``
   * - ``gonbad_adr_shift_slow.sdc``
     - 249,480
     - ``f521b16ff200004c3c3ffe5076cc06b558dcb257a3b19bdd022c81fdb4f322c2``
   * - ``gonbad_adr_shift_typical.sdc``
     - 249,483
     - ``54e0b26eab1dcd329bc086b738a2fbee9f7a374fc0a7e935f194100fc1ba0ce6``
   * - ``gonbad_adr_shift_fast.sdc``
     - 249,480
     - ``65802de5b7cef3ea6fdf1c42d74120c379a77e4827c3c7071edb55d5b1e09e1f``

Sign-off of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

Whole sign-off run 6 with ``--record`` on release 2.0's layout ended in ``SIGNOFF PASS
gonbad_adr_1500: 30 passed; not applicable: frozen, antenna, levels, record``. The project's own
checks passed on the same layout (``make checks`` after run 6, about 24 minutes): four-state
simulation from X and from three random starts, the equivalence proof of the routed netlist
against the RTL (EQUIVALENT), chain flush (24 chains of 722 to 723 flip-flops), layout figures,
the statement of work's report (``doc/report.rst`` written from release 2.0's layout), the
Liberty checks at SS, TT and FF, the SDC views' timing, the hold buffers by class (3,871), the
spare check, the pin check against release 1.3's list and timing by class. ``make
clock-tree-cells``, added to the checks after run 6, ran on the same layout (1,000 tree cells,
127 BUFx24). The release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit f95b7f6 with an empty ``build/``, rebuilt run 6's DEF and netlist byte for byte and the
committed views, and ended in ``SIGNOFF PASS gonbad_adr_1500: 31 passed; not applicable: frozen,
antenna, levels``, the record check's 17 figures equal to run 6's; the sign-off took 79 minutes
and the machine's memory in use peaked at 22.8 GB, and the project's own checks passed; the
whole target took 1 hour 53 minutes (run record Whole sign-off runs, section Release 2.0).

Listed misses of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty, and every target of the speed grade is met. Design review finding
EC-3 is open as at release 1.3: after ``hresetn`` alone a frame can start until the fabric's
resend of the configuration reaches the core, at most about 19.0 ns after the release at 1.5
GHz (19.4 ns at 1.35 GHz). RS-1 is open: the islands stand after the tree step, yet the tree has
127 BUFx24 (release 1.3: 99), and the cause is not found. As before, four mutants survive the
testbench (LW-3); the testbench is locked for the speed grade, so no test was added for them.
PR1-R4 stays open, SC-3 is not changed and RV-3 is open.

Known weaknesses of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Margins: setup +15.7 ps at SS (the target +10 ps) and hold +7.7 ps at FF (the target +5 ps,
  on a scan hop). The class margins moved by 5 to 10 ps from one flow run to the next with the
  placement (runs, speed grade 1.5 GHz), so a change to the flow or the RTL is judged by a whole
  run again.
* The power of the standard cells, 41.05 mW, leaves 2.25 mW under the bar of 43.3 mW.
* The pass-through stages' clocks stand off the tree's aims: stage 2 28.7 ps after the port
  registers' mean (port skew bar 33.3 ps), and ``pt_in`` has +11.8 ps on the flow's extraction
  (SG-4).
* Ten of the twelve new row-sum flags repeat what the bank write registers hold, and the template
  buffer still loads from the frame port (SG-5).
* 108 of the 153 spare-cell islands are placed cell by cell in the row space that the placement
  left, not as packed blocks; every flip-flop stays within 22.9 um of a spare of each kind
  (bar 25 um, ``make spare-check``).
* The weaknesses of release 1.3 below that concern the base layers stand: the delay that a spare
  adds at the distance bar, the pass-through hold buffers, the typical-only SRAM timing views,
  and the three memory wrappers and models that repeat each other's code.

Release 1.3
-----------

Release 1.3 is release 1.2's layout with change request CR-1 made in its metal and via layers
alone, by wiring up 14 of its spare cells. Release 1.2's base layers are taken as made: no cell
is added, removed, moved or resized, and the pins, outline (die 311.472 x 222.480 um), clock
tree and power grid are release 1.2's. The function changes in two points (Gonbad-ADR interface
specification, section Change record): ``CTRL.enable`` resets to 0, and the framing-error count
``FRAMES[31:16]`` holds at 65,535. The clocks, port budgets, cycle counts, results and every
target of the statement of work are those of release 1.2. The release commit, from which the
release run below was made, is 4702345. Its layout is made by ``make eco-final`` with the flow at 3ef6546 (release 1.2's flow
at d9c47d9 for the base), and its views in ``views/`` are those of commit cdf0bdb.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

* Change request CR-1 (specification, reference model and testbench first): the interface
  specification's register map, configuration word, reset table, input bound and a change
  record; the model's registers; the testbench writes ``CTRL.enable`` = 1 after each fabric
  reset before it feeds frames and has two more runs, ``enable_reset`` and ``error_count``
  (more than 65,536 framing errors), which fail on release 1.2's RTL (runs/mutants.rst).
* As the statement of work asks of a change made as an ECO, release 1.2's RTL, testbench and
  flow stay as they are, and ``make flow-final`` rebuilds release 1.2's layout byte for byte.
  The change's RTL and testbench are patches in ``eco/`` that ``make eco-sources`` applies to a
  copy; the change has its own sign-off configuration, ``signoff/gonbad_adr_cr1.toml``, with the
  same limits, a ``[frozen]`` table against release 1.2's layout and targets of its own.
* The change in metal (``make eco-final``; plan, section Change request CR-1 in metal): one
  ``AO21x1`` of island i07_00 gives the enable its new reset; thirteen spares of islands i08_00
  and i08_01 build NOT (count = 65,535) and gate the count's carries with it. Forty nets are
  routed again on M2 to M4 in a session in which every other net's wires are held as fixed, and
  a splice checks that no other net moved. The masks that differ from release 1.2's are V1, M2,
  V2, M3, V3 and M4. The plan's section was reviewed before the change was made final (design
  review EC-1 to EC-10).
* Proofs: ``make eco-equiv`` (the change's synthesized netlist against its RTL, and the changed
  netlist against that netlist) and ``make eco-equiv-fault`` (release 1.2's netlist against the
  changed one, which must differ in exactly the enable and the sixteen count registers).
* ``make eco-slack`` times every changed net at SS and FF in both modes; ``make spare-check``
  expects the used spares by kind; ``make eco-lef-compare`` compares the abstract with release
  1.2's; ``make eco-record`` writes the changed nets' wire by layer and the GDS layers that
  differ; ``make eco-check-faults`` shows those checks failing on bad inputs.
* Findings of the review of release 1.2: the clock tree's growth (RS-1) and the legaliser's
  displacement around the islands (RS-2) are measured and recorded in runs/spares.rst.

Figures of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Source
   * - Setup slack, func, SS / TT / FF
     - +19.6 / +123.1 / +173.1 ps
     - Whole sign-off run 5
   * - Hold slack, func, SS / TT / FF
     - +18.3 / +12.8 / +7.2 ps
     - Whole sign-off run 5
   * - Setup slack, shift, SS / TT / FF
     - +2,236 / +2,316 / +2,326 ps
     - Whole sign-off run 5
   * - Slack through the changed nets, setup at SS / hold at FF
     - +38.5 ps (release 1.2: +91.2 ps on that endpoint) / +20.0 ps
     - ``make eco-slack``
   * - ``cell_power_mw`` (goal at most 39.0) and ``power_mw``
     - 36.674 mW and 178.117 mW
     - Whole sign-off run 5
   * - Cells of the change's synthesized netlist
     - 78,551 (the proof's reference; the layout's cells are release 1.2's)
     - Whole sign-off run 5
   * - Standard cells in the layout
     - 95,857, of them 3,060 spare cells (14 used, 3,046 free), 8.3% SLVT, 3,005 hold buffers
     - ``make layout-figures``, ``make spare-check``, ``make hold-buffers`` on release 1.3
   * - The change: cells added, removed, resized, moved; nets rerouted
     - 14, 14 (the renamed spares), 0, 0; 40
     - Whole sign-off run 5, frozen
   * - Masks that differ from release 1.2's
     - V1, M2, V2, M3, V3, M4
     - ``make eco-record``
   * - Mean register clock arrival at SS, port skew (func, shift), clock-pin slew
     - 328.5 ps, 18.7 ps and 25.7 ps, 25.0 ps
     - Whole sign-off run 5
   * - Frame cycles
     - 44,027
     - Whole sign-off run 5
   * - Static drop, VDD / VSS
     - 1.68% / 1.94%
     - Whole sign-off run 5

Views of release 1.3
~~~~~~~~~~~~~~~~~~~~

The small views are those of ``views/`` (SHA-256 of the files, ``sha256sum``); the large ones
are those that ``make eco-views`` built from release 1.3's layout before run 5
(``checksums.txt``). The GDS records the date it was written, so each build of it has another
checksum. The abstract is release 1.2's with its pins written in another order (``make
eco-lef-compare``: 851 pins and 15 obstruction shapes, the same). The Liberty views agree with
flat timing of the changed layout within the checks' bars (faster by at most 0.09 ps at SS and
0.00 ps at TT and FF; slower by at most 0.99, 0.58 and 0.61 ps), and the SDC views reproduce the
block's constraints on all 132 group sides at SS, TT and FF within 0.00 ps (``make eco-checks``).

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - View
     - Bytes
     - SHA-256
   * - ``gonbad_adr.gds``
     - 203,990,132
     - ``d7d216197cd17c490f2c910f0fd77debcd7507b5196d8f67ffe03a1672608971``
   * - ``gonbad_adr.v``
     - 17,576,224
     - ``109e86074f78158d5b362e9f3792d02558accacd0206149231f875f21107c96f``
   * - ``gonbad_adr_slow.spef`` and ``gonbad_adr_fast.spef``
     - 155,445,848
     - ``e4664e4d793a7007beffb4750d432f0eb0d75351ee563375578ed7aefa7beaed``
   * - ``gonbad_adr.lef``
     - 135,474
     - ``cad2f6aeb95997ec2146a35b1a50996281ad16905600dab51e3c0885ce4d54a0``
   * - ``gonbad_adr_slow.lib`` (SS)
     - 2,504,360
     - ``21ffc0ada23279e1e094cb752add904e5521d7e0aff3863251dc645e52021f2e``
   * - ``gonbad_adr_typical.lib`` (TT)
     - 2,474,413
     - ``14c23706040920cceb66f042124d3dc9aa659518c105c99827f52bfcf3a10419``
   * - ``gonbad_adr_fast.lib`` (FF)
     - 2,430,004
     - ``a4aa8b7f01734bc364612395d6606e03c7565ecb5dd49432ca34a04de1c24012``
   * - ``gonbad_adr_func_slow.sdc``
     - 242,566
     - ``eb08f6297f3279b80ebc528be9a95ce6ee77f2741e845389adb30eff42c3270d``
   * - ``gonbad_adr_func_typical.sdc``
     - 242,760
     - ``b422148350f76ef0ba8e6109b6d83d8f120e7ae39ffd973df05dfe47dc3fa5af``
   * - ``gonbad_adr_func_fast.sdc``
     - 242,758
     - ``98daa6c40cbace0a001e2ec0bc87c737f035e36658afa7c02ffa026f1af71884``
   * - ``gonbad_adr_shift_slow.sdc``
     - 249,480
     - ``d9481ffd1da57021c4c7ad465ad9281be735a70b4932c49aa78cef2002085471``
   * - ``gonbad_adr_shift_typical.sdc``
     - 249,483
     - ``8aac8b644b9207db2826105aea9bdd7658872a83d3463d70c7fb39239d5b0aa1``
   * - ``gonbad_adr_shift_fast.sdc``
     - 249,480
     - ``cd84f3eb66445e8f8fd233ec223b3032eea992ac17f5ed9179e631fbea9e1a3d``

Sign-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

Whole sign-off run 5 with ``--record`` on release 1.3's layout, with the change's configuration
``signoff/gonbad_adr_cr1.toml``, ended in ``SIGNOFF PASS gonbad_adr_cr1: 31 passed; not
applicable: antenna, levels, record``, the ``frozen`` check now among those passed. The change's
own checks passed on the same layout (``make eco-checks``): both proofs EQUIVALENT, the proof
against release 1.2's netlist failing on exactly the 17 changed registers, the slack through the
changed nets, the checks' faults, the change's record, the abstract against release 1.2's,
four-state simulation, chain flush (24 chains), layout figures, the statement of work's report
(doc/report.rst rewritten from the changed layout), the Liberty checks at SS, TT and FF, the SDC
views' timing, the hold buffers by class and the spare check with the 14 used spares. The release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 4702345 with an empty ``build/``, rebuilt release 1.2's layout and release 1.3's
layout byte for byte and passed 31 checks with the release bars, the record check's 17 figures
equal to run 5's, but ended in ``SIGNOFF FAIL`` on ``faults``, which could not copy the project
because the machine's disk was full. With the disk freed, ``faults`` alone passed 3 of 3 in the
same clone. The release run made again from a new clean clone of 4702345 rebuilt both layouts
byte for byte and ended in ``SIGNOFF PASS gonbad_adr_cr1: 32 passed; not applicable: antenna,
levels``, the sign-off taking 80 minutes and the machine's memory in use peaking at 26.0 GB, and
the project's own checks passed; the whole target took 1 hour 55 minutes (run record Whole
sign-off runs, section Release 1.3).

Listed misses of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty. Design review finding EC-3 is open: after ``hresetn`` alone, with
the enable written 1 before and the banks free, a frame can start until the fabric's resend of
the configuration reaches the core (about 15 to 19 ns after the release); the interface
specification states it, the testbench shows a first beat offered at the fall of ``hresetn``
taken within two ``clk`` cycles, and removing the window needs a change request of its own. The
direct proof of the changed netlist against the change's RTL gave no answer; the proof goes
through the change's synthesized netlist. The testbench does not show ``FRAMES[15:0]`` wrapping
past 65,535 results (some 2.9 x 10^9 cycles); the model's test does. No new case was generated
into ``tests/cases/``: CR-1 changes no frame's result, and the cases hold frames. As at release
1.2, four mutants survive the testbench (LW-3), PR1-R4 stays open, SC-3 is not changed and RV-3
is open.

Known weaknesses of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Free spares after the change: near islands i07_00, i08_00 and i08_01 a flip-flop is up to
  33.2 um from a free ``AO21x1``, 32.6 um from a free ``AND4x1`` or ``OA21x2`` and 32.0 um from
  a free ``NOR2x1``, over the bar of 25 um that the base layers meet.
* The change's route passed the router's own rule check with no violation. The sign-off's DRC
  ran on 148 of the die's 736 windows, which the tool draws; whether they cover the three
  windows of the change is not reported.
* The change's global route, with every other net's wires held, reports the overflow of the 40
  nets' routes; the rest of the layout's routing is release 1.2's.
* The clock tree is release 1.2's (finding RS-1): its larger kind comes from the sites that the
  islands take at the tree step, and the change that a next base would carry, islands placed
  after the tree step, was not tried. The legaliser's displacement around the islands cost the
  worst setup path of the repaired placement 8.4 ps (RS-2).
* The weaknesses of release 1.2 below stand, but for the clock tree's cause and the legaliser's
  displacement, now measured.

Release 1.2
-----------

Release 1.2 is the block of release 1.1 with islands of spare cells in its base layers, so that
a later change of function or a timing fix can be made in the metal and via layers alone, and
with hand-off views for every corner. The function, the locked testbench, the clocks, the
outline (die 311.472 x 222.480 um), the pin positions and every target of the statement of work
are those of release 1.1. Its layout is that of the flow at d9c47d9, and its views in
``views/`` are those of commit e093001. The release commit, from which the release run below
was made, is d9a0bf8.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

* Spare cells (flow/spare_cells.tcl, plan section Spare cells). 153 islands of 20 cells on a
  22 um grid, the central third and the channels between the frame banks included, placed with
  a fixed status after global placement: inverters and buffers of two strengths (the strong
  ones SLVT), NAND2, NOR2, AO21, OA21, XOR2, XNOR2, an AO22 for a multiplexer, AND4, a scan
  flip-flop and a TIEHI, with the 35 inputs tied low by three TIELO cells. Every flip-flop lies
  within 22.5 um of a spare of each kind (bar 25 um). 3,060 cells, 312.3 um² (2.15% of the
  standard-cell area); utilization 0.5687 without and 0.5733 with them; no global-route
  overflow in the central third before or after. The plan's section was reviewed before the
  flow changed (design review, Review of the spare cells: SC-1 to SC-10).
* The scan stitching skips the spares, the floorplan check leaves them out of its chain rules,
  ``make layout-figures`` counts the spare flip-flops apart, and ``make power-table`` gives them
  a class of their own. ``make spare-check`` checks them on the final layout (kinds by island,
  ties, open outputs, chains, clock nets, distances) and ``make spare-check-fault`` shows it
  failing.
* SDC views for each mode at SS, TT and FF, each with that corner's mean clock arrival in its
  maximum and minimum delays (finding RV-1); ``make view-timing`` compares them with the block's
  constraints at every corner for setup and hold.
* Liberty views at SS, TT and FF whose output tables take the chip's load alone, the port's own
  net in the block being inside the arc (finding RV-2); ``make liberty-check`` compares all three
  with flat timing, with a tolerance from the interpolation alone.

Figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Source
   * - Setup slack, func, SS / TT / FF
     - +19.6 / +123.0 / +173.0 ps
     - Whole sign-off run 4
   * - Hold slack, func, SS / TT / FF
     - +18.2 / +12.8 / +7.2 ps
     - Whole sign-off run 4
   * - Setup slack, shift, SS / TT / FF
     - +2,236 / +2,316 / +2,326 ps
     - Whole sign-off run 4
   * - Hold slack, shift, SS / TT / FF
     - +18.2 / +12.8 / +7.2 ps
     - Whole sign-off run 4
   * - ``cell_power_mw`` (goal at most 39.0) and ``power_mw``
     - 36.69 mW and 178.13 mW
     - Whole sign-off run 4
   * - Cells at synthesis
     - 78,416
     - Whole sign-off run 4
   * - Standard cells in the final layout
     - 95,857, of them 3,060 spare cells, 8.3% SLVT and 3,005 hold buffers
     - ``make layout-figures``, ``make spare-check``, ``make hold-buffers``
   * - Mean register clock arrival at SS, skew, port skew, clock-pin slew
     - 328.5 ps, 52.4 ps, 25.7 ps, 25.0 ps
     - Whole sign-off run 4
   * - Frame cycles
     - 44,027
     - Whole sign-off run 4
   * - Static drop, VDD / VSS
     - 1.68% / 1.94%
     - Whole sign-off run 4

Views of release 1.2
~~~~~~~~~~~~~~~~~~~~

The small views are those of ``views/`` (SHA-256 of the files, ``sha256sum``); the large ones
are those that ``make views-only`` built from the final layout before run 4
(``checksums.txt``). The GDS records the date it was written, so each build of it has another
checksum. The SDC views ``gonbad_adr_func.sdc`` and ``gonbad_adr_shift.sdc`` of earlier
releases are replaced by the views of each corner.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - View
     - Bytes
     - SHA-256
   * - ``gonbad_adr.gds``
     - 203,963,566
     - ``68a407521aa43937d5ca2912710108435eae23be1536150ce30cd5f56ab35e22``
   * - ``gonbad_adr.v``
     - 17,575,589
     - ``b0f6fe29fdf8da9eb6c81ede8ee346b825f9dcacecc8668825eabbfebcb084a5``
   * - ``gonbad_adr_slow.spef`` and ``gonbad_adr_fast.spef``
     - 154,177,722
     - ``c534ab867c59c79659dd8a75be5dbf33e4c118c389fedd6d8fb446f2e871635c``
   * - ``gonbad_adr.lef``
     - 135,474
     - ``e9c4113ac6634d7e91a9264764ecda0488dc73238dc5599e2b93d41cf2f74352``
   * - ``gonbad_adr_slow.lib`` (SS)``
     - 2,503,964
     - ``f30bf500eeb6ce6422766c114299297ca1917fb0e7989e868537b525273d073c``
   * - ``gonbad_adr_typical.lib`` (TT)``
     - 2,473,806
     - ``acdbf40f2c1165499113feae85bb2309f29a8b56e02179f1776a45cabb6e6173``
   * - ``gonbad_adr_fast.lib`` (FF)``
     - 2,429,598
     - ``057a0a873c540acc8f54e540703b33d7cd3fdd29af0a150cd58297f468dfcecc``
   * - ``gonbad_adr_func_slow.sdc``
     - 242,566
     - ``051371a3575a52075dfd4f2d65cdcb4749791ff9518e47469ee75aa5150a81d4``
   * - ``gonbad_adr_func_typical.sdc``
     - 242,760
     - ``a2cf0ef9b1377a99f5f20caba5a0f71a87833b70960d416999099988557052d5``
   * - ``gonbad_adr_func_fast.sdc``
     - 242,758
     - ``a0a96849feb3ad4cc899c8cf3ca3976fc74d20f58e8293faaa4303a064903f67``
   * - ``gonbad_adr_shift_slow.sdc``
     - 249,480
     - ``112b9748288b4eade007b95a3f8f819917956f0148191e1ca2630176fe139d13``
   * - ``gonbad_adr_shift_typical.sdc``
     - 249,483
     - ``5d9ecfe013e44bf9c8146ec5da8312b8d76b158f73727a328dded8fad42bbaf8``
   * - ``gonbad_adr_shift_fast.sdc``
     - 249,480
     - ``4ffc92f425fd3f750b562d15a964e71d8342a807ebcea8ab97b037bfbe67970d``

Sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

Whole sign-off run 4 with ``--record`` on the final layout ended in ``SIGNOFF PASS gonbad_adr:
30 passed; not applicable: frozen, antenna, levels, record``. The project's own checks passed on
the same layout: four-state simulation, equivalence (EQUIVALENT), chain flush (24 chains),
layout figures, the statement of work's report (doc/report.rst rewritten), the Liberty checks
(faster than flat timing by at most 0.09 ps at SS, 0.00 ps at TT and FF; slower by at most
1.00, 0.58 and 0.61 ps), the SDC views' timing (132 group sides within 0.01 ps), hold buffers
by class and the spare check. The release run, ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of commit d9a0bf8 with an empty ``build/``, ended in ``SIGNOFF PASS gonbad_adr:
31 passed; not applicable: frozen, antenna, levels``, with the record check's 17 figures equal
to run 4's and the rebuilt DEF and netlist byte for byte run 4's, and the project's own checks
passed. It took 1 hour 48 minutes, and the machine's memory in use peaked at 21.5 GB (run
record Whole sign-off runs, section Release 1.2).

Listed misses of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty. As at release 1.1, four mutants survive the testbench (LW-3), 28
of 30 and 18 of 20 caught, the same four. Finding PR1-R4 stays open. Finding SC-3 is not
changed: the spare cells serve no function of the block, which the statement of work otherwise
asks of every cell; they are the base for changes in metal that this release asks for. Finding
RV-3 is open: the input setup and hold arcs of the Liberty views follow the data slew less than
flat timing does.

Known weaknesses of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Spare cells. A change in metal at the bar of 25 um adds 60 to 83 ps at SS with a two-input
  gate, so endpoints with less slack (6.4% of them at release 1.1) need the base layers. One
  island holds one of most kinds, so a second change of a kind near the same place may reach
  44 um. The spare flip-flop has to be stitched into its chain by the change that uses it. How
  far the legaliser moved cells off the islands, and at what cost to each path, was not measured.
* Clock tree. The tree builder chose larger leaf buffers on the new placement: tree power 7.54 to
  8.32 mW, mean clock arrival at SS 322.9 to 328.5 ps, skew 45.6 to 52.4 ps, port skew 19.1 to
  25.7 ps; the cause was not analysed beyond the buffer counts.
* Hold at FF. +7.2 ps against +8.0 ps at release 1.1, on a scan hop in the period estimator.
* Input arcs of the Liberty views (RV-3): at SS a view asks for up to 8.6 ps less hold time
  than flat timing at a data slew of 40 ps (11.1 ps on the AHB-Lite inputs); the chip keeps that
  margin (integration notes, section Views).
* Liberty check bars. The limits rest on the eight checked outputs of one layout, with about
  20% above the interpolation error measured there.
* The weaknesses of release 1.1 below stand, but for the slow Liberty view's tolerance and the
  SDC views at the other corner, which this release fixes.

Release 1.1
-----------

Release 1.1 is the flat ASAP7 hard macro ``gonbad_adr`` of release 1.0 with its power cut: the
same ``LANES`` = 8, clocks (``clk`` 1.35 GHz, ``hclk`` 400 MHz), outline (die 311.472 x 222.480
um), pin positions and layers, port budgets and function. Its release commit is 56846c2; its
layout is that of the flow at ea22c3f, and its small views in ``views/`` are those of commit
269a9e5. The sign-off's goal for the release, the standard cells' part of the power
(``cell_power_mw`` = ``power_mw - macro_power_mw``) at most 39.0 mW, read 36.05 mW against
43.44 mW at release 1.0.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

* Clock gates on registers that hold (RTL, commit f21a163). The power table of release 1.0's
  sign-off (run record Power, section Power by class and unit, release 1.0) put 12.8 mW of the
  43.4 mW in the flip-flops' clock pins and 9.6 mW in the clock tree, and listed the 2,048 bank
  read registers as clocked in every cycle while they loaded in about one in six. Each frame
  bank's read register, the alignment network's three groups of window registers and the result
  buffer's data registers now sit behind an ``adr_clkgate``, enabled by the flag that already
  decided the load, with ``scan_en`` holding it open: 20 gates more, 35 in all. The change was
  reviewed as a change to the architecture (design review, sections Review of the bank read
  clock gates and Review of the network window and result data clock gates), and the locked
  testbench passes on it unchanged (44,027 cycles a frame).
* Clock gates at their registers (flow/clock_trunk.tcl). The placer put the bank read gates at
  the banks' edges, up to 117 um from their registers; every gate now moves to the centre of its
  registers before the tree is built.
* Threshold voltage recovery (flow/vt_recovery.tcl): SLVT cells with 70 ps of setup slack or
  more go back to LVT after the hold repair. SLVT share 10.7% to 7.7% of the cells.
* Slew repair of the scan enable tree on the extracted wires (flow/route_eco.tcl), which the
  functional constraints hold constant and the flow's timer gave no slew; the repairs also aim
  10% under the slew limit.
* Pins fixed at release 1.0's positions (flow/pin_positions.tsv, from release 1.0's abstract by
  scripts/pin_positions.py). The abstract's 849 signal pins have release 1.0's positions and
  layers; 276 pin shapes are 1 nm longer, as the pin placer sizes them.
* Own checks: ``make view-timing`` times the SDC views against the block's constraints by port
  group (finding PR-2), ``make liberty-check`` also compares the slow view at SS (PR-3), ``make
  power-table`` sorts the sign-off's power by class and unit, and ``make sow-report`` writes the
  layout's identity itself (PR-4). The power is stated both ways wherever it is given (PR-1).

The trials that led there are in the run record Closure at 8 lanes, section Power recovery,
release 1.1.

Power by class, before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's power check on the workload at TT, sorted by ``make power-table`` (run record
Power, sections for release 1.0 and 1.1), in mW. The sign-off's ``power_mw`` counts the SRAMs
twice, by their fakeram views' own flat clock power and by the statement of work's estimates
(68.5 mW); the block's power with those estimates standing for the SRAMs is the standard cells
plus 68.5 mW.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - 1.0 (run 2)
     - 1.1 (run 3)
     - Change
   * - ``power_mw``
     - 185.15
     - 177.58
     - -7.57
   * - Standard cells (``cell_power_mw``; goal at most 39.0)
     - 43.44
     - 36.05
     - -7.38
   * - Block with the statement of work's SRAM estimates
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
   * - Port and repair buffers
     - 6.26
     - 5.44
     - -0.83

Figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Source
   * - Setup slack, func, SS / TT / FF
     - +15.4 / +115.3 / +165.7 ps
     - Whole sign-off run 3
   * - Hold slack, func, SS / TT / FF
     - +23.9 / +13.9 / +8.0 ps
     - Whole sign-off run 3
   * - Setup slack, shift, SS / TT / FF
     - +2,242 / +2,318 / +2,325 ps
     - Whole sign-off run 3
   * - Hold slack, shift, SS / TT / FF
     - +23.9 / +13.9 / +8.0 ps
     - Whole sign-off run 3
   * - Cells at synthesis
     - 78,416
     - Whole sign-off run 3
   * - Standard cells in the final layout
     - 92,714, of them 7.7% SLVT and 3,010 hold buffers
     - ``make layout-figures``, ``make hold-buffers``
   * - Mean register clock arrival at SS, skew, port skew, clock-pin slew
     - 322.9 ps, 45.6 ps, 19.1 ps, 23.0 ps
     - Whole sign-off run 3
   * - Frame cycles
     - 44,027
     - Whole sign-off run 3
   * - Static drop, VDD / VSS
     - 1.67% / 1.97%
     - Whole sign-off run 3

Views of release 1.1
~~~~~~~~~~~~~~~~~~~~

The small views are those of ``views/`` (SHA-256 of the files, ``sha256sum``); the large ones
are those that ``make views-only`` built from the final layout before run 3
(``checksums.txt``). The GDS records the date it was written, so each build of it has another
checksum.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - View
     - Bytes
     - SHA-256
   * - ``gonbad_adr.gds``
     - 200,902,930
     - ``b5f7108f245203cf9d664d15bbda62e7885d6fe42bcd981aee881e96dfea7a6e``
   * - ``gonbad_adr.v``
     - 17,271,840
     - ``c727bdca35d0d5f989767b7f45418786809e96355d24592932666684c9fe15e1``
   * - ``gonbad_adr_slow.spef`` and ``gonbad_adr_fast.spef``
     - 154,942,406
     - ``1174e224a8846006c6e37b9140af9ddf9e807866eb435bab9830d426174b4c80``
   * - ``gonbad_adr.lef``
     - 135,474
     - ``e9c4113ac6634d7e91a9264764ecda0488dc73238dc5599e2b93d41cf2f74352``
   * - ``gonbad_adr_slow.lib`` (SS)
     - 2,243,232
     - ``29ad35db73aa536e3812283720d72b3b44e229a1497f33f4854a100fc896f677``
   * - ``gonbad_adr_fast.lib`` (FF)
     - 2,177,892
     - ``53c0edc6c9e519e73ce89f17e81a2128beaf85737c3996a642607b09623d4887``
   * - ``gonbad_adr_func.sdc``
     - 242,578
     - ``039ed06fdfb3ce08f48672a3bdc338d294c1f64b5c3cbf29f4187fd336f65ae3``
   * - ``gonbad_adr_shift.sdc``
     - 249,492
     - ``429b425f70bac2cfb875d5a62c4b6cee88276407daf2cc2650b2bc8d164f8708``

Sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Whole sign-off run 3 with ``--record`` on the final layout ended in ``SIGNOFF PASS gonbad_adr:
30 passed; not applicable: frozen, antenna, levels, record``, and the project's own checks
passed on it: four-state simulation, equivalence (EQUIVALENT), chain flush (24 chains), layout
figures, the statement of work's report, the Liberty checks (fast view at FF within 1.49 ps of
flat timing against 2 ps; slow view at SS within 3.49 ps against 3.5 ps), the SDC views' timing
(88 port-group sides within 1 ps after the clock-reference term) and hold buffers by class.
The release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
56846c2 with an empty ``build/``, ended in ``SIGNOFF PASS gonbad_adr: 31 passed; not applicable:
frozen, antenna, levels``, with the record check's 17 figures equal to run 3's and the rebuilt
DEF and netlist byte for byte run 3's, and the project's own checks passed. It took 1 hour 40
minutes, and the machine's memory in use peaked at 21.9 GB with a CI run beside it (run record
Whole sign-off runs, section Release 1.1).

Listed misses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty: the power goal is met. As at release 1.0, four mutants survive
the testbench (LW-3), 28 of 30 and 18 of 20 caught; the draw of release 1.1 has the ingest
unit's busy flag stuck at 1 (``adr_ingest.sv:377``, which only holds its clock gate open) where
release 1.0's had ``SE`` of lane 2's clock gate stuck at 1, and the other three are release
1.0's. None of the four lies in the new gates. Finding PR1-R4 stays open: the network's
window gates repeat the network gate's enable term in their own module.

Known weaknesses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Clock arrival and skew. The 20 new gated trees and the moved gates raised the registers' mean
  clock arrival at SS from 310.5 to 322.9 ps and the skew from 32.1 to 45.6 ps; the latest tree
  is now ``u_colproj_gate``'s. Setup at SS fell from +24.5 to +15.4 ps, still above the aim of
  +10 ps.
* Hold buffers. 3,010 against 2,893; the register-to-register class rose from 741 to 1,037, in
  part because the gated registers lost the hold multiplexers that had delayed their short paths
  (``u_result`` 183, ``u_network`` 325); 817 delay the ``pt_in`` paths.
* Slow Liberty view. It agrees with flat timing at SS within 3.49 ps against a tolerance of 3.5
  ps; ``pt_out[0]``'s own net inside the block is 1.27 fF, more than the 1 fF that the tolerance
  allows for (integration notes).
* SDC views at the other corner. The views give the block's slack for setup at SS and hold at
  FF only; each view carries the SS mean arrival in every maximum delay and the FF mean in every
  minimum delay, so hold read at SS with them shows false misses (integration notes, Timing with
  the SDC views).
* Output slack in OpenSTA. ``make port-slack`` and the sign-off read output setup against the
  reference register without common-path credit, up to 36 ps more than the router's timer gives
  (integration notes).
* Power. The workload's activity comes from a run without cell delays, so glitch power is left
  out; the lanes' and the score unit's registers that the power table still lists as clocked
  while they hold were not gated. The drop was not analysed with the statement of work's SRAM
  estimates alone standing for the SRAMs.
* The weaknesses of release 1.0 below that are not named here stand, but for the SDC views'
  check, which release 1.1 added.

Release 1.0
-----------


Release 1.0 is the flat ASAP7 hard macro ``gonbad_adr`` with ``LANES`` = 8, its core clock
``clk`` at 1.35 GHz and its fabric clock ``hclk`` at 400 MHz, released from commit 829d92b. The
layout is that of the flow at commit 6d2c788, and the small views committed in ``views/`` are those of commit 51e9d8b. The
Gonbad-ADR integration notes give what the chip needs to place, connect, clock, time, test and
power the block, and the Gonbad-ADR interface specification gives its behaviour at the ports and
registers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Source
   * - Die
     - 311.472 x 222.480 um
     - LEF view
   * - Cells at synthesis
     - 82,450
     - Run record Area and outline at first synthesis, section Cells and area by unit
   * - Standard cells in the final layout
     - 95,353
     - Run record Hold buffers by endpoint class, section At 8 lanes
   * - SRAM macros
     - 19
     - Integration notes, section SRAM macros
   * - Scan chains
     - 24 of 721 or 722 flip-flops
     - Scan chain list of the final layout


Views
~~~~~

``make views`` builds every view from the final layout of the flow, and ``make views-only
FINAL_DIR=DIR VIEWS_DIR=DIR`` builds them from a copy of a layout. The released views were built
from a copy of the layout of the flow at 6d2c788. The large views are not kept in the repository,
and ``checksums.txt`` beside them (``scripts/view_checksums.py``) gives their sizes and SHA-256
checksums. The checksums of the small views are those of the files in ``views/``, from
``sha256sum``, and equal those of the built copies. The GDS checksum is that of the release
run's GDS. The GDS records the date it was written, so each build of it has another checksum
(the copy built before the release run had ``279075b4...``); its layout is checked against the
database by the drc check of every sign-off run. The netlist and SPEF checksums of the release
run equal those below.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - View
     - Bytes
     - SHA-256
   * - ``gonbad_adr.gds``
     - 208,157,280
     - ``79c4512ad08daea49dba9ea344f704cf3544930b65767766b373f06c46a41d5a``
   * - ``gonbad_adr.v``
     - 17,834,812
     - ``f68b6f355e10f77ee491fbe032b6a4ba2acf38f2c8fb78a3dddf6973d01bf696``
   * - ``gonbad_adr_slow.spef``
     - 160,553,712
     - ``20c9343081b006c9bcccae1892255de6e92d8239772d60e4f8cf0a773d227c03``
   * - ``gonbad_adr_fast.spef``
     - 160,553,712
     - ``20c9343081b006c9bcccae1892255de6e92d8239772d60e4f8cf0a773d227c03``
   * - ``gonbad_adr.lef``
     - 135,622
     - ``1e319aca86bed9a9c1ec9a1bfde733e9750b6c9c4024b712de3202c7b204e67a``
   * - ``gonbad_adr_slow.lib`` (SS)
     - 2,235,418
     - ``8aed7ed6f991ecd86140ece6fc09aac9bd5475110e4a66568d63c07c4d0a98d8``
   * - ``gonbad_adr_fast.lib`` (FF)
     - 2,173,939
     - ``5676269d6d48cd3e161d37f17957a356e4c5a4d6b2ccabfb788545e55cf1caec``
   * - ``gonbad_adr_func.sdc``
     - 242,579
     - ``40f2a4ba313561b64c36af212b1095960295ede9d038333f4a87a9cf0fd635d0``
   * - ``gonbad_adr_shift.sdc``
     - 249,492
     - ``04c498bd23d6cd8c5ac81ada5bca2a37b288cdb7a6db9797b82876c0f86f2210``

ASAP7 has one set of extraction rules, so the two SPEF files hold the same extraction and have
the same checksum.


Sign-off
~~~~~~~~

The release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
829d92b with an empty ``build/``, ended in ``SIGNOFF PASS gonbad_adr: 31 passed; not applicable:
frozen, antenna, levels``, and the project's own checks passed. It took 1 hour 28 minutes, and
the machine's memory in use peaked at 27.8 GB (run record Whole sign-off runs, section Release
run).

The fast Liberty view agrees with flat timing of the routed layout at FF within 0.95 ps on all
16 arcs that ``make liberty-check`` compares, against a tolerance of 2 ps (run record Hand-off
views and the statement of work's report).


Listed misses
~~~~~~~~~~~~~

The sign-off configuration's list of pending items, ``signoff/pending``, is empty. One finding
of the design review stands as listed: LW-3, mutants of the RTL that survive the testbench. In
the mutant run at 8 lanes (commit 5f703dd, 34 cases) 28 of 30 mutants over all modules and 18 of
20 in control logic were caught, against bars of 26 and 14. Four survive (run record Coverage
and mutants):

* ``adr_score.sv:306``, bit 0 of the candidate product inverted in the product comparison;
* ``adr_clkgate.sv:8``, ``SE`` of the clock gate of lane 2 stuck at 1;
* ``adr_corrseq.sv:252``, ``next_valid`` stuck at 1 in the window load;
* ``adr_diff.sv:285``, ``ref_valid`` stuck at 1.

The run record argues for each that it changes no port value for any input. The sign-off
command's proof does not decide them in its time, so they remain survivors.


Known weaknesses
~~~~~~~~~~~~~~~~

* Hold buffers. The final layout holds 2,893 hold buffers, and 1,022 of them delay the 256
  ``pt_in`` paths into stage 1 of the pass-through bus, about four a bit. A larger clock offset
  for stage 1 would move it out of the window that sign-off allows registers on port paths, so
  these stay. The cause of the 741 register-to-register buffers was not examined, and the paths
  between the two clocks in shift mode were not checked as their cause (run record Hold buffers
  by endpoint class, section At 8 lanes).
* Clock tree depth. The gated trees of ``u_colproj`` and ``u_network`` set the depth of every
  tree, and the others are padded to them. Placing their far registers nearer the rest, or
  copying their gates by hand, was not tried (run record Closure at 8 lanes, Not done).
* Coverage. Three points of the RTL are not reached by any input at 8 lanes, and coverage and
  mutants were not measured at 5 or 11 lanes (run record Coverage and mutants).
* Reset sweeps. The crossing sweeps of the bench hit the registered reset of the sending side in
  every cycle of a transfer. The receiving side is hit where the phase of the two clocks puts
  it: with seed 62 ``clk`` cycles 7 and 10 of the configuration transfer were missed, with seed
  63 cycle 10, and a status transfer of 13 cycles was not hit in its last cycle. The runs from
  random starts in Verilator have no make target (run record Gate-level simulation of the
  synthesized netlist).
* SRAM timing. The SRAM macros have a typical timing view only, derated by 10% at every corner,
  so every timing figure that includes an SRAM path is an estimate (integration notes, section
  SRAM macros).
* Equivalence with the RTL. The sign-off's rtl check proves the final netlist against the RTL
  except for 1,813 of 54,731 compare points (``u_colproj.tile_sum`` among them), which rest on
  20,000 random cycles (whole sign-off run 2). The equivalence check against the synthesized
  netlist is a full proof.
* Repeated code. The three memory wrappers (``adr_bank``, ``adr_tbank``, ``adr_pbuf``) and the
  three behavioural SRAM models repeat each other except for their sizes. They were not merged
  into one parameterized module because the RTL is frozen.
* Power and drop. The power and the static drop rest on estimates for the SRAMs. Until release
  1.1 this line said that 141.7 mW of the 185.2 mW were the statement of work's SRAM estimates;
  only 68.5 mW are, and 73.2 mW are the fakeram views' own flat clock power, so the sign-off
  counts the SRAMs twice (finding PR-1; run record Power).
* SDC views. The SDC views were not timed against the block's own constraints to show equal
  slack. Their port delays count from the registers' mean clock arrival, where the constraints
  count from the register nearest it (run record Hand-off views and the statement of work's
  report, Not done).
