# Lane clock plan

namespace eval clock_plan {
  variable microns [[ord::get_db_tech] getDbUnitsPerMicron]
  variable count 0
  variable new_nets {}

  proc is_register {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match SDF* $name] || [string match DFF* $name]}
  }

  # A load that the tree builder added to balance a net
  proc dummy {inst} {
    string match clkload* [$inst getName]
  }

  # The buffer that drives a net, or NULL
  proc buffer {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]]} { return NULL }
    return $inst
  }

  # The clock gate above a net, through buffers, or NULL
  proc gate {net} {
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { return NULL }
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
      if {[buffer $net] eq "NULL"} { return NULL }
      set net [[$inst findITerm A] getNet]
    }
  }

  proc centre {box} {
    variable microns
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
  }

  proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
  }

  # The rising core-clock arrival at a pin, {slow ps fast ps}
  proc arrival {name} {
    set pin [sta::find_pin $name]
    if {$pin eq ""} { return {} }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times core_clk]} { return {} }
    dict map {corner seconds} [dict get $times core_clk] { expr {$seconds * 1e12} }
  }

  proc slow {name} {
    set times [arrival $name]
    if {![dict exists $times slow]} { return "" }
    dict get $times slow
  }

  proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
  }

  # The registers at the end of each port path
  proc port_registers {block} {
    set found [dict create]
    set seen [dict create]
    set queue {}
    foreach port [$block getBTerms] {
      set name [$port getName]
      if {[string match scan* $name] || $name eq "clk" || [$port getNet] eq "NULL"} continue
      lappend queue [list [$port getNet] [string tolower [$port getIoType]]]
    }
    while {[llength $queue] > 0} {
      set queue [lassign $queue entry]
      lassign $entry net direction
      set key "[$net getId] $direction"
      if {[dict exists $seen $key]} continue
      dict set seen $key 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {$direction eq "input" && [$iterm isInputSignal]} {
          if {[is_register $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} { dict set found [$inst getName] 1 }
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend queue [list [$other getNet] input] }
          }
        } elseif {$direction eq "output" && [$iterm isOutputSignal]} {
          if {[is_register $inst]} {
            dict set found [$inst getName] 1
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend queue [list [$other getNet] output] }
          }
        }
      }
    }
    return $found
  }

  # The sinks by class: {sram {pin ...} gated {gate {pin ...}} port {pin ...} free {pin ...}}
  proc sinks {block ports} {
    set found [dict create sram {} port {} free {}]
    set gated [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        foreach term [$inst getITerms] {
          if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
            dict lappend found sram "[$inst getName]/[[$term getMTerm] getName]"
          }
        }
        continue
      }
      if {![is_register $inst]} continue
      set term [$inst findITerm CLK]
      if {[$term getNet] eq "NULL"} continue
      set pin "[$inst getName]/CLK"
      set gate [gate [$term getNet]]
      if {$gate ne "NULL"} {
        dict lappend gated [$gate getName] $pin
      } elseif {[dict exists $ports [$inst getName]]} {
        dict lappend found port $pin
      } else {
        dict lappend found free $pin
      }
    }
    dict set found gated $gated
    return $found
  }

  # {count min mean max} of the pins' arrivals at one corner
  proc spread {pins corner} {
    set values {}
    foreach pin $pins {
      set times [arrival $pin]
      if {[dict exists $times $corner]} { lappend values [dict get $times $corner] }
    }
    if {![llength $values]} { return {0 0 0 0} }
    list [llength $values] [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]
  }

  # The buffers of the tree below a net, through buffers and clock gates
  proc tree_buffers {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          set out [[$inst findITerm Y] getNet]
          if {$out eq "NULL" || [dummy $inst]} continue
          lappend found $inst
        } elseif {[string match ICG* $master]} {
          set out [[$inst findITerm GCLK] getNet]
        } else {
          continue
        }
        if {$out ne "NULL"} { lappend queue $out }
      }
    }
    return $found
  }

  # The register clock pins below a net of the tree
  proc sinks_below {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[is_register $inst]} {
          lappend found "[$inst getName]/CLK"
        } elseif {[string match BUF* $master] && ![dummy $inst]} {
          lappend queue [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
          lappend queue [[$inst findITerm GCLK] getNet]
        }
      }
    }
    return $found
  }

  # Take a buffer that drives a single load out of the tree
  proc bypass {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach term [$output getITerms] {
      if {[$term isInputSignal]} {
        $term disconnect
        $term connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  # Put a buffer ahead of the named pins, at their centre; returns the new net
  proc insert {cell net pins name} {
    variable new_nets
    set spots [lmap pin $pins { centre [[sta::sta_to_db_pin [sta::find_pin $pin]] getBBox] }]
    set spot [list [mean [lmap spot $spots { lindex $spot 0 }]] [mean [lmap spot $spots { lindex $spot 1 }]]]
    insert_buffer -buffer_cell $cell -net $net -load_pins [lmap pin $pins { sta::find_pin $pin }] -location $spot \
      -buffer_name $name -net_name ${name}_net
    set new_net [[sta::sta_to_db_pin [sta::find_pin [lindex $pins 0]]] getNet]
    lappend new_nets [$new_net getName]
    return $new_net
  }

  # The pins of the named instances
  proc pins_of {pins names} {
    lmap pin $pins { expr {[file dirname $pin] in $names ? $pin : [continue]} }
  }

  # Put a chain of delay stages ahead of a sink pin
  # The new nets are marked as clock nets only after every insertion, since
  # a change made through the database leaves the parasitics stale, and the
  # next insertion then stops (EST-0104).
  # Returns the names of the new stages.
  proc delay {inst_name pin_name stages cell} {
    variable count
    variable new_nets
    set inst [[ord::get_db_block] findInst $inst_name]
    set spot [centre [$inst getBBox]]
    set names {}
    for {set stage 0} {$stage < $stages} {incr stage} {
      incr count
      set term [$inst findITerm $pin_name]
      insert_buffer -buffer_cell $cell -net [[$term getNet] getName] -load_pins [list [sta::find_pin $inst_name/$pin_name]] \
        -location $spot -buffer_name clock_plan_delay_$count -net_name clock_plan_delay_net_$count
      lappend new_nets [[$term getNet] getName]
      lappend names [[[[$term getNet] getFirstOutput] getInst] getName]
    }
    return $names
  }

  # Give a stage another cell of the same footprint and time the tree again
  proc swap {name cell} {
    replace_cell [get_cells $name] $cell
    sta::delays_invalid
    retime
  }

  # Mark the new nets as clock nets and time the tree again
  proc retime {} {
    variable new_nets
    set block [ord::get_db_block]
    foreach name $new_nets { [$block findNet $name] setSigType CLOCK }
    set new_nets {}
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
}

set block [ord::get_db_block]
set register_window $::env(LTM_CLOCK_REGISTER_WINDOW)
set delay_cell $::env(LTM_CLOCK_DELAY_BUFFER)
set delay_step $::env(LTM_CLOCK_DELAY_STEP)
set ports [clock_plan::port_registers $block]

# Move the buffers above the leaves to the leaf buffers that they drive
# Where a branch point of the built tree falls on an SRAM, legalization can
# leave its buffer tens of um from its loads, and the long wire then sits on
# the buffer's most heavily loaded net.
set moved 0
foreach inst [clock_plan::tree_buffers [$block findNet clk]] {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set spots {}
  set leaves 1
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || [clock_plan::dummy [$term getInst]]} continue
    lappend spots [clock_plan::centre [[$term getInst] getBBox]]
    if {![string match BUF* [[[$term getInst] getMaster] getName]]} { set leaves 0; continue }
    set below [[[$term getInst] findITerm Y] getNet]
    if {$below eq "NULL"} { set leaves 0; continue }
    foreach sink [$below getITerms] {
      if {[$sink isInputSignal] && ![clock_plan::dummy [$sink getInst]] && [string match BUF* [[[$sink getInst] getMaster] getName]]} { set leaves 0 }
    }
  }
  if {![llength $spots] || !$leaves} continue
  set centroid [list [clock_plan::mean [lmap spot $spots { lindex $spot 0 }]] [clock_plan::mean [lmap spot $spots { lindex $spot 1 }]]]
  if {[clock_plan::distance [clock_plan::centre [$inst getBBox]] $centroid] < $::env(LTM_CLOCK_RELOCATE)} continue
  $inst setLocation [expr {round([lindex $centroid 0] * $clock_plan::microns)}] [expr {round([lindex $centroid 1] * $clock_plan::microns)}]
  incr moved
}
detailed_placement
clock_plan::retime
puts "clock plan: moved $moved clock buffers to the sinks that they drive"

# Build the SRAM clock tree from the root
# The SRAM clock pins hang on a tree of their own, which starts where the
# clock port's buffers end, ahead of the register tree. A second run of the
# tree builder in the same session crashed, so the tree is built here: one
# root, a buffer for each column of SRAMs and a driver for each SRAM.
set source [$block findNet clk]
while {1} {
  set loads {}
  foreach term [$source getITerms] {
    if {[$term isInputSignal]} { lappend loads $term }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
  set source [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
set sram_pins {}
set columns [dict create]
foreach entry $::ltm_macro_clock_pins {
  lassign $entry inst_name pin_names
  set inst [$block findInst $inst_name]
  foreach name $pin_names {
    set term [$inst findITerm $name]
    $term connect $source
    lappend sram_pins $inst_name/$name
  }
  set column [expr {int([lindex [clock_plan::centre [$term getBBox]] 0] / $::env(LTM_SRAM_COLUMN_WIDTH))}]
  dict lappend columns $column $inst_name
}
clock_plan::retime

set sram_root_net [clock_plan::insert $::env(LTM_SRAM_ROOT_BUFFER) [$source getName] $sram_pins clock_plan_sram_root]
set sram_root [[$sram_root_net getFirstOutput] getInst]
set sram_drivers {}
dict for {column inst_names} $columns {
  set column_net [clock_plan::insert $::env(LTM_SRAM_COLUMN_BUFFER) [$sram_root_net getName] \
    [clock_plan::pins_of $sram_pins $inst_names] clock_plan_sram_column_$column]
  foreach inst_name $inst_names {
    set driver_net [clock_plan::insert $::env(LTM_SRAM_CLOCK_BUFFER) [$column_net getName] \
      [clock_plan::pins_of $sram_pins [list $inst_name]] clock_plan_sram_driver]
    lappend sram_drivers $inst_name [[[$driver_net getFirstOutput] getInst] getName]
  }
}
detailed_placement
clock_plan::retime
puts "clock plan: [llength $sram_pins] SRAM clock pins on [dict size $columns] columns from [$source getName]"

# Aim the registers at a late quantile of the ungated tree
# The branches that come early are delayed to it. Moving a late sink up the
# tree loads the nets above it and delays everything else.
set sinks [clock_plan::sinks $block $ports]
set ungated [concat [dict get $sinks free] [dict get $sinks port]]
lassign [clock_plan::spread $ungated slow] count low mean high
set times [lsort -real [lmap pin $ungated { clock_plan::slow $pin }]]
set target [lindex $times [expr {int($::env(LTM_CLOCK_TARGET_QUANTILE) * ([llength $times] - 1))}]]
puts [format "clock plan: %d ungated registers at %.1f to %.1f ps at SS, mean %.1f ps; target %.1f ps; %d clock gates" \
  $count $low $high $mean $target [dict size [dict get $sinks gated]]]

# Take late branches out of the tree builder's delay chains
# The tree builder delays the small gated branches to match the large ones,
# with chains of buffers that drive a single load. Where every register
# below such a buffer comes later than the target by more than half a
# stage, the buffer is taken out.
for {set pass 1} {$pass <= 4} {incr pass} {
  set late {}
  foreach inst [clock_plan::tree_buffers [$block findNet clk]] {
    set output [[$inst findITerm Y] getNet]
    set loads 0
    foreach term [$output getITerms] {
      if {[$term isInputSignal]} { incr loads }
    }
    if {$loads != 1} continue
    set pins [clock_plan::sinks_below $output]
    if {![llength $pins]} continue
    if {[lindex [clock_plan::spread $pins slow] 1] > $target + $delay_step / 2.0} {
      lappend late $inst
    }
  }
  set taken 0
  foreach inst $late {
    set parent [[[$inst findITerm A] getNet] getFirstOutput]
    if {$parent ne "NULL" && [$parent getInst] in $late} continue
    clock_plan::bypass $inst
    incr taken
  }
  if {$taken == 0} break
  clock_plan::retime
  puts "clock plan: pass $pass took $taken buffers out of late branches"
}

# Delay the early branches
# Each clock gate's branch, each leaf net of the ungated tree whose loads
# are all registers, and each register on any other net of that tree, is a
# group. A group that comes early gets one delay stage ahead of its gate,
# leaf buffer or clock pin in each pass, and the stage's delay is measured
# again after each pass.
set groups [dict create]
dict for {gate pins} [dict get $sinks gated] {
  dict set groups [list $gate CLK] $pins
}
set leaves [dict create]
foreach pin $ungated {
  dict lappend leaves [[[$block findInst [file dirname $pin]] findITerm CLK] getNet] $pin
}
dict for {net pins} $leaves {
  set driver [clock_plan::buffer $net]
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && ![clock_plan::dummy [$term getInst]]} { incr loads }
  }
  if {$driver ne "NULL" && [llength $pins] == $loads} {
    dict set groups [list [$driver getName] A] $pins
    continue
  }
  foreach pin $pins {
    dict set groups [list [file dirname $pin] CLK] [list $pin]
  }
}
set step $delay_step
for {set pass 1} {$pass <= $::env(LTM_CLOCK_DELAY_PASSES)} {incr pass} {
  set delayed {}
  dict for {group pins} $groups {
    set now [lindex [clock_plan::spread $pins slow] 2]
    if {$now < $target - $step / 2.0} {
      clock_plan::delay {*}$group 1 $delay_cell
      lappend delayed $group $now
    }
  }
  if {![llength $delayed]} break
  clock_plan::retime
  set shifts [lmap {group before} $delayed { expr {[lindex [clock_plan::spread [dict get $groups $group] slow] 2] - $before} }]
  set step [clock_plan::mean $shifts]
  puts [format "clock plan: pass %d delayed %d branches by %.1f ps on average" $pass [expr {[llength $delayed] / 2}] $step]
}

# Delay the early SRAMs to the latest, then the root to the target
for {set pass 1} {$pass <= 3} {incr pass} {
  set latest [lindex [clock_plan::spread $sram_pins slow] 3]
  set delayed 0
  foreach {inst_name driver} $sram_drivers {
    set now [lindex [clock_plan::spread [clock_plan::pins_of $sram_pins [list $inst_name]] slow] 2]
    set stages [expr {round(($latest - $now) / $step)}]
    if {$stages > 0} {
      clock_plan::delay $driver A $stages $delay_cell
      incr delayed
    }
  }
  if {$delayed == 0} break
  clock_plan::retime
}
# Set the SRAM clock root's delay to the target
# Whole delay stages alone leave the SRAM clock pins up to a stage, about
# 24 ps at SS, short of the target or past it: short of it, the earliest
# pins fell out of the core clock's window, and past it, the latest out of
# their own. The root takes whole stages up to the first that reaches the
# target, and then its stages, one at a time, take the SLVT twin of the
# delay buffer, a few ps faster, while that brings the pins nearer the
# target.
set sram_target [expr {$target - $::env(LTM_SRAM_LEAD)}]
set root_stages {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set now [lindex [clock_plan::spread $sram_pins slow] 2]
  set stages [expr {int(ceil(($sram_target - $now) / $step))}]
  puts [format "clock plan: SRAM clock pins at %.1f ps on average at SS, target %.1f ps" $now $sram_target]
  if {$stages <= 0} break
  lappend root_stages {*}[clock_plan::delay [$sram_root getName] A $stages $delay_cell]
  clock_plan::retime
}
set now [lindex [clock_plan::spread $sram_pins slow] 2]
set faster 0
foreach stage $root_stages {
  if {$now <= $sram_target} break
  clock_plan::swap $stage $::env(LTM_SRAM_TRIM_BUFFER)
  set after [lindex [clock_plan::spread $sram_pins slow] 2]
  if {abs($after - $sram_target) >= abs($now - $sram_target)} {
    clock_plan::swap $stage $delay_cell
    break
  }
  set now $after
  incr faster
}
puts [format "clock plan: SRAM clock root delayed by %d stages, %d of them in %s; SRAM clock pins at %.1f ps on average at SS, target %.1f ps" \
  [llength $root_stages] $faster $::env(LTM_SRAM_TRIM_BUFFER) $now $sram_target]

# Report every sink class against its window
# The registers must lie within the window of their own mean at each
# corner, and the SRAM clock pins ahead of it by the plan's lead.
set sinks [clock_plan::sinks $block $ports]
set gated_pins [concat {*}[dict values [dict get $sinks gated]]]
set registers [concat [dict get $sinks free] [dict get $sinks port] $gated_pins]
set report [open $::env(REPORTS_DIR)/4_clock_plan.rpt w]
set misses {}
foreach corner {slow fast} {
  set mean [lindex [clock_plan::spread $registers $corner] 2]
  set lead [expr {$corner eq "slow" ? $::env(LTM_SRAM_LEAD) : $::env(LTM_SRAM_LEAD_FAST)}]
  foreach class {free port gated sram} {
    set pins [expr {$class eq "gated" ? $gated_pins : [dict get $sinks $class]}]
    lassign [clock_plan::spread $pins $corner] count low average high
    if {$class eq "sram"} {
      set window [list [expr {$mean - $lead - $::env(LTM_SRAM_WINDOW)}] [expr {$mean - $lead + $::env(LTM_SRAM_WINDOW)}]]
    } else {
      set window [list [expr {$mean - $register_window}] [expr {$mean + $register_window}]]
    }
    set verdict [expr {$low >= [lindex $window 0] && $high <= [lindex $window 1] ? "inside" : "OUTSIDE"}]
    set line [format "clock plan: %-4s %-5s %5d sinks  %6.1f %6.1f %6.1f ps  window %6.1f to %6.1f ps  %s" \
      $corner $class $count $low $average $high {*}$window $verdict]
    puts $line
    puts $report $line
    if {$verdict ne "inside"} { lappend misses "$class at $corner" }
  }
}
dict for {gate pins} [dict get $sinks gated] {
  puts $report [format "gate %-50s %5d %6.1f %6.1f %6.1f" $gate {*}[clock_plan::spread $pins slow]]
}
close $report
if {[llength $misses] && ![info exists ::env(LTM_CLOCK_PLAN_REPORT_ONLY)]} {
  error "clock plan: [join $misses {, }] outside the window"
}
