Coverage and mutants
====================

The sign-off command's coverage and mutant checks ran on the RTL and testbench at
``LANES`` = 8::

    signoff run signoff/gonbad_adr.toml --only coverage,mutants --out build/v2_mutants -j 3

The first run, at commit bdaad54 (31 cases), passed in 774 s with one survivor more than at 11
lanes. The new survivor inverts the window load of one lane. In the earlier runs at 11 lanes
the same draw put it in lane 8, which holds the winner of ``pitch_47_8`` (j = 8), and the bench's
stall run caught it.
At 8 lanes it falls in lane 5, which holds j = 5, 13, 21 and 29. No case had its winner in lane
1, 5 or 6, and a lane whose candidates only lose changes no result. A copy of the RTL with the
mutant applied by hand showed lane 5's pixels differing from the unchanged design's in the
workload while the result stayed correct.

The cases ``winner_lane1``, ``winner_lane5`` and ``winner_lane6`` place the only exact copy of
the template in those lanes, so that every lane at 8 lanes holds some case's winner. The
hand-made copy of the mutant then fails on ``winner_lane5`` (header ``...1b0d1b001b`` against
``...1b0d1b1a21``). The second run, at commit 5f703dd (34 cases), passed in 894 s, and the
bench's stall run caught the mutant.

==============================  ====================  ====================  =========
Figure                          bdaad54, 31 cases     5f703dd, 34 cases     Bar
==============================  ====================  ====================  =========
Lines                           99.84% (1,266/1,268)  99.84% (1,270/1,272)  90%
Branches                        99.43% (524/527)      99.43% (526/529)      90%
Mutants over all modules        29 of 30              28 of 30              26
Mutants in control logic        17 of 20              18 of 20              14
==============================  ====================  ====================  =========

Both runs had uncommitted changes to the RTL's assertions and to the bench's reset tests in the
working tree. Between the two runs these changes added a module, which moved the draw of
mutants 4, 5 and 22 over all modules. The survivors of the second run:

==================================  =====================================================
Mutant                              Outcome
==================================  =====================================================
adr_score.sv:306, bit 0 of the      cannot show at the ports (below)
candidate product inverted in the
product comparison
adr_clkgate.sv:8, ``SE`` of the     cannot show at the ports (below); new in the draw
clock gate of lane 2 stuck at 1
adr_corrseq.sv:252, next_valid      cannot show at the ports (below)
stuck at 1 in the window load
adr_diff.sv:285, ref_valid stuck    cannot show at the ports (below)
at 1
==================================  =====================================================

These change no port value for any input, but the sign-off command's proof does not decide
them in its time, so they remain survivors and are listed as weaknesses:

* The score comparison's inverted bit 0 matters only where one cross product exceeds the other
  by exactly 1. Both cross products are congruent to -ST² SF_b² SF_c² modulo 1,024 (because
  num is congruent to -ST SF and DF to -SF²), so they never differ by 1.
* The stuck ``SE`` lets lane 2's clock run in every cycle. The lane's sums restart at the first
  template row of each candidate and are taken only at its last, so the extra edges cost power
  alone.
* The stuck ``next_valid`` adds one window load after the last group of a frame. Its timing
  equals a normal load at a group boundary, the lanes are idle afterwards, and every later use
  of the window is preceded by a fresh load.
* The stuck ``ref_valid`` marks junk as valid only while the difference unit's step counter and
  its pipeline copies are 0, so no block ends and the first row of each block row overwrites the
  junk.

Coverage at 8 lanes misses the same three points in both runs. No input reaches them:

=============================  ==============================================================
Point                          Reason
=============================  ==============================================================
adr_score.sv:109, first arm    The last batch has fewer rows than lanes only where the lane
                               count does not divide 32. At 8 lanes every pass is full. The
                               arm is reached at 5 and 11 lanes in ``make bench-lanes``, which
                               measures no coverage.
adr_diff.sv:36, ``else``       The unit's clock runs only while its start, busy or reset is
                               high, so no clock edge finds it idle.
adr_score_mul.sv:104 to 105,   The 2-bit phase has three states, and no input leads to the
``default`` arm                fourth code.
=============================  ==============================================================

At 11 lanes, at commit cb0a06b (30 cases), the checks gave lines 99.84% and branches 99.62%.
There the first arm of adr_score.sv:109 was reached. The case ``equal_columns`` caught two
survivors of that run, in the column projection and in the ST x SF multiplier (commit d3d5b6d).

Not checked: coverage at 5 and 11 lanes, and the mutants at 5 and 11 lanes.

Release 1.1
-----------

The RTL of release 1.1 (commit f21a163, clock gates on the bank read, network window and
result data registers) was run through the same checks in whole sign-off run 3
(runs/signoff.rst): coverage passed (99.84% of lines, 99.43% of branches), and the mutant draw
caught 28 of 30 over all modules and 18 of 20 in control logic, against bars of 26 and 14. The
draw depends on the RTL, so it differs from release 1.0's. Its four survivors:

* ``adr_score.sv:306``, bit 0 of the candidate product inverted in the product comparison (as
  at release 1.0);
* ``adr_ingest.sv:377``, the ingest unit's busy flag stuck at 1: the flag enables the unit's
  clock gate, so its registers are then clocked in idle cycles too, and no port value of the
  bench showed it; that no register of the unit takes another value in those cycles was not
  proved;
* ``adr_corrseq.sv:252``, ``next_valid`` stuck at 1 in the window load (as at release 1.0);
* ``adr_diff.sv:285``, ``ref_valid`` stuck at 1 (as at release 1.0).

Release 1.0's survivor ``adr_clkgate.sv:8`` (``SE`` of lane 2's clock gate stuck at 1) was not
drawn this time. None of the four lies in the new gates. The testbench is locked, so no test
was added for them; they stay listed under LW-3.

Change request CR-1
-------------------

Change request CR-1 resets ``CTRL.enable`` to 0 and holds the framing-error count of
``FRAMES[31:16]`` at 65,535 until the next core reset (Gonbad-ADR interface specification,
section Change record). The RTL of change request CR-1 is release 1.2's RTL with
``eco/cr1_rtl.patch``, two changed lines: the reset value of ``ctrl_enable`` in ``adr_ahb.sv``
and the count condition ``error_count != 16'hffff`` in ``adr_ctrl.sv``; its testbench is release
1.2's with ``eco/cr1_tb.patch``. ``make eco-sources`` applies both to a copy (build/eco/src), and
the change's sign-off configuration ``signoff/gonbad_adr_cr1.toml`` runs its bench. The runs
below were made on the same RTL and testbench before they were moved into the patches.

Testbench
~~~~~~~~~

The bench of release 1.2 failed each run tried on this RTL (workload, ahb, framing, stall,
stream_reset and domain_reset) at its start ("start: s_axis_tready is not 1 within 200
cycles"), because it expected the input to open after the resets without a write.
Every run now reads ``CTRL`` at 0 after the start, checks that the input stays closed for 40
cycles, and writes ``CTRL.enable`` = 1, with the input open within 10 ``clk`` and 4 ``hclk``
cycles of the write. Each later fabric reset in a run that feeds frames is followed by the same
write. The bench's expected ``FRAMES`` holds its error count at 65,535.

Two runs were added:

* ``+test=enable_reset``: a frame is offered from the release of both resets at the start and
  must not be taken before the write of 1. After ``STATUS`` reads 0 the bench waits 3,000
  ``clk`` cycles before the write (the bound of release 1.2 was 8 ``clk`` plus 4 ``hclk``
  cycles, about 22 ``clk`` cycles), and with seed 71 the frame was offered for 3,086 cycles.
  ``rst_n`` alone in mid-frame lets the rest of the frame and the next frame go in without a
  write. ``hresetn`` alone in mid-frame lets that frame finish, and the next is held for the
  window until the write. Both resets in mid-frame hold the rest of the frame until the write,
  and the next result has frame number 0.
* ``+test=error_count``: one result, then 65,534 one-beat frames with ``tlast`` on beat 0, then
  one, then one more, then 2 to 300 more and a frame with a late ``tlast``: 65,760 framing
  errors with seed 81. ``FRAMES`` is read over AHB-Lite after each group, once the status bound
  of 8 ``hclk`` and 4 ``clk`` cycles has passed since the last beat, and must read 0xfffe_0001,
  then 0xffff_0001 from 65,535 errors on. Two more results give 0xffff_0002 and 0xffff_0003.
  ``hresetn`` alone brings the same count back, and ``rst_n`` alone clears both counts, after
  which one error and one result give 0x0001_0001.

The crossing sweeps of ``+test=domain_reset`` now check that the input stays closed after each
reset at the minimum length that leaves ``CTRL.enable`` at 0 (every fabric reset, and the core
resets of the configuration sweep, which follow a write of 0), in every cycle of the transfer,
and write ``CTRL.enable`` = 1 before the next point. With ``hresetn`` alone the input is held open
only until ``hresetn`` rises, because the defaults then close it. Before CR-1 it was held open
through the status check after the release.

Not shown: ``FRAMES[15:0]`` wrapping past 65,535 in the bench. That needs 65,536 good frames of
about 44,000 cycles each, some 2.9 x 10^9 cycles or about four and a half hours at the bench's
speed on this RTL. The bench checks the frame number of every header modulo 65,536 and shows the
result count going on after the error count has stopped. The reference model's test
``test_error_count_stops_and_result_count_wraps`` shows the wrap. The bound for a write of
``CTRL.enable`` = 1 that ends while the core is in reset after a fabric reset (8 ``clk`` plus 4
``hclk`` cycles after ``core_rst`` falls) is not exercised by the new runs.

Release 1.2's RTL
~~~~~~~~~~~~~~~~~

The two new runs were built against copies of release 1.2's two files and failed::

    mkdir -p build/h_tb/r12/rtl
    git show eb5db14:rtl/adr_ahb.sv > build/h_tb/r12/rtl/adr_ahb.sv
    git show eb5db14:rtl/adr_ctrl.sv > build/h_tb/r12/rtl/adr_ctrl.sv
    verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --x-initial unique --x-assign unique --top-module gonbad_adr_tb -Itb --Mdir build/h_tb/r12/obj \
      -o bench FILES rtl/sram/*.sv tb/cells/*.v tb/gonbad_adr_tb_pkg.sv tb/gonbad_adr_tb.sv
    build/h_tb/r12/obj/bench +verilator+seed+1 +test=enable_reset +seed=71 +period_ns=0.7407
    build/h_tb/r12/obj/bench +verilator+seed+1 +test=error_count +seed=81 +period_ns=0.7407

FILES stands for the RTL files of ``design.json`` with the two copies in place of
``rtl/adr_ahb.sv`` and ``rtl/adr_ctrl.sv``. The first lines of each failure:

``+test=enable_reset`` (15 errors)::

    BENCH FAIL at 59.392 ns: start: register 004 reads 00000001, expected 00000000
    BENCH FAIL at 82.622 ns: s_axis_tready high while CTRL.enable is 0
    BENCH FAIL at 2304.881 ns: frame A after the start: 2999 beats taken with CTRL.enable at 0
    BENCH FAIL at 2319.392 ns: frame A after the start: a beat was taken 3086 cycles after the reset
    BENCH FAIL at 103266.872 ns: frame E after hresetn alone: 2999 beats taken with CTRL.enable at 0
    BENCH FAIL at 137939.744 ns: rest of frame F after both resets: 1363 beats taken with CTRL.enable at 0

``+test=error_count`` (stopped after 20 errors)::

    BENCH FAIL at 51.127 ns: start: register 004 reads 00000001, expected 00000000
    BENCH FAIL at 73.730 ns: s_axis_tready high while CTRL.enable is 0
    BENCH FAIL at 81461.127 ns: 65,536 framing errors: register 010 reads 00000001, expected ffff0001
    BENCH FAIL at 89196.127 ns: framing errors past 65,536: register 010 reads 00e00001, expected ffff0001

The other ten runs were not run on release 1.2's RTL. They read ``CTRL`` after the start in the
same way and would fail there.

``+test=enable_reset`` ends with ``hresetn`` alone at its minimum length, the core idle and the
banks free: after ``STATUS`` reads 0, a frame offered for 3,000 ``clk`` cycles waits for
``CTRL.enable`` = 1 and gives its result; one offered from the fall of ``hresetn`` was taken while
it was low (seeds 2 to 5, 71) and ran to its result. On release 1.2's RTL this bench (rtl/, tb/ and
design.json in build/h_tb2/r12_src, eco/cr1_tb.patch alone by ``patch -p1 --fuzz=0``, built and run
as above) failed: "hresetn alone with the banks free: 2999 beats taken with CTRL.enable at 0".

A hand-made mutant of the new count condition (``16'hfffe`` for ``16'hffff``), built in the same
way in build/h_tb/mut_fffe, failed ``+test=error_count`` at "65,535 framing errors: register 010
reads fffe0001, expected ffff0001" and passed ``+test=framing``.

Figures
~~~~~~~

Run on 2026-12-26 on the RTL of change request CR-1 with the bench above, before the last case
of ``+test=enable_reset`` (hresetn alone with the banks free) was added, with the configuration
of that time (the change's copy now runs ``make eco-mutants``)::

    signoff run signoff/gonbad_adr.toml --only coverage,mutants --out build/h_tb/mutants -j 4

==============================  ====================  =========
Figure                          CR-1                  Bar
==============================  ====================  =========
Lines                           99.84% (1,276/1,278)  90%
Branches                        99.43% (520/523)      90%
Mutants over all modules        28 of 30              26
Mutants in control logic        18 of 20              14
==============================  ====================  =========

Coverage passed in 143 s and mutants in 635 s. Coverage misses the same three points as
before (adr_score.sv:109 first arm, adr_diff.sv:36 ``else``, adr_score_mul.sv:104 to 105). The
survivors are release 1.1's four (adr_score.sv:306, adr_ingest.sv:377, adr_corrseq.sv:252,
adr_diff.sv:285), still listed under LW-3. The draw put no mutant on either changed line.

``make bench`` (build/signoff_bench) passed lock, design and bench with all 12 runs, 18.3 s of
simulation in all against the sign-off command's 40 s, and a frame of 44,027 cycles; with the
last case added, ``make eco-bench`` passed them in 28.4 s.
``make bench-lanes`` (build/bench_lanes) passed its workload and cases at 5 lanes (68,501
cycles) and 11 lanes (35,869 cycles). ``make lint``, ``make model-test`` (70 tests) and
``make cases-check`` passed. The two new runs and ``ahb``, ``framing``, ``stream_reset`` and
``domain_reset`` also passed with seeds 2 to 7, and all 12 runs passed from random starts with
``+verilator+rand+reset+2 +minimum_reset`` and seeds 1 to 3. Not run on this RTL: the
gate-level check and the whole sign-off.
