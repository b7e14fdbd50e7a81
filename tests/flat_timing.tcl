# Flat timing of one mode and corner

if {[catch {

  source tests/flat_load.tcl

  # Count the unannotated drivers
  # An input port or pin that drives no load has no net to extract, so only
  # drivers with a load count.
  report_parasitic_annotation -report_unannotated > $flat::work/annotation.rpt
  set handle [open $flat::work/annotation.rpt]
  set lines [split [read $handle] "\n"]
  close $handle
  set section ""
  set unloaded 0
  set counts {unannotated 0 partially 0}
  foreach line $lines {
    if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} continue
    if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} continue
    set driver [get_ports -quiet $name]
    if {$driver eq ""} {
      set driver [get_pins -quiet $name]
    }
    if {$driver ne "" && [llength [get_fanout -from $driver -flat -pin_levels 1]] <= 1} {
      incr unloaded
      continue
    }
    dict incr counts $section
  }
  if {![regexp {^Found \d+ unannotated} [lindex $lines 0]]} {
    error "no annotation report in $flat::work/annotation.rpt"
  }
  puts "flat: $unloaded drivers without a load left out of the annotation count"
  puts "FLAT annotation unannotated [dict get $counts unannotated]"
  puts "FLAT annotation partially unannotated [dict get $counts partially]"

  # Write the worst paths
  set report $flat::work/paths.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
  puts "flat: worst paths in $report"

  # Report the worst slack of each check
  foreach {check side} {setup max hold min} {
    set slack [worst_slack -$side]
    set total [total_negative_slack -$side]
    set failing [sta::endpoint_violation_count $side]
    puts [format "FLAT slack %s %.1f %.1f %d" $check $slack $total $failing]
  }

  # Report the worst slack between registers
  # The port budgets in this session count from the mean arrival over the
  # lanes' registers too, which the top's own constraints do not see, so the
  # paths that neither start nor end at a port are reported apart.
  set registers [all_registers]
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -from $registers -to $registers -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      error "no $check path between registers"
    }
    set slack [get_property [lindex $ends 0] slack]
    set endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
    puts [format "FLAT registers %s %.1f %s" $check $slack $endpoint]
  }

} message]} {
  puts "flat: error: $message"
  exit 1
}
