# Clock arrival at every sink of one corner

if {[catch {

  source tests/flat_load.tcl

  # Collect the sinks
  # Every register and macro clock pin is a sink. The arrival of a sink is
  # taken midway between its early and late rising arrival, which removes the
  # derates.
  set table [open $flat::work/arrivals.tsv w]
  puts $table "partition\tclock\tpin\tmaster\tearly_ps\tlate_ps\tarrival_ps"
  set unclocked {}
  set sinks 0

  # Add the macros' other clock pins
  # all_registers gives one register clock pin for each macro, so the
  # register files' write clock would be left out.
  set clock_pins [all_registers -clock_pins]
  foreach cell [all_registers -cells] {
    set ref [get_property $cell ref_name]
    if {![string match fake* $ref]} continue
    foreach pin [get_pins -of_objects $cell] {
      set lib_pin [get_lib_pins $ref/[get_property $pin lib_pin_name]]
      if {[get_property $lib_pin is_clock] && ![get_property $lib_pin is_register_clock]} {
        lappend clock_pins $pin
      }
    }
  }
  foreach pin $clock_pins {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
      lappend unclocked "$name ([llength $clocks] clocks)"
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    # A sink that no clock edge reaches reads an infinite arrival.
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
      lappend unclocked "$name (no arrival)"
      continue
    }
    set partition [expr {[regexp {^(u_lane\d+)/} $name -> lane] ? $lane : "top"}]
    set arrival [expr {($early + $late) / 2.0}]
    puts $table [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $partition $clocks $name $master $early $late $arrival]
    incr sinks
  }
  close $table
  puts "flat: $sinks sinks written to $flat::work/arrivals.tsv"
  foreach entry [lrange $unclocked 0 9] {
    puts "UNCLOCKED $entry"
  }
  puts "FLAT unclocked [llength $unclocked]"
  puts "FLAT sinks $sinks"

} message]} {
  puts "flat: error: $message"
  exit 1
}
