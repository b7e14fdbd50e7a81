# Top clock tree preparation

source $::env(LTM_ROOT)/flow/pre_cts.tcl
source $::env(LTM_ROOT)/flow/top/trunk.tcl

# Buffer the scan_mode port
# The flow's port buffering skips an input under case analysis, so scan_mode
# ran unbuffered from the foot to the register-clock multiplexer and the four
# lanes, with 542 ps of slew at the port. One buffer at the port, and repair of
# the net's slew behind it, mend that.
set block [ord::get_db_block]
set scan_mode_port [$block findBTerm scan_mode]
set port_box [$scan_mode_port getBBox]
set microns [$block getDbUnitsPerMicron]
set port_x [expr {double(([$port_box xMin] + [$port_box xMax]) / 2) / $microns}]
set port_y [expr {max(double([$port_box yMax]) / $microns, [ord::dbu_to_microns [[$block getCoreArea] yMin]])}]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins -of_objects [get_nets scan_mode] -filter "direction == input"] \
  -location [list $port_x $port_y] -buffer_name scan_mode_port_buffer -net_name scan_mode_buffered
estimate_parasitics -placement
repair_design_helper

# Buffer the divider's data loads
# The divider's output is the register clock's source, so repair leaves its
# net alone. Its scan link and any other data pin get a net of their own,
# which hold repair can then pad.
set divider [get_cells -filter "ref_name =~ SDF*" u_clkrst.divider*]
if {[llength $divider] != 1} { error "pre_cts: expected one register-clock divider, found [llength $divider]" }
set divider_net [get_nets -of_objects [get_pins -of_objects $divider -filter "direction == output"]]
set data_pins [get_pins -of_objects $divider_net -filter "direction == input && (name == SI || name == D)"]
if {[llength $data_pins] > 0} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $data_pins -buffer_name divider_data_buffer -net_name divider_data
  puts "pre_cts: [llength $data_pins] data pins on the divider's output moved behind a buffer"
}
