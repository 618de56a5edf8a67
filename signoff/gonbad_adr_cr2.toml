# Kept as it was at commit 37f5f34 (release 2.1), from whose checkout it runs: it reads the layout
# and sources that make eco-final builds there.
# Release 2.1: change request CR-2 made in metal on release 2.0's routed layout (plan, section
# Change request CR-2 in metal; make eco-final), against the speed grade's limits. The design is
# the change's copy of the RTL and testbench (make eco-sources, from eco/cr2_rtl.patch and
# eco/cr2_tb.patch), files.synth its synthesized netlist.
include = ["signoff/gonbad_adr_1500.limits.toml", "signoff/power_sources.toml", "signoff/gonbad_adr_common.toml"]
design = "build/eco/src/design.json"
patience = 3

[vars]
final = "build/eco/final"
base = "build/flow/final"

[files]
synth = "build/eco/synth/gonbad_adr.v"
def = "$final/gonbad_adr.def"
gds = "$final/gonbad_adr.gds"

# [frozen] names what stays as it was in release 2.0's routed layout, as make flow-final rebuilds
# it from release 2.0's files: every shape of the base layers and of the metal and via layers
# above M4, pins and their order, outline, clock tree and ports. The change routes on M1 to M4
# and V1 to V3, which the list leaves out.
[frozen]
start = "$base/gonbad_adr.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree", "ports"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "change request CR-2 is made on release 2.0's spare cells in metal and via layers alone"

# The change's own targets (plan, section Change request CR-2 in metal): no cell moved or
# resized, the one spare that it renames from spare_ to eco_ (the same cell in the same place,
# counted once as removed and once as added), and the nets whose pins change.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 4

[[fault]]
name = "passthru_one_stage"
patch = "tests/faults/passthru_one_stage.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
name = "tie_last_index"
patch = "tests/faults/tie_last_index.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
name = "header_unmarked"
patch = "tests/faults/header_unmarked.patch"
build = "make eco-sources"
fails = "bench"

[[rebuilt]]
committed = "views/gonbad_adr.lef"
built = "build/eco/views/gonbad_adr.lef"

[[rebuilt]]
committed = "views/gonbad_adr_*.lib"
built = "build/eco/views/gonbad_adr_*.lib"

[[rebuilt]]
committed = "views/gonbad_adr_*.sdc"
built = "build/eco/views/gonbad_adr_*.sdc"
