# Top clock trim on the routed database
#
# Outside the flow: on top-route-16 the stage changed nothing. It runs as
# make top-clock-trim at commit b174ed7.
#
# The tree stage balances the clock on the placement's estimate, which takes
# no coupling. Routed, the trunk's wires run beside signal nets on M7: on
# top-route-12 the wire to the repeater took 37.9 ps and the one to the tap
# 30.0 ps at SS, on top-route-13 22.9 and 50.9 ps, and the flat check read
# the lanes' mean 9 and 18 ps later than the tree stage. This stage times the
# routed and filled database at SS on its extracted wires, which read the
# divider and the lane clock pins as the flat check does, and swaps clock
# cells for another threshold voltage of the same footprint, so that no
# wire changes: the lane tap to SLVT when the lanes come late, and the
# divider's pad stages, from the divider back, to LVT while the divider
# comes early. It stops the flow when either stays outside its bound.

source $::env(LTM_ROOT)/flow/eco_common.tcl
source $::env(LTM_ROOT)/flow/top/clock_measure.tcl
eco::load 5_route_eco2.odb 5_route_eco2.spef
set block [ord::get_db_block]

# Name the cells that the stage may swap
set divider_pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" u_clkrst.divider*] -filter "name == CLK"]
if {[llength $divider_pin] != 1} { error "clock_trim: expected one register-clock divider, found [llength $divider_pin]" }
set tap_driver [get_pins -of_objects [get_nets -of_objects [lindex [lane_clock_pins] 0]] -filter "direction == output"]
set tap [sta::sta_to_db_inst [get_cells -of_objects $tap_driver]]
if {![string match lane_clock_tap* [$tap getName]]} { error "clock_trim: the lane clock pins are driven by [$tap getName], not by the tap" }
set foot_stages {}
set pin $divider_pin
while {1} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  if {![string match foot_pad_stage* [get_full_name $cell]]} break
  lappend foot_stages [sta::sta_to_db_inst $cell]
  set pin [get_pins -of_objects $cell -filter "direction == input"]
}
if {![llength $foot_stages]} { error "clock_trim: no pad stage before the divider" }

# Swap a cell for the same cell of another threshold voltage
# The ASAP7 flavours of a cell share its footprint and pins, so the routed
# wires stay as they are.
proc flavour {inst suffix} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|SL|R)$} $name "_ASAP7_75t_$suffix" swapped]} {
    error "clock_trim: [$inst getName] is a $name, which has no flavour"
  }
  set master [[ord::get_db] findMaster $swapped]
  if {$master eq "NULL"} { error "clock_trim: no master $swapped" }
  if {$swapped eq $name} { return 0 }
  replace_cell [get_cells [$inst getName]] $swapped
  # Time the whole design again
  # After replace_cell, report_arrival read about half of the swap's change:
  # on top-route-13 the stage read the divider at 553.1 ps after six pad
  # stages in LVT, where a full update and the flat check both read 561.1.
  sta::delays_invalid
  lappend ::swaps [$inst getName] $swapped
  return 1
}

proc report_plan {tag} {
  set lanes [lane_register_arrival slow]
  set divider [clock_arrival $::divider_pin slow]
  puts [format "clock_trim: %s: lane clock pins %.1f ps, lanes' register mean %.1f ps, divider %.1f ps at slow" \
    $tag [clock_arrival [lindex [lane_clock_pins] 0] slow] $lanes $divider]
  return [list $lanes $divider]
}

# Swap and time again
# The extracted parasitics stay on the nets, whose wires do not change.
proc trial {inst suffix tag} {
  if {![flavour $inst $suffix]} { return [report_plan "$tag, no change"] }
  return [report_plan $tag]
}

set swaps {}
lassign [report_plan "as routed"] lanes divider
if {[info exists ::env(LTM_TRIM_MEASURE_ONLY)]} {
  foreach stage [lrange $foot_stages 0 3] {
    puts "clock_trim: pad stage [$stage getName] [[$stage getMaster] getName]"
  }
} else {
  # The lanes
  if {$lanes > $::env(LTM_TRIM_LANES_MAX)} {
    lassign [trial $tap SL "lane tap [$tap getName] made [regsub {_L$} [[$tap getMaster] getName] _SL]"] lanes divider
  }

  # The divider
  # Stages are taken from the divider back, and each swap is kept.
  set swapped 0
  foreach stage $foot_stages {
    if {$divider >= $::env(LTM_TRIM_DIVIDER_MIN) || $swapped >= $::env(LTM_TRIM_STAGES)} break
    set before $divider
    lassign [trial $stage L "pad stage [$stage getName] made LVT"] lanes divider
    if {$divider <= $before} { error "clock_trim: [$stage getName] in LVT left the divider at $divider ps" }
    incr swapped
  }
  if {$divider < $::env(LTM_TRIM_DIVIDER_MIN)} {
    error [format "clock_trim: divider at %.1f ps after %d stages, before its bound of %s ps" $divider $swapped $::env(LTM_TRIM_DIVIDER_MIN)]
  }
  if {$lanes > $::env(LTM_TRIM_LANES_MAX)} {
    error [format "clock_trim: lanes' register mean at %.1f ps, after its bound of %s ps" $lanes $::env(LTM_TRIM_LANES_MAX)]
  }

  # The last readings must stand after a full update of the timing
  sta::delays_invalid
  lassign [report_plan "timed again"] lanes_again divider_again
  if {abs($lanes_again - $lanes) > 0.05 || abs($divider_again - $divider) > 0.05} {
    error [format "clock_trim: the stage read the lanes at %.2f and the divider at %.2f ps, a full update %.2f and %.2f ps" \
      $lanes $divider $lanes_again $divider_again]
  }

  # Write the swaps into an untouched copy of the database
  # The extraction above encodes every wire again and drops the router's
  # patches, which left 14,033 minimum-area markers on M2 at sign-off, so the
  # session's own database is not written.
  set copy [odb::dbDatabase_create]
  odb::read_db $copy $::env(RESULTS_DIR)/5_route_eco2.odb
  set copy_block [[$copy getChip] getBlock]
  foreach {name master} $::swaps {
    [$copy_block findInst $name] swapMaster [$copy findMaster $master]
    puts "clock_trim: $name is a $master"
  }
  odb::write_db $copy $::env(RESULTS_DIR)/5_route.odb
  puts "clock_trim: wrote $::env(RESULTS_DIR)/5_route.odb with [expr {[llength $::swaps] / 2}] cells swapped"
}
