# Top pins at the foot of the spine

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [expr {[$die xMax] - [$die xMin]}]]

# Order from west to east
# The input stream is on the west side and the output stream on the east side,
# with the register bus, clock, resets and scan between them.
set groups {
  {s_axis {s_axis_tdata* s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser}}
  {s_axil {s_axil_awaddr* s_axil_awvalid s_axil_awready s_axil_wdata* s_axil_wstrb* s_axil_wvalid
    s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_bready s_axil_araddr* s_axil_arvalid
    s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid s_axil_rready}}
  {clock_reset {reg_clk_phase clk rst_n reg_rst_n}}
  {scan {scan_mode scan_en scan_in* scan_out*}}
  {m_axis {m_axis_tdata* m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tuser}}
}

# Spacing on M5 and M7
# Pins alternate between M5 and M7, each snapped to its own track grid, at
# 0.28 um from one pin to the next.
set step 0.28
set layers {M5 M7}
set track_pitch {M5 0.048 M7 0.064}
set track_offset {M5 0.012 M7 0.016}
set pin_size {M5 {0.024 0.192} M7 {0.032 0.192}}

# Sort a bus by bit index
proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} { return $index }
  return -1
}

# Collect the pins in order
set signal_terms {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} { lappend signal_terms [$term getName] }
}
set ordered {}
foreach group $groups {
  lassign $group group_name patterns
  set count 0
  foreach pattern $patterns {
    set names [lsearch -all -inline -glob $signal_terms $pattern]
    set names [lsort -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} $names]
    foreach name $names {
      if {$name in $ordered} continue
      lappend ordered $name
      incr count
    }
  }
  puts "top pins: $group_name $count pins"
}
set missing [lmap name $signal_terms {expr {$name in $ordered ? [continue] : $name}}]
if {[llength $missing]} {
  error "top pins: no group for [join $missing { }]"
}

# Center the row on the spine
set span [expr {([llength $ordered] - 1) * $step}]
set x_start [expr {($die_width - $span) / 2}]
puts [format "top pins: %d pins from %.2f to %.2f um" [llength $ordered] $x_start [expr {$x_start + $span}]]
set index 0
foreach name $ordered {
  set layer [lindex $layers [expr {$index % 2}]]
  set pitch [dict get $track_pitch $layer]
  set offset [dict get $track_offset $layer]
  set x [expr {$x_start + $index * $step}]
  set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  set size [dict get $pin_size $layer]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {[lindex $size 1] / 2}]] -pin_size $size
  incr index
}
