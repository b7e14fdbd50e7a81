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

# Lane port budgets: half of the usable period on each side of the spine
# station, as the specification's lane port budgets derive
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.025, 0.46]
output_ns = [0.0, 0.46]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0
