# Top clock trunk

# Feed the lanes from a buffer chain up the spine
# Each lane's own tree adds about 450 ps behind its clock pin, so the lane
# pins take a short trunk of their own from the foot to the center channel
# and are left out of the tree.
set block [ord::get_db_block]
set die [$block getDieArea]
set centre_x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == ltm_lane" *] -filter "name == clk"]
if {[llength $lane_pins] != 4} { error "trunk: expected four lane clock pins" }
set steps 3
set loads $lane_pins
for {set step $steps} {$step > 0} {incr step -1} {
  set y [expr {$centre_y * $step / $steps}]
  insert_buffer -buffer_cell $::env(LTM_TRUNK_BUFFER) -load_pins $loads -location [list $centre_x $y] \
    -buffer_name lane_trunk_${step}_ -net_name lane_trunk_net_$step
  set loads [get_pins -of_objects [get_cells lane_trunk_${step}_*] -filter "direction == input"]
}

# Pad the top's own core-clock sinks
# A chain at the foot delays the root of the top's tree, so that the spine
# stations reach the lanes' internal clock arrival. The chain's cell is not
# one of the tree's buffers, or the tree builder would skip the net.
# The register-clock divider and the multiplexer's scan-clock input stay on
# the port, so that the register clock's own tree does not start behind the
# pad chain in either mode. Behind it, the register block sat 500 ps after
# the core flops in shift mode.
set others {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  set name [get_full_name $pin]
  if {[string match lane_trunk_* $name] || [string match u_clkrst.divider* $name] || [string match u_clkrst.u_reg_clock_mux* $name]} continue
  lappend others $pin
}
puts "trunk: [llength $others] top sinks on the clock port"
set loads $others
for {set index 0} {$index < $::env(LTM_PAD_STAGES)} {incr index} {
  insert_buffer -buffer_cell $::env(LTM_PAD_BUFFER) -load_pins $loads -location [list $centre_x 2.0] \
    -buffer_name clock_pad_${index}_ -net_name clock_pad_net_$index
  set loads [get_pins -of_objects [get_cells clock_pad_${index}_*] -filter "direction == input"]
}
puts "trunk: $::env(LTM_PAD_STAGES) pad buffers"

# Name the net that the tree builder starts from
set root [get_nets -of_objects [get_pins -of_objects [get_cells clock_pad_0_*] -filter "direction == output"]]
[[ord::get_db_block] findNet [get_full_name $root]] rename clock_pad_root
puts "trunk: tree root net clock_pad_root"

# Pad the register clock behind its multiplexer
# The divider is clocked straight from the port, so that the register clock
# starts early and a session with both corners loaded takes little of the
# slow corner's delay into the fast corner's divided clock. A chain of the
# pad chain's cell behind the multiplexer then brings the register block to
# its later insertion delay.
set mux_pin [get_pins -of_objects [get_cells -hierarchical *u_clkrst*u_reg_clock_mux*u_and_or] -filter "direction == output"]
if {[llength $mux_pin] != 1} { error "trunk: expected one register-clock multiplexer output" }
lassign [[sta::sta_to_db_pin $mux_pin] getAvgXY] found mux_x mux_y
set microns [$block getDbUnitsPerMicron]
set mux_location [list [expr {double($mux_x) / $microns}] [expr {double($mux_y) / $microns}]]
set loads [get_pins -of_objects [get_nets -of_objects $mux_pin] -filter "direction == input"]
puts "trunk: [llength $loads] sinks on the register clock"
for {set index 0} {$index < $::env(LTM_REG_PAD_STAGES)} {incr index} {
  insert_buffer -buffer_cell $::env(LTM_PAD_BUFFER) -load_pins $loads -location $mux_location \
    -buffer_name reg_clock_pad_${index}_ -net_name reg_clock_pad_net_$index
  set loads [get_pins -of_objects [get_cells reg_clock_pad_${index}_*] -filter "direction == input"]
}
set root [get_nets -of_objects [get_pins -of_objects [get_cells reg_clock_pad_0_*] -filter "direction == output"]]
[[ord::get_db_block] findNet [get_full_name $root]] rename reg_clock_root
puts "trunk: $::env(LTM_REG_PAD_STAGES) register-clock pad buffers, tree root net reg_clock_root"

# Buffer the clock port
# The port's own net then carries only a short wire to one strong buffer,
# which drives the lane trunk, the pad chain and the divider. Unbuffered, the
# port net read 214 ps of slew at the divider at SS.
set port_loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set port_x [expr {double(([$port_box xMin] + [$port_box xMax]) / 2) / $microns}]
set port_y [expr {max(double([$port_box yMax]) / $microns, [ord::dbu_to_microns [[$block getCoreArea] yMin]])}]
insert_buffer -buffer_cell $::env(LTM_TRUNK_BUFFER) -load_pins $port_loads -location [list $port_x $port_y] \
  -buffer_name clock_port_buffer -net_name clock_port_net
puts "trunk: clock port buffer drives [llength $port_loads] loads"

# Place the divider by the port buffer
# Left where the placer put it, 45 um above the port buffer in top-route-8,
# its clock pin read 76.7 ps of slew at TT against the 60 ps limit. The tree
# stage's legalization finds it a free site.
set divider_inst [sta::sta_to_db_inst [get_cells -filter "ref_name =~ SDF*" u_clkrst.divider*]]
$divider_inst setLocation [expr {round($port_x * $microns)}] [expr {round(($port_y + 1.08) * $microns)}]
puts "trunk: divider placed at [ord::dbu_to_microns [lindex [$divider_inst getLocation] 0]] [ord::dbu_to_microns [lindex [$divider_inst getLocation] 1]] um"
