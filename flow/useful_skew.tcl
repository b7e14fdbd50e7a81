# Useful skew on a routed database
#
# Sourced by the ECO stage after the clock leaf moves, with the extracted
# wires read and the constraints applied. A register whose data input misses
# setup, while the paths that start at it have slack to spare, is clocked
# later: the clock pins of such registers on one leaf net get a buffer of
# their own (LTM_SKEW_BUFFER), and a second or third in series, until their
# arrival at SS has moved by the shortfall plus LTM_SKEW_MARGIN ps. The move
# is held to what the paths that start at those registers can give, less the
# same margin, and to LTM_SKEW_MOST ps. LTM_SKEW_STEP is what one buffer is
# expected to add before the first is measured. Port registers stay where they are,
# since sign-off holds them to the mean arrival. Hold at the moved
# registers is repaired afterwards with the rest.
#
# The clock nets that it changes are added to ::eco_changed_clock_nets.

namespace eval useful_skew {
  # The worst setup slack through a pin, in ps; empty where no path runs
  proc pin_slack {pin} {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e6} { return "" }
    return $slack
  }

  # The output pins of a register
  proc outputs {inst} {
    set pins {}
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend pins [sta::find_pin "[$inst getName]/[[$term getMTerm] getName]"] }
    }
    return $pins
  }
}

set skew_block [ord::get_db_block]
set skew_margin $::env(LTM_SKEW_MARGIN)
set skew_most $::env(LTM_SKEW_MOST)
set skew_cell $::env(LTM_SKEW_BUFFER)
set skew_step $::env(LTM_SKEW_STEP)
set skew_ports [clock_eco::port_registers $skew_block]

# The registers that miss setup, with the delay that each wants and the
# delay that its own paths allow, grouped by their clock net
sta::worst_slack_cmd max
set skew_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
# The path ends are read out first: a slack query on a pin may search again
# and free them.
set skew_misses {}
foreach path_end $skew_ends {
  lappend skew_misses [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
unset skew_ends
set skew_groups [dict create]
set skew_missing 0
foreach miss $skew_misses {
  lassign $miss pin_name slack
  set pin [sta::find_pin $pin_name]
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL"} continue
  set inst [$term getInst]
  if {![clock_eco::is_register $inst]} continue
  incr skew_missing
  set name [$inst getName]
  if {[dict exists $skew_ports $name]} continue
  set out_worst ""
  foreach out [useful_skew::outputs $inst] {
    set out_slack [useful_skew::pin_slack $out]
    if {$out_slack ne "" && ($out_worst eq "" || $out_slack < $out_worst)} { set out_worst $out_slack }
  }
  set allow [expr {$out_worst eq "" ? $skew_most : min($skew_most, $out_worst - $skew_margin)}]
  set want [expr {-$slack + $skew_margin}]
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} continue
  puts [format "useful skew: %s misses setup by %.1f ps; wants %.1f ps; the paths that start at it have %s ps, so it may move %.1f ps" \
    $name [expr {-$slack}] $want [expr {$out_worst eq "" ? "no limit of" : [format %.1f $out_worst]}] $allow]
  if {$allow < $skew_step} continue
  dict lappend skew_groups [$clock_net getName] [list $inst $want $allow]
}
puts [format "useful skew: %d registers miss setup; %d leaf nets hold registers that can be clocked later" $skew_missing [dict size $skew_groups]]

# Give each group its own chain of buffers
set skew_count 0
dict for {net_name members} $skew_groups {
  set want 0.0
  set allow 1e9
  set xs 0.0
  set ys 0.0
  set pins {}
  foreach member $members {
    lassign $member inst member_want member_allow
    set want [expr {max($want, $member_want)}]
    set allow [expr {min($allow, $member_allow)}]
    lassign [clock_eco::location $inst] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    lappend pins [sta::find_pin "[$inst getName]/CLK"]
  }
  set target [expr {min($want, $allow)}]
  set spot [list [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]]
  set first [lindex $members 0 0]
  set before [clock_eco::arrival [lindex $pins 0]]
  set source_net [$skew_block findNet $net_name]
  lappend ::eco_changed_clock_nets $source_net
  set others [dict create]
  foreach term [$source_net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || ![clock_eco::is_register $inst] || [lsearch -exact [lmap m $members {lindex $m 0}] $inst] >= 0} continue
    set pin [sta::find_pin "[$inst getName]/[[$term getMTerm] getName]"]
    set time [clock_eco::arrival $pin]
    if {$time ne ""} { dict set others $pin $time }
  }
  set now $before
  set buffers 0
  # A buffer is added while the move falls short of the target by more than
  # 3 ps and one more stage, as long as the last, stays within what is
  # allowed.
  set step $skew_step
  while {$buffers < 3 && $now - $before < $target - 3.0 && $now - $before + $step <= $allow} {
    set source [[[$first findITerm CLK] getNet] getName]
    incr skew_count
    insert_buffer -buffer_cell $skew_cell -net $source -load_pins $pins -location $spot \
      -buffer_name ltm_skew_buf_$skew_count -net_name ltm_skew_net_$skew_count
    set new_net [[$first findITerm CLK] getNet]
    $new_net setSigType CLOCK
    lappend ::eco_changed_clock_nets $new_net
    incr buffers
    sta::worst_slack_cmd max
    set last $now
    set now [clock_eco::arrival [lindex $pins 0]]
    set step [expr {$now - $last}]
  }
  # The registers left on the net lose its extracted wires; the new nets
  # take the same error
  set error [expr {[dict exists $::eco_clock_error $net_name] ? [dict get $::eco_clock_error $net_name] : 0.0}]
  dict for {pin time} $others {
    set error [expr {max($error, $time - [clock_eco::arrival $pin])}]
  }
  dict set ::eco_clock_error $net_name $error
  foreach net [lrange $::eco_changed_clock_nets end-[expr {$buffers - 1}] end] {
    dict set ::eco_clock_error [$net getName] $error
  }
  puts [format "useful skew: %d registers on %s clocked %.1f ps later through %d buffers (wanted %.1f ps, allowed %.1f ps); the net's other registers %.1f ps early" \
    [llength $members] $net_name [expr {$now - $before}] $buffers $want $allow $error]
}
puts "useful skew: $skew_count buffers added"
