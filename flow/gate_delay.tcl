# Gated-branch delay on a routed database
#
# Not part of the flow. It was sourced in a study session on the lane's
# routed database (5_2_route_drt.odb with the ECO's extracted SPEF, the
# constraints read on the propagated tree, the settings given on make's
# command line), and its result is in the run records: the clock gates
# that would have to move most are held by paths that start at their
# registers, so the balance belongs to the tree stage.
#
# The tree builder balances the branches behind clock gates coarsely: in
# lane-eco-2 the registers behind the gates
# of u_slicer.u_interp, u_finisher, u_remap and u_pyramid were clocked 340
# to 395 ps at SS, the ungated registers 447 ps on average. Sign-off holds
# the port registers, all ungated, to 5% of the period around the mean of
# every register, which those early branches pull down to 412 ps.
#
# Each clock gate whose registers come on average more than
# LTM_GATE_DELAY_GAP ps before the ungated registers' mean, less
# LTM_GATE_DELAY_BELOW ps, gets LTM_GATE_DELAY_BUFFER stages ahead of its
# clock pin, one at a time, until its registers' mean comes within half a
# stage of that target, at most LTM_GATE_DELAY_MOST stages, and no further
# than the worst setup slack of the paths that start at those registers and
# end elsewhere, less LTM_GATE_DELAY_MARGIN ps, allows. The new nets are listed in
# ::eco_changed_clock_nets.

namespace eval gate_delay {
  proc is_register {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match SDF* $name] || [string match DFF* $name]}
  }

  # The rising clock arrival at an STA pin at SS, in ps
  proc arrival {pin} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times core_clk slow]} { return "" }
    expr {[dict get $times core_clk slow] * 1e12}
  }

  # The clock gate above a register's clock net, through clock buffers, or NULL
  proc gate {net} {
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { return NULL }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} { return $inst }
      if {![string match BUF* $master]} { return NULL }
      set net [[$inst findITerm A] getNet]
    }
  }

  # The worst setup slack, in ps, of the paths that start at the registers
  # whose clock pins are given and end outside them, or "" if none is timed.
  # Paths between two of those registers keep their slack when all of them
  # are clocked later.
  proc launch_slack {pins} {
    set inside [dict create]
    foreach pin $pins {
      dict set inside [[sta::sta_to_db_pin $pin] getInst] 1
    }
    set ends [find_timing_paths -from $pins -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    foreach path_end $ends {
      set term [sta::sta_to_db_pin [get_property $path_end endpoint]]
      if {$term ne "NULL" && [dict exists $inside [$term getInst]]} continue
      set worst [get_property $path_end slack]
      break
    }
    return $worst
  }

  proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
      set time [arrival $pin]
      if {$time eq ""} continue
      set sum [expr {$sum + $time}]
      incr count
    }
    if {$count == 0} { return "" }
    expr {$sum / $count}
  }
}

set gate_delay_block [ord::get_db_block]
set gate_delay_cell $::env(LTM_GATE_DELAY_BUFFER)
set gate_delay_gap $::env(LTM_GATE_DELAY_GAP)
set gate_delay_below $::env(LTM_GATE_DELAY_BELOW)
set gate_delay_most $::env(LTM_GATE_DELAY_MOST)
set gate_delay_margin $::env(LTM_GATE_DELAY_MARGIN)

# Group the registers by the clock gate above them
sta::worst_slack_cmd max
set gate_delay_groups [dict create]
set gate_delay_free {}
foreach inst [$gate_delay_block getInsts] {
  if {![gate_delay::is_register $inst]} continue
  set term [$inst findITerm CLK]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set gate [gate_delay::gate [$term getNet]]
  if {$gate eq "NULL"} {
    lappend gate_delay_free $pin
  } else {
    dict lappend gate_delay_groups [$gate getName] $pin
  }
}
set gate_delay_free_mean [gate_delay::mean_arrival $gate_delay_free]
set gate_delay_target [expr {$gate_delay_free_mean - $gate_delay_below}]
puts [format "gate delay: %d ungated registers at %.1f ps on average at SS; %d clock gates; target %.1f ps" \
  [llength $gate_delay_free] $gate_delay_free_mean [dict size $gate_delay_groups] $gate_delay_target]

# Delay the early gates
set gate_delay_count 0
dict for {name pins} $gate_delay_groups {
  set before [gate_delay::mean_arrival $pins]
  if {$before eq "" || $before > $gate_delay_target - $gate_delay_gap} continue
  set gate [$gate_delay_block findInst $name]
  set clock_term [$gate findITerm CLK]
  set box [$gate getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set spot [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set slack [gate_delay::launch_slack $pins]
  set allow [expr {$slack eq "" ? 1e9 : $slack - $gate_delay_margin}]
  set now $before
  set stages 0
  set step 0.0
  while {$stages < $gate_delay_most && ($stages == 0 || $now + $step / 2.0 < $gate_delay_target) && ($stages == 0 || $now - $before + $step <= $allow)} {
    if {$stages == 0 && $allow < 25.0} break
    set source [[$clock_term getNet] getName]
    incr gate_delay_count
    insert_buffer -buffer_cell $gate_delay_cell -net $source -load_pins [list [sta::find_pin "$name/CLK"]] -location $spot \
      -buffer_name ltm_gate_delay_$gate_delay_count -net_name ltm_gate_delay_net_$gate_delay_count
    set new_net [$clock_term getNet]
    $new_net setSigType CLOCK
    lappend ::eco_changed_clock_nets $new_net
    incr stages
    sta::worst_slack_cmd max
    set last $now
    set now [gate_delay::mean_arrival $pins]
    set step [expr {$now - $last}]
  }
  puts [format "gate delay: %s, %d registers, from %.1f to %.1f ps at SS through %d stages; their paths allow %s ps" \
    $name [llength $pins] $before $now $stages [expr {$slack eq "" ? "any" : [format %.1f $allow]}]]
}
puts "gate delay: $gate_delay_count buffers added"
