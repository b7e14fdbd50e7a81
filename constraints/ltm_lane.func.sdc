# Adhafera-LTM lane, functional mode

# Core clock
create_clock -name core_clk -period 943 [get_ports clk]

# Hold the test controls
# Both test controls are 0 in functional operation. The flow leaves scan_en
# free, so that repair also sees the shift paths and the clock-gate test pins.
set_case_analysis 0 [get_ports scan_mode]
set scan_en_free [expr {[info exists ::env(LTM_SCAN_EN_FREE)] && $::env(LTM_SCAN_EN_FREE)}]
if {!$scan_en_free} {
  # Sign-off leaves the shift paths to the shift mode.
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/ltm_common.sdc

# Budget the spine ports
# Every lane port meets a spine station register on the other side, and each
# side owns half of the period after uncertainty. The top's tree clocks the
# stations that launch into the lane up to about 33 ps before the lane's mean
# arrival at FF, and a station's fastest clock-to-output is 28 ps, so the
# shortest outside delay is -5 ps. The stations that capture from the lane
# are clocked up to 4 ps after that mean at FF, with a hold time of at most
# 1 ps, so a lane output must hold until 5 ps after it. Each minimum keeps
# 5 ps more for the layout.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set inputs [get_ports -filter "direction == input" {rst_n px_* cfg_* xchg_* scan_in}]
set outputs [all_outputs]
set_input_delay {*}$core -max 460 $inputs
set_input_delay {*}$core -min -10 $inputs
set_output_delay {*}$core -max 460 $outputs
set_output_delay {*}$core -min -10 $outputs
if {$scan_en_free} {
  # The flow times the free scan_en from the start of the cycle, because it
  # changes only while the clock waits between shift and capture. With the
  # port budget instead, its tree of about 600 ps missed every clock gate's
  # test pin by 250 ps after the clock tree.
  set_input_delay {*}$core 0 [get_ports scan_en]
}
