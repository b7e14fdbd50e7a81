# Adhafera-LTM top level: implementation settings
include = "signoff/ltm_top.limits.toml"
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/ltm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ltm_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
