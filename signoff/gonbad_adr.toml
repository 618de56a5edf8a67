include = "signoff/gonbad_adr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/gonbad_adr.v"
def = "build/flow/final/gonbad_adr.def"
gds = "build/flow/final/gonbad_adr.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sram/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
