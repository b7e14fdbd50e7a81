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

# Hardened lane partition, from the lane's own flow
[[macro]]
name = "ltm_lane"
lef = "build/flow/lane/results/asap7/ltm_lane/base/ltm_lane.lef"
lib = { slow = "build/flow/lane/results/asap7/ltm_lane/base/ltm_lane_slow.lib", fast = "build/flow/lane/results/asap7/ltm_lane/base/ltm_lane_fast.lib", typical = "build/flow/lane/results/asap7/ltm_lane/base/ltm_lane_typical.lib" }
