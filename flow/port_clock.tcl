# Port register clock advance

# Sign-off holds every port register to within 5% of the period of the mean
# clock arrival of all registers. The tree builder clocked the lane's port
# registers 40 to 64 ps after that mean at SS, since they crowd the spine
# edge. Each port register whose arrival exceeds the mean by more than
# LTM_PORT_ADVANCE_ABOVE is moved from its leaf net to the net that feeds its
# leaf buffer, which takes one buffer delay off its clock.

# Find the registers at the end of each port path
proc is_register {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match SDF* $name] || [string match DFF* $name]}
}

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
          if {[[$iterm getMTerm] getName] eq "D"} { dict set found [$inst getName] $inst }
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend queue [list [$other getNet] input] }
        }
      } elseif {$direction eq "output" && [$iterm isOutputSignal]} {
        if {[is_register $inst]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL"} { lappend queue [list [$other getNet] output] }
        }
      }
    }
  }
  return [dict values $found]
}

# Read every register's clock arrival at the slow corner
proc slow_arrivals {clock} {
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict set arrivals [get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
  }
  return $arrivals
}

proc port_spread {block registers arrivals} {
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set worst 0.0
  foreach inst $registers {
    set pin "[$inst getName]/CLK"
    if {![dict exists $arrivals $pin]} continue
    set worst [expr {max($worst, abs([dict get $arrivals $pin] - $mean))}]
  }
  return [list $mean $worst]
}

set block [ord::get_db_block]
set registers [port_registers $block]
set arrivals [slow_arrivals core_clk]
lassign [port_spread $block $registers $arrivals] mean worst
puts [format "port clock: %d port registers, mean arrival %.1f ps, worst port register %.1f ps from it" [llength $registers] $mean $worst]

# Move the late port registers up the tree
# A register that is still late after one level moves up once more. A
# register that hangs straight from a clock gate stays, since the net above
# the gate is not gated.
for {set pass 1} {$pass <= 3} {incr pass} {
  set moved 0
  set kept 0
  foreach inst $registers {
    set clock_term [$inst findITerm CLK]
    set pin "[$inst getName]/CLK"
    if {![dict exists $arrivals $pin] || [dict get $arrivals $pin] - $mean <= $::env(LTM_PORT_ADVANCE_ABOVE)} continue
    set driver [[$clock_term getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      incr kept
      continue
    }
    set parent_net [[[$driver getInst] findITerm A] getNet]
    $clock_term disconnect
    $clock_term connect $parent_net
    incr moved
  }
  estimate_parasitics -placement
  set arrivals [slow_arrivals core_clk]
  lassign [port_spread $block $registers $arrivals] mean worst
  puts [format "port clock: pass %d moved %d port registers up one level, %d behind a clock gate kept, mean arrival %.1f ps, worst port register %.1f ps from it" \
    $pass $moved $kept $mean $worst]
  if {$moved == 0} break
}
