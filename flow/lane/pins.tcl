# Lane pins on the spine edge

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]

# Group order from the bottom edge upward
# The bottom edge of every lane faces the center of the spine, so this order
# reads outward from the center line in all four placements.
set groups {
  {clock_reset {clk rst_n}}
  {px_in {px_in_data* px_in_valid px_in_sof px_in_eol px_in_ready}}
  {px_out {px_out_data* px_out_valid px_out_sof px_out_eol px_out_ready}}
  {cfg {cfg_req cfg_valid cfg_addr* cfg_data*}}
  {xchg_w {xchg_w_in_valid xchg_w_in_tag* xchg_w_in_data* xchg_w_out_valid xchg_w_out_tag* xchg_w_out_data*}}
  {xchg_e {xchg_e_in_valid xchg_e_in_tag* xchg_e_in_data* xchg_e_out_valid xchg_e_out_tag* xchg_e_out_data*}}
  {st {st_hold st_busy st_error st_gains_valid}}
  {scan {scan_mode scan_en scan_in* scan_out*}}
}

# Pitch and size on M4
# Pins sit on every fourth M4 track with one empty pin slot between groups.
set track_pitch 0.048
set track_offset 0.012
set pin_step 4
set first_track 20
set pin_size {0.192 0.024}
set pin_x [expr {$die_right - [lindex $pin_size 0] / 2}]

# Sort a bus by bit index
proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} { return $index }
  return -1
}

# Place each group in order
set signal_terms {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} { lappend signal_terms [$term getName] }
}
set placed {}
set track $first_track
foreach group $groups {
  lassign $group group_name patterns
  set group_start $track
  foreach pattern $patterns {
    set names [lsearch -all -inline -glob $signal_terms $pattern]
    set names [lsort -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} $names]
    foreach name $names {
      if {$name in $placed} continue
      set y [expr {$track_offset + $track * $track_pitch}]
      place_pin -pin_name $name -layer M4 -location [list $pin_x $y] -pin_size $pin_size
      lappend placed $name
      incr track $pin_step
    }
  }
  puts [format "lane pins: %-12s %3d pins, %6.2f to %6.2f um" $group_name \
    [expr {($track - $group_start) / $pin_step}] \
    [expr {$track_offset + $group_start * $track_pitch}] \
    [expr {$track_offset + ($track - $pin_step) * $track_pitch}]]
  incr track $pin_step
}

# Check that every signal pin has a place
set missing [lmap name $signal_terms {expr {$name in $placed ? [continue] : $name}}]
if {[llength $missing]} {
  error "lane pins: no group for [join $missing { }]"
}
