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
==========  ===========  ===============  ======  ======  ======  ========  ===  ==========

Hold was not repaired or judged at these stages. The records:

* ``area.rst``: cells and area by unit, LANES, the outline.
* ``placement.rst``: placed timing, region densities, global-route overflow, the runs that set
  the floorplan.
* ``early.rst``: the sign-off command's early checks on the placed DEF.
