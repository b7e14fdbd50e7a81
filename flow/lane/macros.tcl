# Lane macro columns

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_right [ord::dbu_to_microns [$core xMax]]

# Find the macros by master
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

set splat_banks [instances_of fakeregfile_128x64]
set gain_banks [instances_of fakeram7_128x64]
set line_stores [instances_of fakeram_256x64]
puts "lane macros: [llength $splat_banks] splat banks, [llength $gain_banks] gain banks, [llength $line_stores] line stores"
if {[llength $splat_banks] % 2 || [llength $gain_banks] % 2 || [llength $line_stores] % 2} {
  error "lane macros: every kind must split evenly over two columns"
}

# Size the columns
proc master_width {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc master_height {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }
set grid_width [expr {max([master_width [lindex $splat_banks 0]], [master_width [lindex $gain_banks 0]])}]
set store_width [master_width [lindex $line_stores 0]]

# Size the channels
# The channel widths come from the settings and the port strip takes the rest.
set grid_channel $::env(LANE_GRID_CHANNEL)
set pixel_channel $::env(LANE_PIXEL_CHANNEL)
set port_strip [expr {$core_right - $core_left - 2 * $grid_width - 2 * $store_width - $grid_channel - $pixel_channel}]
puts [format "lane macros: grid channel %.2f um, pixel channel %.2f um, port strip %.2f um" $grid_channel $pixel_channel $port_strip]
if {$port_strip < $::env(LANE_MIN_PORT_STRIP)} {
  error "lane macros: the port strip is narrower than $::env(LANE_MIN_PORT_STRIP) um"
}

# Round a column edge up to the next site
proc snap_to_site {x} { expr {ceil($x / 0.054 - 1e-6) * 0.054} }

# Align the columns with the M4 tracks
# Every SRAM pin is an M4 square whose centre lies a whole number of track
# pitches above the macro's origin. The stacks therefore start on a track
# pitch below the core's top edge, so that a track passes through every pin.
# Off the tracks, the detailed router found no path to some pins.
set m4_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_first [lindex [$m4_grid getGridY] 0]
set m4_step [expr {[lindex [$m4_grid getGridY] 1] - $m4_first}]
foreach term [[[lindex $line_stores 0] getMaster] getMTerms] {
  if {[$term getSigType] eq "SIGNAL"} { break }
}
set pin_box [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set residue [expr {($m4_first - $pin_centre) % $m4_step}]
set top_dbu [$core yMax]
set stack_top [ord::dbu_to_microns [expr {$top_dbu - (($top_dbu - $residue) % $m4_step)}]]
set m4_pitch [ord::dbu_to_microns $m4_step]
set gap_tracks [expr {$::env(LANE_STACK_GAP) / $m4_pitch}]
if {abs($gap_tracks - round($gap_tracks)) > 1e-6} {
  error "lane macros: the stack gap of $::env(LANE_STACK_GAP) um is not a whole number of M4 pitches"
}
puts [format "lane macros: stacks start at %.3f um, M4 pitch %.3f um" $stack_top $m4_pitch]

# Stack one column from the top edge down
# Every macro faces its pins to the channel. The narrow splat banks keep their
# backs in line with the column's back, so they stand back from the channel.
# Stacked macros stand a gap apart, because the lowest pin of a macro lies
# too close to the edge of the macro below it for the M4 spacing rule. The
# gap is a whole number of rows and M4 tracks, so the stacks stay on the
# tracks.
proc stack_column {insts y_top x_west column_width pins_east} {
  set y $y_top
  set first 1
  foreach inst $insts {
    set width [master_width $inst]
    if {!$first} {
      set y [expr {$y - $::env(LANE_STACK_GAP)}]
    }
    set first 0
    set y [expr {$y - [master_height $inst]}]
    if {$pins_east} {
      set x $x_west
      set orientation MY
    } else {
      set x [expr {$x_west + $column_width - $width}]
      set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
  return $y
}

# Place the grid columns
# Each grid column holds half of the splat banks above the gain banks of the
# same bins.
set half_splat [expr {[llength $splat_banks] / 2}]
set half_gain [expr {[llength $gain_banks] / 2}]
set west_grid [concat [lrange $splat_banks 0 $half_splat-1] [lrange $gain_banks 0 $half_gain-1]]
set east_grid [concat [lrange $splat_banks $half_splat end] [lrange $gain_banks $half_gain end]]
set x $core_left
set grid_bottom [stack_column $west_grid $stack_top $x $grid_width 1]
set x [snap_to_site [expr {$x + $grid_width + $grid_channel}]]
stack_column $east_grid $stack_top $x $grid_width 0

# Place the line-store columns
set half_store [expr {[llength $line_stores] / 2}]
set x [expr {$x + $grid_width}]
set store_bottom [stack_column [lrange $line_stores 0 $half_store-1] $stack_top $x $store_width 1]
set x [snap_to_site [expr {$x + $store_width + $pixel_channel}]]
stack_column [lrange $line_stores $half_store end] $stack_top $x $store_width 0
puts [format "lane macros: corridor %.2f um under the grid columns, %.2f um under the line stores" \
  [expr {$grid_bottom - $core_bottom}] [expr {$store_bottom - $core_bottom}]]
