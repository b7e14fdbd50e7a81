# Adhafera-LTM lane, scan shift mode

# Shift clock
create_clock -name core_clk -period 10000 [get_ports clk]

# Hold the test controls
# Shift mode is defined by scan_mode and scan_en both at 1.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/ltm_common.sdc

# Budget the ports
# The tester and the top's scan wiring take 40% of the shift period on either side.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set inputs [get_ports -filter "direction == input" {rst_n px_* cfg_* xchg_* scan_in}]
set outputs [all_outputs]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs
