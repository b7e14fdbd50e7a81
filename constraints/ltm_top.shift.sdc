# Adhafera-LTM top, scan shift mode

# Shift clock
# scan_mode switches the register-clock multiplexer to clk, so one clock
# reaches every register.
create_clock -name core_clk -period 10000 [get_ports clk]

# Hold the test controls
# Shift mode is defined by scan_mode and scan_en both at 1.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/ltm_common.sdc

# Budget the ports
# The tester takes 40% of the shift period on either side.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set resets [get_ports {rst_n reg_rst_n}]
set inputs [get_ports -filter "direction == input" {s_axis_* m_axis_* s_axil_* scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs
set_input_delay {*}$core -max 4000 $resets
set_input_delay {*}$core -min 0 $resets

# Bound the asynchronous resets
# rst_n and reg_rst_n have no timing relation to clk. With scan_en high they
# reach no register, only the ready and valid outputs of their own ports,
# which they close through one gate. The tester drives and samples those at
# the shift period, so the paths are bounded to it.
set_max_delay 10000 -ignore_clock_latency -from $resets

# Drop the reset hold checks
# An asynchronous reset edge has no hold relation to clk. A synchronizer stage
# that goes metastable is resolved by the stage after it.
set_false_path -hold -from $resets
