# Lane setup trim on the routed database

source $::env(LTM_ROOT)/flow/eco_common.tcl
eco::load 5_route_eco2.odb 5_route_eco2.spef
set margin $::env(LTM_TRIM_SETUP_MARGIN)

# Name the data cells of the worst setup path
# The path's pins run from the endpoint back to the launching register,
# whose clock pins follow and are not taken.
proc path_cells {} {
  set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] ne "NULL"} break
    if {[regexp {_ASAP7_75t_(L|R)$} [$master getName]] && [$inst getName] ni $cells} {
      lappend cells [$inst getName]
    }
  }
  return $cells
}

# Swap a cell for its SLVT twin or back
# The ASAP7 flavours of a cell share its footprint and pins, so the routed
# wires stay as they are. After replace_cell the incremental update read
# only part of a swap's change on the top's clock, so the design is timed
# again in full.
proc swap {name master} {
  replace_cell [get_cells $name] $master
  sta::delays_invalid
  return [worst_slack -max]
}

# Trim until the slow corner meets the margin
# Each round tries every cell of the worst path in SLVT and keeps the one
# that leaves the best worst slack.
set swaps {}
set worst [worst_slack -max]
puts [format "setup trim: worst setup slack %.1f ps at slow as routed" $worst]
while {$worst < $margin} {
  if {[llength $swaps] / 2 >= $::env(LTM_TRIM_SWAPS)} {
    error [format "setup trim: %.1f ps after %d swaps, short of the %s ps margin" $worst [expr {[llength $swaps] / 2}] $margin]
  }
  set best ""
  set best_slack $worst
  foreach name [path_cells] {
    set before [[[[ord::get_db_block] findInst $name] getMaster] getName]
    set after [regsub {_ASAP7_75t_(L|R)$} $before _ASAP7_75t_SL]
    set slack [swap $name $after]
    swap $name $before
    if {$slack > $best_slack} {
      set best [list $name $after $before]
      set best_slack $slack
    }
  }
  if {$best eq ""} {
    error [format "setup trim: no SLVT swap on the worst path improves %.1f ps" $worst]
  }
  lassign $best name after before
  set worst [swap $name $after]
  lappend swaps $name $after
  puts [format "setup trim: %s from %s to %s, worst setup slack %.1f ps" $name $before $after $worst]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the swaps into an untouched copy of the database
# The extraction above encodes every wire again and drops the router's
# patches, so the session's own database is not written.
set copy [odb::dbDatabase_create]
odb::read_db $copy $::env(RESULTS_DIR)/5_route_eco2.odb
set copy_block [[$copy getChip] getBlock]
foreach {name master} $swaps {
  [$copy_block findInst $name] swapMaster [$copy findMaster $master]
}
odb::write_db $copy $::env(RESULTS_DIR)/5_route.odb
set list [open $::env(RESULTS_DIR)/5_route_trim.txt w]
foreach {name master} $swaps { puts $list "$name $master" }
close $list
puts "setup trim: wrote $::env(RESULTS_DIR)/5_route.odb with [expr {[llength $swaps] / 2}] cells swapped"
