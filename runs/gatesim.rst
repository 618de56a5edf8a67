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
