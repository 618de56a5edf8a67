Release 2.2: STATUS in the first cycle of a core reset, and the layout with CR-2 in the RTL
===========================================================================================

Release 2.1 carried change request CR-2 in metal on release 2.0's layout. Release 2.2 mends one
point of the register map and lays out the whole block again from RTL that holds CR-2 and the
mend. The figures below come from commit 3903d3b (flow on 6 threads) unless a table names another
run.

The fault
---------

The interface specification holds ``STATUS.config_pending`` at 1 while either domain is in
reset as seen on ``hclk`` (section Register map), and its reset table has ``STATUS`` read
``core_in_reset`` and ``config_pending`` at 1 during a core reset. In release 2.1 the
configuration crossing's pending output was ``dirty | (req != ack_seen)``. The clear
(``fab_rst | core_in_reset``) reached it only through ``dirty``, which the clear sets at the next
``hclk`` edge, so in the first cycle of ``core_in_reset`` the bit still read 0 and a read of
``STATUS`` in that cycle returned 0x0000_0002. The mend ORs the clear into the output
(``rtl/adr_cdc_handshake.sv``). The status crossing's pending output is unconnected. No other
pending or status bit lags its clear: the core's copy of the enable and the valid flag are
cleared by their resets directly, and ``FRAMES`` and ``LAST`` follow the rules of section
Status.

The test
--------

``+test=domain_reset`` ends with a poll of ``STATUS``: one NONSEQ word read in every ``hclk``
cycle, from before ``rst_n`` falls until after the bound for ``config_pending`` to clear, over 74
pulses of ``rst_n`` with ``hresetn`` high. Of these, 66 are at the minimum length (the fall at 8
phases of ``hclk`` by 4 of ``clk``, and one with ``core_rst`` rising on an ``hclk`` edge, each once
after the resend and once after a write of ``CTRL``), and 8 are longer, up to 1.94 us. The poll
fails on a read of 0x0000_0002, on any order of values other than 0, 3, 1, 0, on ``core_in_reset``
outside its window, and on a clear later than 8 ``hclk`` plus 8 ``clk`` cycles after ``core_rst``
falls.

On release 2.1's RTL (the RTL of commit 37f5f34 with ``eco/cr2_rtl.patch``, Verilator, the same
testbench) the run fails at every pulse that follows a write, and at 6 of the 15 pulses reached
that follow only a resend::

    BENCH FAIL at 139540.530 ns: STATUS poll 1, minimum reset after a write of CTRL: STATUS reads
    00000002, core_in_reset 1 with config_pending 0, in the read ending at hclk edge 3 after
    core_rst rose, 7.190 ns after rst_n fell (low for 15.339 ns)

On release 2.2's RTL it passes::

    STATUS poll: 74 rst_n pulses, 66 of minimum length (8 phases against hclk by 4 against clk,
    and core_rst rising on an hclk edge, each after the resend and after a write) and 8 longer,
    up to 1941.960 ns; 7499 reads, 0 of 00000002
    STATUS poll: core_in_reset read 1 from hclk edge 3 to 3 after core_rst rose; config_pending 0
    again at most 17.442 ns after the release, bound 28.671 ns

The run list keeps twelve runs, the most that the sign-off's design check takes. ``signoff run
signoff/gonbad_adr_1500.toml --only lock,design,bench`` passed (lock 2 of 2, design 14 of 14,
bench 16 of 16, ``domain_reset`` 2.4 s), and ``make bench-lanes`` passed at 5 and 11 lanes. The
simulator takes every asynchronous change at the first edge, so ``core_in_reset`` always rose at
the third ``hclk`` edge after ``core_rst``; the later edge that the specification allows was not
produced. The poll does not cover a reset that falls while a write is still in flight, both
resets together under back-to-back reads, or ``hresetn``, during which reads wait.

The layout
----------

``rtl/``, ``tb/`` and ``design.json`` hold CR-2 (``eco/cr2_rtl.patch`` and ``eco/cr2_tb.patch``
applied as they were) and the mend, and ``make flow-final`` lays out the block with the settings
of release 2.0. Two runs at 6 threads, in two build folders, gave the same DEF (SHA-256
``75a420b8...``) and netlist (``18d475e9...``). Release 2.0's layout, rebuilt by the same flow on
the same machine from commit 37f5f34, gave release 2.0's DEF (``0104d5e9...``), byte for byte.
The figures of both layouts: the router's and the flow's from ``make route-check`` on each;
the synthesized cells from the sign-off's ``synth_cells`` (release 2.0's from whole sign-off run
6, release 2.2's from run 8); the rest from the own checks, release 2.0's as run after run 7 on
release 2.1's layout, which has release 2.0's cells:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 2.0's layout
     - Release 2.2's layout
   * - Synthesized cells
     - 80,841
     - 80,388
   * - Router violations after the last detailed route
     - 0
     - 0
   * - Setup, flow's final report, slow / fast
     - +10.92 / +108.08 ps
     - +14.87 / +111.69 ps
   * - Hold, flow's final report, slow / fast
     - +23.03 / +7.77 ps
     - +23.32 / +7.79 ps
   * - Worst class at SS, ``make speed-timing``
     - +11.8 ps (release 2.1)
     - +15.1 ps (column projection)
   * - Hold buffers
     - 3,871
     - 3,231
   * - Clock tree cells, of them ``BUFx24``
     - 1,000, 127
     - 949, 35
   * - SLVT share
     - 10.7%
     - 13.0%

Every target of the flow's own checks is met on release 2.2's layout but one: ``make
liberty-check-SS`` finds the slow view 1.51 ps slower than flat timing on the late arc of
``ahb_hrdata[0]`` at the 5 fF of the constraints, over its bar of 1.50 ps::

    ahb_hrdata[0]          hclk   max       716.22     717.74      +1.51    0.000      +1.51
    FAIL: the view is slower than flat timing by up to 1.51 ps, over 1.50 ps

The same comparison with the load set to the table point of 5.5346 fF, where the view does not
interpolate, gives 1.63 ps on that arc (``scripts/liberty_check.py`` with a copy of the
constraints whose ``set_load`` is 5.5346), so the excess is the view writer's own pessimism on
that arc, and it lies on the safe side for the chip's setup. The bar stands, and the item is
listed in ``signoff/pending`` as ``liberty_check_SS``. The TT and FF views pass (slower by at most
0.91 and 0.54 ps).

CI's check of the routed layout
-------------------------------

``make route-check`` reads the flow's last DRC report and final timing report and fails on any
violation or negative slack that ``signoff/pending`` does not list; ``make ci`` runs it after
``make flow-final``, with ``make route-check-fault``. On release 2.0's layout it passed with the
figures of the table above. Its fault target adds one short to a copy of the DRC report and one
hold endpoint at -1 ps to the fast corner's list of a copy of the timing report; each failed for
its own item alone::

    fail: route_drc: 1 violation, not listed in build/checks/route_check_fault/pending_none
    fail: route_hold_fast: -1.00 ps, not listed in build/checks/route_check_fault/pending_none

and with both listed in a copy of the pending list the check passed. The flow's final report
times the functional mode alone, so shift mode is not checked there; the whole sign-off times
both.

Sign-off
--------

Whole sign-off run 8 with ``--record`` on release 2.2's layout ended in ``SIGNOFF PASS
gonbad_adr_1500: 30 passed; not applicable: frozen, antenna, levels, record`` (run record Whole
sign-off runs, run 8): setup +18.5 ps at SS, hold +7.7 ps at FF, ``cell_power_mw`` 40.86 (at
most 43.3), drop 1.82% on VDD and 2.22% on VSS, 44,028 cycles a frame, mutants 28 of 30 and 18
of 20 (the same four survivors as before). The own checks (``make checks``, beside run 8) passed
but for ``liberty-check-SS`` above: four-state from X and from three random starts, the
equivalence proof (EQUIVALENT), chain flush of the 24 chains, layout figures (SLVT 13.0%), the
statement of work's report (bank to lane +17.1 ps, pass-through +17.7 ps, 0 overflow in the
central third), the Liberty checks at TT and FF, the SDC views' timing on 132 group sides, 3,231
hold buffers, the spare check (3,060 free), the pin check, timing by class (worst +15.1 ps at
SS), 949 tree cells and the routed layout's check. ``make port-slack``: frame inputs +21.3 ps,
``pt_in`` +17.7 ps, result outputs +79.3 ps and ``m_axis_tready`` +107.4 ps of setup at SS.

The routed layout (``make flow-image IMAGE_STAGE=6_final``, reduced to 32 colours):

.. image:: release22_routed.png
