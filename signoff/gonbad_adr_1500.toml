# The 1.5 GHz speed grade (release 2.2): the RTL and testbench of the tree and the routed layout
# of make flow-final, against the speed grade's limits.
include = ["signoff/gonbad_adr_1500.limits.toml", "signoff/power_sources.toml", "signoff/gonbad_adr_common.toml"]
design = "design.json"
patience = 3

[vars]
final = "build/flow/final"

[files]
synth = "build/synth/gonbad_adr.v"
def = "$final/gonbad_adr.def"
gds = "$final/gonbad_adr.gds"

[[fault]]
name = "passthru_one_stage"
patch = "tests/faults/passthru_one_stage.patch"
fails = "bench"

[[fault]]
name = "tie_last_index"
patch = "tests/faults/tie_last_index.patch"
fails = "bench"

[[fault]]
name = "header_unmarked"
patch = "tests/faults/header_unmarked.patch"
fails = "bench"

[[rebuilt]]
committed = "views/gonbad_adr.lef"
built = "build/views/gonbad_adr.lef"

[[rebuilt]]
committed = "views/gonbad_adr_*.lib"
built = "build/views/gonbad_adr_*.lib"

[[rebuilt]]
committed = "views/gonbad_adr_*.sdc"
built = "build/views/gonbad_adr_*.sdc"
