Gate-level simulation of the synthesized netlist
================================================

The sign-off command's gate-level check ran every bench run on the synthesized netlist (RTL at
ecee146, synthesis at 8969f58, bench at cb0a06b), each from three random start states and from
all ones::

    signoff run signoff/gonbad_adr.toml --only gatesim --out build/signoff_gatesim -j 4

All ten runs passed on the synthesized netlist ("passes from seed1, seed2, seed3, ones"). The
check as a whole stood at ERROR, because its second half, the final netlist, could not be read:
the layout then on disk was a trial of the clock tree whose trunk gave a net and a cell the same
name (``clk_branch_column``), which the netlist reader refuses. That layout was not committed,
and the final netlist is simulated again on the routed layout.

The RTL from random starts
--------------------------

The RTL's assertions judged the state before the registered reset had reached it. The bench
run ``+test=domain_reset`` from a random two-state start (Poppy, RTL at acae4f8) failed at the
first ``clk`` edge, in the memory wrappers' check that no cycle both reads and writes::

    ERROR: rtl/adr_bank.sv:39: [ProcAssertFail] concurrent assertion failed
           Time: 371  Scope: gonbad_adr_tb.dut.u_bank[14].no_read_during_write

Since 28d13a3 each unit with assertions has a flag (``adr_reset_seen``) that the first clock
edge with its reset at 1 sets, and each assertion holds only after it. A concurrent assertion
takes the flag into its antecedent, where it is sampled with the rest of the property. In
``disable iff`` the flag is read after the edge that sets it, while the property still samples
the state from before the reset, and seeds 1 and 2 then failed at 371 ps and 1,853 ps. The
memory wrappers have no reset, so their checks moved to the top, beside ``core_rst``. Synthesis
removes the flags as unused: the netlist of the changed RTL is identical to that of acae4f8,
82,469 cells and 17,330 registers.

``make random-start`` runs every bench run with the design in random
two-state values and both resets at their minimum length from the first step (``+minimum_reset``,
bench at c907906). In Verilator, the sign-off bench check's binary, which is built with
``--x-initial unique``, ran the same thirty runs with ``+verilator+rand+reset+2
+verilator+seed+N +minimum_reset``, which also draws the bench's variables without a start value.

=========================================  ==============================  ===============
Run                                        RTL acae4f8                     RTL 28d13a3
=========================================  ==============================  ===============
``domain_reset`` from random start 1,      9 assertion failures at 371 ps  pass
Poppy
``domain_reset`` from random starts 1 and  stopped at the first failure,   pass
2, Verilator                               time 0
``make random-start``, 10 runs x seeds     not run                         30 of 30 pass
1 to 3
The same 30 runs in Verilator              not run                         30 of 30 pass
=========================================  ==============================  ===============

The check was seen to fail on a bad input: a scratch copy of ``rtl/gonbad_adr.sv`` whose bank
assertion lacks its flag (``RANDOM_START_PATCH``) failed all 10 runs of seed 1 at 371 ps.

The crossing sweeps of ``+test=domain_reset`` were measured with a probe in a scratch copy of
the bench, which the committed bench may not hold since it reads the design's inside. It
recorded the cycle of each transfer, counted from the edge that starts it, at which a
registered reset rose. The configuration transfer of the sweeps lasts 3 ``hclk`` cycles
(about 11 ``clk`` edges), the status transfer 12 ``clk`` cycles (about 4 ``hclk`` edges).

=============================  ====================  ==================
Transfer and reset             Cycles hit, bench     Cycles hit, bench
                               before c907906        at c907906
=============================  ====================  ==================
configuration, ``core_rst``    1 to 10 of 0 to 10    0 to 10
configuration, ``fab_rst``     0 and 2 of 0 to 2     0 to 2
status, ``core_rst``           2 to 11 of 0 to 11    0 to 11
status, ``fab_rst``            0 to 3 of 0 to 3      0 to 3
=============================  ====================  ==================

These are the figures of seed 61, the run of ``design.json``. The resets of the sending side
are hit in every cycle at any seed, since the sweep steps in that side's clock. The receiving
side is hit where the phase of the two clocks puts it: with seed 62, ``clk`` cycles 7 and 10 of
the configuration transfer were missed, and with seed 63 cycle 10. A status transfer of 13
cycles, which some sweep points give, was not hit in its last cycle.

Not run on this change: the sign-off gate-level check (the netlist is unchanged), and the
equivalence of the final layout with the changed RTL. The Verilator runs from random starts
have no make target. The four-state harness still holds the assertions off during its first
reset, which the flags now make unnecessary.
