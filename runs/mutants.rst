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
