# Top clock trunk

source $::env(LTM_ROOT)/flow/top/clock_measure.tcl
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Check the lanes' own clock arrival
foreach corner {slow fast} {
  puts [format "trunk: lane registers %.1f ps behind the lane clock pin at %s" [lane_clock_latency $corner] $corner]
}

# Find the tap point between the lane clock pins
set lane_pins [lane_clock_pins]
set tap_x 0.0
set tap_y 0.0
foreach pin $lane_pins {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set tap_x [expr {$tap_x + double($x) / $microns / 4}]
  set tap_y [expr {$tap_y + double($y) / $microns / 4}]
}
puts [format "trunk: tap point at %.2f %.2f um" $tap_x $tap_y]

# Drive the lane clock pins from the tap point
set tap [insert_buffer -buffer_cell $::env(LTM_TRUNK_BUFFER) -load_pins $lane_pins -location [list $tap_x $tap_y] \
  -buffer_name lane_clock_tap -net_name lane_clock]

# Hang the top's own core-clock flops from the tap point
# The top's tree and the lanes then share the whole trunk up the spine, so a
# change in the trunk's wire moves both alike. The chain that pads the top's
# tree to the lanes' arrival grows at this buffer's input after the tree is
# built (flow/top/post_cts.tcl). The buffer is not one of the tree's cells,
# or the tree builder would skip its net.
set divider_pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" u_clkrst.divider*] -filter "name == CLK"]
if {[llength $divider_pin] != 1} { error "trunk: expected one register-clock divider, found [llength $divider_pin]" }
set mux [get_cells -hierarchical *u_clkrst*u_reg_clock_mux*u_and_or]
if {[llength $mux] != 1} { error "trunk: expected one register-clock multiplexer, found [llength $mux]" }
set scan_clock_pin [get_pins -of_objects $mux -filter "name == A1"]
set foot_pins [list $divider_pin $scan_clock_pin]
set excluded [concat [get_pins -of_objects $tap -filter "direction == input"] $foot_pins]
set others {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  if {[lsearch -exact $excluded $pin] < 0} { lappend others $pin }
}
set pad [insert_buffer -buffer_cell $::env(LTM_ROOT_BUFFER) -load_pins $others -location [list $tap_x $tap_y] \
  -buffer_name clock_pad -net_name clock_pad_root]
puts "trunk: [llength $others] top core-clock sinks behind the pad chain"

# Repeat the trunk on its way up the spine
# The repeaters stand evenly on the line from the clock port to the tap point.
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {double(([$port_box xMin] + [$port_box xMax]) / 2) / $microns}]
set port_y [expr {max(double([$port_box yMax]) / $microns, [ord::dbu_to_microns [[$block getCoreArea] yMin]])}]
set loads [concat [get_pins -of_objects $tap -filter "direction == input"] [get_pins -of_objects $pad -filter "direction == input"]]
set repeaters $::env(LTM_TRUNK_REPEATERS)
for {set index $repeaters} {$index > 0} {incr index -1} {
  set fraction [expr {double($index) / ($repeaters + 1)}]
  set location [list [expr {$port_x + ($tap_x - $port_x) * $fraction}] [expr {$port_y + ($tap_y - $port_y) * $fraction}]]
  set repeater [insert_buffer -buffer_cell $::env(LTM_TRUNK_REPEATER_BUFFER) -load_pins $loads -location $location \
    -buffer_name clock_trunk_repeater -net_name clock_trunk]
  set loads [get_pins -of_objects $repeater -filter "direction == input"]
}

# Speed up the register clock's source
# The register clock reaches its flops through the divider, the inverter after
# it, the multiplexer and its own tree, and only the divider's clock pin may
# come early, so every cell on it is made fast. The three cells are SLVT,
# the wrapper's RVT multiplexer included.
set divider [get_cells -of_objects $divider_pin]
replace_cell $divider $::env(LTM_DIVIDER_CELL)
set select_net [get_nets -of_objects [get_pins -of_objects $mux -filter "name == B1"]]
set select_driver [get_cells -of_objects [get_pins -of_objects $select_net -filter "direction == output"]]
if {[string match INV* [get_property $select_driver ref_name]]} {
  replace_cell $select_driver $::env(LTM_DIVIDER_INVERTER)
}
replace_cell $mux $::env(LTM_MUX_CELL)
puts "trunk: divider [get_property $divider ref_name], [get_full_name $select_driver] [get_property $select_driver ref_name], multiplexer [get_property $mux ref_name]"

# Clock the divider and the scan clock from the foot
# The register clock's tree starts at the multiplexer in the foot strip, so
# its sources take their delay from a chain there instead of a wire back down
# the spine. The chain grows after the tree is built.
lassign [[sta::sta_to_db_pin [get_pins -of_objects $mux -filter "name == Y"]] getAvgXY] found mux_x mux_y
set mux_location [list [expr {double($mux_x) / $microns}] [expr {double($mux_y) / $microns}]]
set foot [insert_buffer -buffer_cell $::env(LTM_ROOT_BUFFER) -load_pins $foot_pins -location $mux_location \
  -buffer_name foot_clock -net_name foot_clock]

# Drive the trunk from the clock port
# One strong buffer at the port drives the wire up the spine and the short
# branch to the foot chain.
set port_loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
insert_buffer -buffer_cell $::env(LTM_PORT_BUFFER) -load_pins $port_loads -location [list $port_x $port_y] \
  -buffer_name clock_port_buffer -net_name clock_trunk
puts "trunk: clock port buffer drives [llength $port_loads] loads"

# Measure the trunk
# The estimate skips nets of an ideal clock, so the clocks are propagated
# while the trunk is measured.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lanes_slow [lane_register_arrival slow]
set lanes_fast [lane_register_arrival fast]
foreach pin $lane_pins {
  puts [format "trunk: %s at %.1f ps at slow, %.1f ps at fast" [get_full_name $pin] [clock_arrival $pin slow] [clock_arrival $pin fast]]
}
puts [format "trunk: lane registers at %.1f ps at slow, %.1f ps at fast" $lanes_slow $lanes_fast]

# Pad the lanes up to the window
# A faster lane than the trunk was built for gets pad stages before its tap.
# The last stage takes the size that lands nearest the window's middle.
set lane_pads {}
while {$lanes_slow < $::env(LTM_LANE_ARRIVAL_MIN)} {
  set load [get_pins -of_objects $tap -filter "direction == input"]
  set tap [insert_buffer -buffer_cell $::env(LTM_PAD_BUFFER) -load_pins $load -location [list $tap_x $tap_y] \
    -buffer_name lane_clock_pad -net_name lane_clock_pad]
  lappend lane_pads $tap
  estimate_parasitics -placement
  set lanes_slow [lane_register_arrival slow]
}
if {[llength $lane_pads]} {
  set middle [expr {($::env(LTM_LANE_ARRIVAL_MIN) + $::env(LTM_LANE_ARRIVAL_MAX)) / 2.0}]
  set best_cell $::env(LTM_PAD_BUFFER)
  set best $lanes_slow
  foreach cell $::env(LTM_PAD_TRIM_CELLS) {
    replace_cell $tap $cell
    estimate_parasitics -placement
    set trial [lane_register_arrival slow]
    if {$trial >= $::env(LTM_LANE_ARRIVAL_MIN) && abs($trial - $middle) < abs($best - $middle)} {
      set best_cell $cell
      set best $trial
    }
  }
  replace_cell $tap $best_cell
  estimate_parasitics -placement
  set lanes_slow [lane_register_arrival slow]
  set lanes_fast [lane_register_arrival fast]
  puts [format "trunk: %d pad stages before the lane tap, the last one %s, lane registers at %.1f ps at slow, %.1f ps at fast" \
    [llength $lane_pads] $best_cell $lanes_slow $lanes_fast]
}
if {$lanes_slow > $::env(LTM_LANE_ARRIVAL_MAX)} {
  puts [format "trunk: WARNING lane registers at %.1f ps at slow, %.1f ps after the %s ps that the window allows" \
    $lanes_slow [expr {$lanes_slow - $::env(LTM_LANE_ARRIVAL_MAX)}] $::env(LTM_LANE_ARRIVAL_MAX)]
}
unset_propagated_clock [all_clocks]

# Name the nets that the tree builder starts from
set root [get_nets -of_objects [get_pins -of_objects $pad -filter "direction == output"]]
[$block findNet [get_full_name $root]] rename clock_pad_root
set root [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == output"]]
[$block findNet [get_full_name $root]] rename reg_clock_root
puts "trunk: tree root nets clock_pad_root and reg_clock_root"
