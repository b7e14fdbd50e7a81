# Adhafera-LTM lane partition: implementation settings
include = "signoff/ltm_lane.limits.toml"
design = "designs/ltm_lane.json"
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/ltm_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ltm_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
