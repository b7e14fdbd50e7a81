# Top clock leaf repair on the routed database
#
# Outside the flow: on top-route-16 the stage changed nothing. It runs as
# make top-clock-leaf at commit b174ed7.

source $::env(LTM_ROOT)/flow/eco_common.tcl
eco::load 5_route_trim.odb 5_route_trim.spef
set block [ord::get_db_block]
puts "clock leaf: as routed"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Move registers with a slow clock slew to a nearby leaf net
# No port register is moved for its arrival: the window is wider than any
# register's distance from the mean.
global_route -start_incremental
set ::eco_changed_clock_nets {}
set ::eco_clock_error [dict create]
set ::eco_moved_registers [dict create]
source $::env(LTM_ROOT)/flow/clock_eco.tcl

# Keep the database when nothing moves
# The extraction encodes every wire again and drops the router's patches,
# so an untouched copy goes on to fill.
if {$clock_eco_dry} {
  puts "clock leaf: dry run, nothing written"
} elseif {![llength $moves]} {
  file copy -force $::env(RESULTS_DIR)/5_route_trim.odb $::env(RESULTS_DIR)/5_2_route.odb
  puts "clock leaf: no register moved, wrote a copy of 5_route_trim.odb"
} else {
  # Time the moved registers on their new nets
  eco::constrain
  foreach name [dict keys $::eco_moved_registers] {
    set pin [get_pins "$name/D"]
    puts [format "clock leaf: %s/D setup %.1f ps, hold %.1f ps at slow without the new nets' wires" \
      $name [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  eco::reroute "clock leaf"
}
