# Clock leaf repair on a routed database
#
# Sourced by the ECO stage with the extracted wires read and the constraints
# applied. It moves register clock pins between the existing leaf nets of
# one gated or free part of the tree, and adds no cell:
# - a register that hangs from an upper net of the tree, beside clock
#   buffers, goes to the nearest leaf net below the same gate. Such a net
#   is long, and its registers see the slow slews of the upper tree.
# - a port register clocked more than LTM_CLOCK_ECO_WINDOW ps from the mean
#   arrival at SS goes to the leaf net within LTM_CLOCK_ECO_REACH um whose
#   driver's arrival comes nearest that mean. Sign-off holds port registers
#   to 5% of the period around the mean.
# A net of the tree takes at most LTM_CLOCK_ECO_FANOUT sinks, registers and
# buffers alike. With
# LTM_CLOCK_ECO_DRY set it only reports what it would move.

namespace eval clock_eco {
  variable dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  proc is_register {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match SDF* $name] || [string match DFF* $name]}
  }

  # The clock buffer that drives a net, or NULL
  proc buffer {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return NULL }
    return [$driver getInst]
  }

  # The net above the buffers: a gate's output or the clock port's net
  proc domain {net} {
    set driver [buffer $net]
    while {$driver ne "NULL"} {
      set net [[$driver findITerm A] getNet]
      set driver [buffer $net]
    }
    return [$net getName]
  }

  proc location {inst} {
    variable dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }

  proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
  }

  # The arrival of a rising clock at an STA pin at SS, in ps
  proc arrival {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times core_clk slow]} { return "" }
    expr {[dict get $times core_clk slow] * 1e12}
  }

  # The registers at the end of a port path
  # The cone of each signal port and the reset is walked through the logic
  # cells, as flow/port_clock.tcl does at the clock tree. Sign-off counts the
  # registers that the reset reaches among the port registers too (491 in
  # lane-eco-1, against 240 without the reset). The test controls reach every
  # register and are left out.
  proc port_registers {block} {
    set names [dict create]
    set seen [dict create]
    set queue {}
    foreach port [$block getBTerms] {
      set name [$port getName]
      if {[string match scan* $name] || $name eq "clk" || [$port getNet] eq "NULL"} continue
      lappend queue [list [$port getNet] [expr {[$port getIoType] eq "INPUT"}]]
    }
    while {[llength $queue] > 0} {
      set queue [lassign $queue entry]
      lassign $entry net forward
      if {[dict exists $seen "[$net getId] $forward"]} continue
      dict set seen "[$net getId] $forward" 1
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {$forward ? ![$term isInputSignal] : ![$term isOutputSignal]} continue
        if {[is_register $inst]} {
          if {!$forward || [[$term getMTerm] getName] eq "D"} {
            dict set names [$inst getName] 1
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL"} continue
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend queue [list [$other getNet] $forward] }
        }
      }
    }
    return $names
  }
}

set clock_eco_block [ord::get_db_block]
set clock_eco_window $::env(LTM_CLOCK_ECO_WINDOW)
set clock_eco_reach $::env(LTM_CLOCK_ECO_REACH)
set clock_eco_fanout $::env(LTM_CLOCK_ECO_FANOUT)
set clock_eco_slew $::env(LTM_CLOCK_ECO_SLEW)
set clock_eco_target_slew $::env(LTM_CLOCK_ECO_TARGET_SLEW)
set clock_eco_dry [expr {[info exists ::env(LTM_CLOCK_ECO_DRY)] && $::env(LTM_CLOCK_ECO_DRY)}]

# Read every register's clock net, arrival and slew at SS
# Timing is brought up to date first, so that the arrivals are there.
worst_slack -max
set registers {}
set net_slew [dict create]
set sum 0.0
foreach pin [sta::all_registers -clock_pins] {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL"} continue
  set inst [$term getInst]
  if {![clock_eco::is_register $inst]} continue
  set time [clock_eco::arrival $pin]
  if {$time eq ""} continue
  set slew [get_property $pin slew_max]
  set net [[$term getNet] getName]
  dict set net_slew $net [expr {[dict exists $net_slew $net] ? max($slew, [dict get $net_slew $net]) : $slew}]
  set sum [expr {$sum + $time}]
  lappend registers [list $inst $term $time $slew]
}
set mean [expr {$sum / [llength $registers]}]

# The nets a register may go to: driven by a clock buffer, with registers
# and a slew under LTM_CLOCK_ECO_TARGET_SLEW on them. The moves add sinks to
# these nets, and the repair that follows times them without wires, so the
# target's slew keeps room below LTM_CLOCK_ECO_SLEW.
set targets [dict create]
dict for {name slew} $net_slew {
  set net [$clock_eco_block findNet $name]
  set driver [clock_eco::buffer $net]
  if {$driver eq "NULL" || $slew > $clock_eco_target_slew} continue
  set out [sta::find_pin "[$driver getName]/Y"]
  set sinks [expr {[llength [$net getITerms]] - 1}]
  dict set targets $name [list $net [clock_eco::domain $net] [clock_eco::location $driver] [clock_eco::arrival $out] $sinks]
}
set ports [clock_eco::port_registers $clock_eco_block]
puts [format "clock eco: %d registers, mean arrival %.1f ps at SS, %d nets to move to, %d port registers" \
  [llength $registers] $mean [dict size $targets] [dict size $ports]]

# Choose a new net for each register with a slow clock slew, and for each
# port register too far from the mean
# A register with a slow slew keeps its arrival as nearly as it can; a port
# register goes as near the mean as it can.
set moves {}
set worst_before 0.0
set slow 0
foreach entry $registers {
  lassign $entry inst term time slew
  set net [$term getNet]
  set name [$inst getName]
  set port [dict exists $ports $name]
  if {$port} { set worst_before [expr {max($worst_before, abs($time - $mean))}] }
  set slow_clock [expr {$slew > $clock_eco_slew}]
  set off_mean [expr {$port && abs($time - $mean) > $clock_eco_window}]
  if {$slow_clock} { incr slow }
  if {!$slow_clock && !$off_mean} continue
  set goal [expr {$port ? $mean : $time}]
  set domain [clock_eco::domain $net]
  set here [clock_eco::location $inst]
  set best ""
  set best_score 1e9
  dict for {target info} $targets {
    lassign $info target_net target_domain spot target_time sinks
    if {$target_domain ne $domain || $target eq [$net getName] || $target_time eq ""} continue
    if {$sinks >= $clock_eco_fanout} continue
    set far [clock_eco::distance $here $spot]
    if {$far > $clock_eco_reach} continue
    set score [expr {abs($target_time - $goal) + 0.5 * $far}]
    if {$score < $best_score} {
      set best $target
      set best_score $score
    }
  }
  if {$best eq ""} {
    puts [format "clock eco: %s (%.1f ps, slew %.1f ps) has no net to go to" $name $time $slew]
    continue
  }
  lassign [dict get $targets $best] target_net target_domain spot target_time sinks
  if {!$slow_clock && abs($target_time - $mean) > abs($time - $mean) - 5.0} continue
  dict set targets $best [list $target_net $target_domain $spot $target_time [expr {$sinks + 1}]]
  lappend moves [list $term $target_net]
  puts [format "clock eco: %s %s%s at %.1f ps with slew %.1f ps from %s to %s (driver at %.1f ps, %.1f um away)" \
    [expr {$clock_eco_dry ? "would move" : "moves"}] [expr {$port ? "port register " : ""}] $name $time $slew \
    [$net getName] $best $target_time [clock_eco::distance $here $spot]]
}
puts [format "clock eco: %d registers to move; before, %d clock pins over %.0f ps of slew and the worst port register %.1f ps from the mean" \
  [llength $moves] $slow $clock_eco_slew $worst_before]

# The nets that lose or gain a sink are listed in ::eco_changed_clock_nets,
# and the moved registers in ::eco_moved_registers
if {!$clock_eco_dry} {
  foreach move $moves {
    lassign $move term target_net
    lappend ::eco_changed_clock_nets [$term getNet] $target_net
    dict set ::eco_moved_registers [[$term getInst] getName] 1
    $term disconnect
    $term connect $target_net
  }
}

# How much earlier the changed nets now clock their registers
# A changed net loses its extracted wires in this session, so the registers
# that stay on it are clocked earlier here than they will be once it is
# routed again. The most that any of them moved is kept for the net in
# ::eco_clock_error, in ps at SS; a moved register takes its new net's.
if {!$clock_eco_dry && [llength $moves] > 0} {
  set before [dict create]
  foreach entry $registers {
    lassign $entry inst term time slew
    dict set before [$inst getName] $time
  }
  worst_slack -max
  set worst_error 0.0
  foreach net $::eco_changed_clock_nets {
    set error 0.0
    foreach term [$net getITerms] {
      set name [[$term getInst] getName]
      if {![$term isInputSignal] || [dict exists $::eco_moved_registers $name] || ![dict exists $before $name]} continue
      set now [clock_eco::arrival [sta::find_pin "$name/[[$term getMTerm] getName]"]]
      if {$now eq ""} continue
      set error [expr {max($error, [dict get $before $name] - $now)}]
    }
    dict set ::eco_clock_error [$net getName] $error
    set worst_error [expr {max($worst_error, $error)}]
  }
  puts [format "clock eco: %d changed nets now clock their registers up to %.1f ps early at SS"     [dict size $::eco_clock_error] $worst_error]
}
