# Stations at the lane ports of one corner, for the lane's minimum port delays

if {[catch {

  source tests/flat_load.tcl

  # Each register's clock arrival, midway between early and late
  proc mid_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
      error "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
  }

  # A top port has no / in its name
  proc is_port {object} {
    expr {[string first / [get_full_name $object]] < 0}
  }

  proc clock_pin {inst} {
    set pins [get_pins -of_objects $inst -filter "is_register_clock == 1"]
    if {[llength $pins] != 1} {
      error "[get_full_name $inst] has [llength $pins] register clock pins"
    }
    lindex $pins 0
  }

  sta::worst_slack_cmd min

  # The mean clock arrival of each lane's registers
  # Macros and clock gates are left out, as the lane's constraints leave
  # them out of the mean that the budgets count from.
  set sums [dict create]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![regexp {^(u_lane\d+)/} $name -> lane]} continue
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fake* $ref] || [string match ICG* $ref]} continue
    if {![dict exists $sums $lane]} {
      dict set sums $lane {0.0 0}
    }
    lassign [dict get $sums $lane] total count
    dict set sums $lane [list [expr {$total + [mid_arrival $pin]}] [incr count]]
  }
  foreach lane $flat::lanes {
    set name [get_full_name $lane]
    if {![dict exists $sums $name]} {
      error "no register of $name"
    }
    lassign [dict get $sums $name] total count
    puts [format "BUDGET mean %s %d %.3f" $name $count [expr {$total / $count}]]
  }

  # Inputs: when each launching station's output can change first
  # The time is the station's clock arrival plus its clock-to-output on the
  # early path, taken from the station's own pins.
  foreach lane $flat::lanes {
    set lane_name [get_full_name $lane]
    foreach pin [get_pins -of_objects $lane -filter "direction == input"] {
      set port [get_property $pin lib_pin_name]
      if {![regexp {^(rst_n|px_.*|cfg_.*|xchg_.*|scan_in.*)$} $port]} continue
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[is_port $start]} {
          puts "BUDGET input $lane_name $port port [get_full_name $start]"
          continue
        }
        set inst [get_cells -of_objects $start]
        if {[llength [get_pins -of_objects $inst -filter "is_register_clock == 1"]] == 0} {
          puts "BUDGET input $lane_name $port other [get_full_name $inst]:[get_property $inst ref_name]"
          continue
        }
        set clock [clock_pin $inst]
        set first ""
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
          foreach edge {rise fall} {
            set time [get_property $output arrival_min_$edge]
            if {[string is double -strict $time] && abs($time) < 1e9 && ($first eq "" || $time < $first)} {
              set first $time
            }
          }
        }
        if {$first eq ""} {
          error "no output arrival at [get_full_name $inst]"
        }
        set clock_to_output [expr {$first - [get_property $clock arrival_min_rise]}]
        puts [format "BUDGET input %s %s %s %.3f %.3f" $lane_name $port [get_full_name $inst] [mid_arrival $clock] $clock_to_output]
      }
    }
  }

  # Outputs: until when each capturing station needs the data held
  # The time is the station's clock arrival plus its hold time, which is
  # read as the margin of the hold check through the lane pin.
  foreach lane $flat::lanes {
    set lane_name [get_full_name $lane]
    foreach pin [get_pins -of_objects $lane -filter "direction == output"] {
      set port [get_property $pin lib_pin_name]
      foreach end [get_fanout -from $pin -endpoints_only -flat] {
        if {[is_port $end]} {
          puts "BUDGET output $lane_name $port port [get_full_name $end]"
          continue
        }
        set inst [get_cells -of_objects $end]
        set ends [find_timing_paths -through $pin -to $end -path_delay min]
        if {[llength $ends] != 1 || ![[lindex $ends 0] is_check]} {
          error "no hold check at [get_full_name $end] through [get_full_name $pin]"
        }
        set hold [expr {[[lindex $ends 0] margin] / [sta::unit_scale time]}]
        puts [format "BUDGET output %s %s %s %.3f %.3f" $lane_name $port [get_full_name $inst] [mid_arrival [clock_pin $inst]] $hold]
      }
    }
  }
  puts "BUDGET end"

} message]} {
  puts "flat: error: $message"
  exit 1
}
