# Top lane placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the lanes by master
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ltm_lane"} {
    lappend lanes [list [$inst getName] $inst]
  }
}
set lanes [lsort -dictionary -index 0 $lanes]
puts "top lanes: [llength $lanes] instances of ltm_lane"
if {[llength $lanes] != 4} {
  error "top lanes: expected four instances of ltm_lane"
}
set master [[lindex $lanes 0 1] getMaster]
set lane_width [ord::dbu_to_microns [$master getWidth]]
set lane_height [ord::dbu_to_microns [$master getHeight]]

# Place the two pairs around the spine
# Lane 0 and lane 1 form the upper pair, lane 3 and lane 2 the lower pair,
# which is flipped top to bottom. Every lane's pin edge faces the spine and its
# pin cluster faces the center channel.
set east_x [expr {$core_left + $lane_width + $::env(SPINE_WIDTH)}]
set lower_y $::env(FOOT_HEIGHT)
set upper_y [expr {$core_top - $lane_height}]
set places {
  0 {west upper R0}
  1 {east upper MY}
  2 {east lower R180}
  3 {west lower MX}
}
foreach pair $lanes {
  lassign $pair name inst
  if {![regexp {u_lane(\d)$} $name -> index]} {
    error "top lanes: no lane index in $name"
  }
  lassign [dict get $places $index] side level orientation
  set x [expr {$side eq "west" ? $core_left : $east_x}]
  set y [expr {$level eq "upper" ? $upper_y : $lower_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Report the channels
set bounds {}
foreach pair $lanes {
  set box [[lindex $pair 1] getBBox]
  dict set bounds [lindex $pair 0] [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
set spine [expr {[lindex [dict get $bounds u_lane1] 0] - [lindex [dict get $bounds u_lane0] 2]}]
set center [expr {[lindex [dict get $bounds u_lane0] 1] - [lindex [dict get $bounds u_lane3] 3]}]
set foot [lindex [dict get $bounds u_lane3] 1]
puts [format "top lanes: spine %.3f um, center channel %.3f um, foot strip %.3f um" $spine $center $foot]
