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
==========  ===========  ===============  ======  ======  ======  ========  ===  ==========

Hold was not repaired or judged before the clock tree. Layout A's figures are the sign-off
command's; layout B's are the flow's own (its WNS from the flow's extraction, its hold as a
count of violations at both corners). The records:

* ``area.rst``: cells and area by unit, LANES, the outline.
* ``placement.rst``: placed timing, region densities, global-route overflow, the runs that set
  the floorplan.
* ``early.rst``: the sign-off command's early checks on the placed DEF.
* ``gatesim.rst``: the bench on the synthesized netlist and on the RTL from random starts, and
  the reach of the reset sweeps across the crossings.
* ``mutants.rst``: coverage, mutants and the survivors.
* ``route.rst``: the clock tree, routing and the two final layouts.
* ``handoff.rst``: the hand-off views, the check of the fast Liberty view and the statement of
  work's report, as a trial on layout B.
* ``signoff.rst``: the first whole sign-off run, its failures, the fixes and the checks
  repeated on layout B.
