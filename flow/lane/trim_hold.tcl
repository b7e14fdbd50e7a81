# Lane hold at the swapped cells

source $::env(LTM_ROOT)/flow/eco_common.tcl
eco::load 5_route.odb 5_route_trim.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Check hold through every swapped cell
# An SLVT cell is faster at every corner, so the hold paths through it
# shorten most at the fast one.
set list [open $::env(RESULTS_DIR)/5_route_trim.txt]
set swapped [split [string trim [read $list]] \n]
close $list
foreach line $swapped {
  lassign $line name master
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "trim hold: $name is not a $master in 5_route.odb"
  }
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    set pin [sta::find_pin "$name/[[$term getMTerm] getName]"]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || abs($slack) > 1e6} {
      error "trim hold: no hold path through [get_full_name $pin]"
    }
    puts [format "trim hold: %s (%s) hold slack %.1f ps at fast" [get_full_name $pin] $master $slack]
    if {$slack < $::env(LTM_TRIM_HOLD_MARGIN)} {
      error [format "trim hold: %s holds by %.1f ps, under %s ps" [get_full_name $pin] $slack $::env(LTM_TRIM_HOLD_MARGIN)]
    }
  }
}
puts "trim hold: [llength $swapped] swapped cells checked"
