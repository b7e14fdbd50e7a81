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

# Virtual clock of the register bus master: the register clock's period at
# the core clock's latency
[[timing.clock]]
name = "s_axil_master_clk"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.030]

# Register clock phase, clock, resets and scan ports, timed like the streams
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.377]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# Every port in scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0
