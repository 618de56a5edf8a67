Runs
====

One line for each run that reached a stage or decided something. WNS and TNS are setup at the
slow corner in ps; hold is at the fast corner. Overflow counts overflowing gcell edges after
global route. Area is the standard-cell area without fill.

==========  ===========  ===============  ======  ======  ======  ========  ===  ==========
Record      Commit       Stage reached    WNS     TNS     Hold    Overflow  DRC  Cell um2
==========  ===========  ===============  ======  ======  ======  ========  ===  ==========
area        8969f58      synthesis        n/a     n/a     n/a     n/a       n/a  13,981
placement   ecfa60c      global route     +12.7   0       n/a     189       n/a  n/a
early       ecfa60c      placement        n/a     n/a     n/a     n/a       n/a  n/a
route (A)   4d9eaa9      GDS              +6.75   0       +1.0    0         0    n/a
route (B)   c406684      GDS              +2.3    0       0 viol  0         0    n/a
closure 0   acae4f8      GDS              +6.0    0       +7.2    0         0    n/a
closure 7   6d2c788      GDS              +24.5   0       +7.2    0         0    14,843
power P8    ea22c3f      GDS              +15.4   0       +8.0    0         0    14,544
spares      d9c47d9      GDS              +19.6   0       +7.2    0         0    14,863
speed A     3c210fe      GDS              -21.3   -289.6  n/a     n/a       n/a  n/a
speed B     5c4d76c      GDS              +15.2   0       +7.8    n/a       n/a  n/a
speed C     ff22eac      GDS              +11.8   0       +7.8    n/a       0    15,071
CR-2        8315776      GDS (metal)      +15.7   0       +7.7    0         0    15,071
release22   3903d3b      GDS              +18.5   0       +7.7    0         0    15,044
release23   f1891df      GDS              +18.5   0       +7.7    0         0    15,044
==========  ===========  ===============  ======  ======  ======  ========  ===  ==========

Hold was not repaired or judged before the clock tree. Layout A's figures are the sign-off
command's; layout B's are the flow's own (its WNS from the flow's extraction, its hold as a
count of violations at both corners). The closure rows are at 8 lanes, and their figures are
the sign-off command's: trial 0, the first 8-lane layout, from its slack check, and trial 7,
the final layout, from whole sign-off run 2, whose DRC count is the router's and the deck's.
The power row is release 1.1's final layout (whole sign-off run 3) and the spares row release
1.2's (run 4), each with the router's DRC count.
The speed rows are the 1.5 GHz speed grade (``speed.rst``), their WNS, TNS and hold at FF from
``scripts/speed_paths.tcl`` on the flow's extraction: A the flow rebuilt on release 1.3's RTL,
B the first layout with the changed RTL (the RTL of 5c4d76c), C release 2.0's layout, whose
sign-off figures (whole sign-off run 6) are +15.7 ps and +7.7 ps, with run 6's cell area and the
router's DRC count.
The CR-2 row is release 2.1, change request CR-2 made in metal on release 2.0's layout
(``eco_cr2.rst``), with the figures of whole sign-off run 7, the changed nets' global route
overflow and the router's DRC count of the change's route.
The release22 row is release 2.2, the block laid out again with CR-2 and the ``STATUS`` mend in
the RTL (``release22.rst``), with the figures of whole sign-off run 8 and the router's DRC count.
The release23 row is release 2.3, release 2.2's layout rebuilt by ``make signoff`` in a clean
clone with Liberty views whose clock-to-output tables come from flat timing (``release23.rst``),
with the figures of whole sign-off run 9 and the router's DRC count.
The records:

* ``speed.rst``: the 1.5 GHz speed grade: timing by class before and after, worst paths, the
  clock tree against releases 1.1 and 1.3, pictures.
* ``area.rst``: cells and area by unit, LANES, the outline.
* ``placement.rst``: placed timing, region densities, global-route overflow, the runs that set
  the floorplan.
* ``early.rst``: the sign-off command's early checks on the placed DEF.
* ``gatesim.rst``: the bench on the synthesized netlist and on the RTL from random starts, and
  the reach of the reset sweeps across the crossings.
* ``mutants.rst``: coverage, mutants and the survivors, and the testbench of change request
  CR-1 against release 1.2's RTL.
* ``route.rst``: the clock tree, routing and the two final layouts.
* ``hold.rst``: the hold buffers by endpoint class, at 11 lanes and at 8.
* ``closure.rst``: the closure runs at 8 lanes: paths, clock tree, hold buffers, channels and
  output cells, with the slack of each.
* ``power.rst``: the static drop, its cause in the grid, the fix and the block's share of the
  limit, with the drop map ``ir_drop.png``.
* ``handoff.rst``: the hand-off views, the check of the fast Liberty view and the statement of
  work's report.
* ``spares.rst``: the spare cells of release 1.2, by kind and island, with the figures before
  and after them and the picture ``spares.png``.
* ``eco.rst``: change request CR-1 made in metal on release 1.2's layout (release 1.3): the
  spares used, the changed nets with their wire by layer, the change's frozen check, the
  equivalence proofs, the slack of every changed path, the masks that differ, and the picture
  ``eco_nets.png``.
* ``eco_cr2.rst``: change request CR-2 made in metal on release 2.0's layout (release 2.1): the
  testbench on the change's RTL and on release 2.0's, the spare used, the changed nets with their
  wire by layer, the change's frozen check, the equivalence proofs, the slack of every changed
  path, the masks that differ, and the picture ``eco_cr2_nets.png``.
* ``release22.rst``: release 2.2: the ``STATUS`` fault, its test on release 2.1's RTL and on
  release 2.2's, the layout against release 2.0's, the Liberty check's miss, CI's check of the
  routed layout, and the picture ``release22_routed.png``.
* ``release23.rst``: release 2.3: the cause of release 2.2's Liberty check miss at SS (the
  timing model writer's offset, the two timers, the interpolation), the first mend and the mend,
  with the checks before and after.
* ``signoff.rst``: the whole sign-off runs: run 9 of release 2.3, run 8 of release 2.2, the release runs, run 4 and run 3, the closing runs
  of releases 1.2 and 1.1, run 2, the closing run of release 1.0, and run 1 on layout A with its
  failures and fixes.
