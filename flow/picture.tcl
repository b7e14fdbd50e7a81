# Layout outline dump for the run pictures

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

# Write the die, the instances by kind and the pins
set die [$block getDieArea]
puts $out "die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match "TAPCELL*" [$master getName]]} {
    set kind tap
  }
  set box [$inst getBBox]
  puts $out "$kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} { continue }
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    puts $out "pin [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
  }
}
close $out
