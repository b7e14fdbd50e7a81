# Top clock padding and timing repair

source $::env(LTM_ROOT)/flow/top/clock_measure.tcl
set ::clock_tree_built 1
set flow_dir [pwd]
cd $::env(LTM_ROOT)
source $::env(LTM_SDC)
cd $flow_dir
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Insert a pad stage of a given cell before a pin
proc insert_stage {pin name cell} {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
    -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] -buffer_name $name -net_name ${name}_net]
}

# Swap chain stages for other sizes while the error shrinks
# The measure command returns the signed error in ps, late positive. Each
# pass keeps the one swap from the list of cells that helps most.
proc trim_stages {stages cells measure} {
  set error [{*}$measure]
  for {set pass 0} {$pass < [llength $stages] && abs($error) > $::env(LTM_PAD_TOLERANCE)} {incr pass} {
    set best {}
    set best_error $error
    foreach stage $stages {
      set original [get_property $stage ref_name]
      foreach cell $cells {
        if {$cell eq $original} continue
        replace_cell $stage $cell
        estimate_parasitics -placement
        set trial [{*}$measure]
        if {abs($trial) < abs($best_error) - 0.2} {
          set best [list $stage $cell]
          set best_error $trial
        }
      }
      replace_cell $stage $original
    }
    if {![llength $best]} break
    replace_cell {*}$best
    set error $best_error
    puts [format "post_cts: %s made %s, %.1f ps from its aim at slow" [get_full_name [lindex $best 0]] [lindex $best 1] $error]
  }
  estimate_parasitics -placement
  return $error
}

# Measure the register clock's path behind the divider
# With both corners loaded, OpenSTA gives the register clock a single source
# latency at the multiplexer output, the fast corner's early one and the slow
# corner's late one. The path is therefore added up from the divider's own
# arrivals, the multiplexer's delay on the side that belongs to the corner,
# and the tree behind the multiplexer, in which that latency cancels.
proc register_path {corner divider_pin mux} {
  set select [get_pins -of_objects $mux -filter "name == B1"]
  set output [get_pins -of_objects $mux -filter "name == Y"]
  set side [expr {$corner eq "slow" ? "late" : "early"}]
  set divider [expr {[clock_arrival $select $corner] - [clock_arrival $divider_pin $corner]}]
  set multiplexer [expr {[clock_arrival $output $corner reg_clk $side] - [clock_arrival $select $corner core_clk $side]}]
  set tree [expr {[mean_clock_arrival reg_clk $corner] - [clock_arrival $output $corner reg_clk]}]
  return [list $divider $multiplexer $tree]
}

# Route the clock's upper nets on M6 and M7
# Global route put about half of the 267 um trunk up the spine on M5, at
# 19 ohm/um against 12 on M6 and M7. The rule binds every clock net that
# drives buffers (the trunk, the pad chains and the trees' upper levels),
# while leaf nets keep the signal layers. The database keeps the setting
# for the global route.
set_routing_layers -clock M6-M7

# Gather the register clock's source at the multiplexer
# Once the tree is built the multiplexer stands beside the register tree's
# root buffer, about 40 um from the divider and its inverter, which left
# 49 um of wire on each of its clock inputs. The divider, its inverter and
# the foot buffer are moved beside it, and the final legalization finds
# them free sites.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set mux [get_cells -hierarchical *u_clkrst*u_reg_clock_mux*u_and_or]
lassign [[sta::sta_to_db_pin [get_pins -of_objects $mux -filter "name == Y"]] getAvgXY] found mux_x mux_y
set divider_cell [get_cells -filter "ref_name =~ SDF*" u_clkrst.divider*]
set select_net [get_nets -of_objects [get_pins -of_objects $mux -filter "name == B1"]]
set select_driver [get_cells -of_objects [get_pins -of_objects $select_net -filter "direction == output"]]
set divider_clock [get_nets -of_objects [get_pins -of_objects $divider_cell -filter "name == CLK"]]
set foot_buffer [get_cells -of_objects [get_pins -of_objects $divider_clock -filter "direction == output"]]
if {![string match foot_clock* [get_full_name $foot_buffer]]} {
  error "post_cts: the divider is clocked by [get_full_name $foot_buffer], not by the foot buffer"
}
set row 0
foreach cell [list $select_driver $divider_cell $foot_buffer] {
  incr row 2
  [sta::sta_to_db_inst $cell] setLocation $mux_x [expr {$mux_y + round(0.27 * $row * $microns)}]
}
estimate_parasitics -placement
puts [format "post_cts: multiplexer at %.3f %.3f um, %s, %s and %s moved beside it" \
  [expr {double($mux_x) / $microns}] [expr {double($mux_y) / $microns}] \
  [get_full_name $select_driver] [get_full_name $divider_cell] [get_full_name $foot_buffer]]

# Measure the lanes and the top's tree
set lanes_slow [lane_register_arrival slow]
set lanes_fast [lane_register_arrival fast]
set core_slow [mean_clock_arrival core_clk slow]
puts [format "post_cts: lane registers at %.1f ps at slow, %.1f ps at fast" $lanes_slow $lanes_fast]
puts [format "post_cts: top core-clock flops at %.1f ps at slow before padding" $core_slow]

# Pad the top's tree to the lanes' arrival at SS
# Stages go in at the chain's input, by the tap point. The first one measures
# the step. The chain is left at most one step late, since the sizes that
# trim it are all faster than the pad buffer.
set root_driver [get_cells -of_objects [get_pins -of_objects [get_nets clock_pad_root] -filter "direction == output"]]
set chain {}
set head [get_pins -of_objects $root_driver -filter "direction == input"]
set chain [linsert $chain 0 [insert_stage $head clock_pad_stage $::env(LTM_PAD_BUFFER)]]
estimate_parasitics -placement
set core_next [mean_clock_arrival core_clk slow]
set step [expr {$core_next - $core_slow}]
set core_slow $core_next
set count [expr {max(0, int(ceil(($lanes_slow - $core_slow) / $step)))}]
puts [format "post_cts: %.1f ps a pad stage at slow, %d more stages" $step $count]
for {set index 0} {$index < $count} {incr index} {
  set head [get_pins -of_objects [lindex $chain 0] -filter "direction == input"]
  set chain [linsert $chain 0 [insert_stage $head clock_pad_stage $::env(LTM_PAD_BUFFER)]]
}
estimate_parasitics -placement
set lanes_slow [lane_register_arrival slow]
set core_slow [mean_clock_arrival core_clk slow]
while {$core_slow < $lanes_slow} {
  set head [get_pins -of_objects [lindex $chain 0] -filter "direction == input"]
  set chain [linsert $chain 0 [insert_stage $head clock_pad_stage $::env(LTM_PAD_BUFFER)]]
  estimate_parasitics -placement
  set lanes_slow [lane_register_arrival slow]
  set core_slow [mean_clock_arrival core_clk slow]
}
while {$core_slow - $lanes_slow > $step && [llength $chain] > 1} {
  remove_buffers [list [lindex $chain 0]]
  set chain [lrange $chain 1 end]
  estimate_parasitics -placement
  set lanes_slow [lane_register_arrival slow]
  set core_slow [mean_clock_arrival core_clk slow]
}
if {$core_slow - $lanes_slow > $step} {
  puts [format "post_cts: WARNING top core-clock flops %.1f ps after the lane registers with one pad stage" [expr {$core_slow - $lanes_slow}]]
}
puts [format "post_cts: %d pad stages, top core-clock flops %.1f ps from the lane registers at slow" \
  [llength $chain] [expr {$core_slow - $lanes_slow}]]

# Trim the chain with other buffer sizes
# A stage of another size moves the chain by a few ps. The stage on the trunk
# stays as it is, because its input loads the lanes' trunk.
proc core_error {} {
  return [expr {[mean_clock_arrival core_clk slow] - [lane_register_arrival slow]}]
}
proc divider_error {pin target} {
  return [expr {[clock_arrival $pin slow] - $target}]
}
trim_stages [lrange $chain 1 $::env(LTM_PAD_TRIM_STAGES)] $::env(LTM_PAD_TRIM_CELLS) core_error

# Clock the divider inside the core window
# The divider is clocked as early as the window allows, because the register
# clock's path behind it is long: the earlier of the specification's register
# clock insertion less that path, and the lanes' arrival less the lead that
# the core clock's skew allows.
set divider_pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" u_clkrst.divider*] -filter "name == CLK"]
set mux [get_cells -hierarchical *u_clkrst*u_reg_clock_mux*u_and_or]
set lanes_slow [lane_register_arrival slow]
set path [tcl::mathop::+ {*}[register_path slow $divider_pin $mux]]
set target [expr {$::env(LTM_REG_INSERTION) - $path}]
set target [expr {max($target, $lanes_slow - $::env(LTM_DIVIDER_LEAD))}]
set target [expr {min($target, $lanes_slow + $::env(LTM_DIVIDER_LAG))}]
set divider_slow [clock_arrival $divider_pin slow]
puts [format "post_cts: register clock %.1f ps behind the divider at slow (%.1f ps to the multiplexer, %.1f ps through it, %.1f ps in the tree), divider aimed at %.1f ps" \
  $path {*}[register_path slow $divider_pin $mux] $target]
set foot_stages {}
if {$target > $divider_slow} {
  lappend foot_stages [insert_stage $divider_pin foot_pad_stage $::env(LTM_FOOT_PAD_BUFFER)]
  estimate_parasitics -placement
  set divider_next [clock_arrival $divider_pin slow]
  set foot_step [expr {$divider_next - $divider_slow}]
  set divider_slow $divider_next
  set count [expr {max(0, int(ceil(($target - $divider_slow) / $foot_step)))}]
  for {set index 0} {$index < $count} {incr index} {
    lappend foot_stages [insert_stage $divider_pin foot_pad_stage $::env(LTM_FOOT_PAD_BUFFER)]
  }
  estimate_parasitics -placement
  set divider_slow [clock_arrival $divider_pin slow]

  # Settle the count on the chain's own delay
  # The first stage's step is not that of the others, so the count above can
  # fall short. Stages are added until the aim is met and taken off while the
  # chain is more than a step late.
  while {$divider_slow < $target} {
    if {[llength $foot_stages] >= 2 * $count + 4} {
      error [format "post_cts: divider at %.1f ps after %d stages, short of its aim of %.1f ps" $divider_slow [llength $foot_stages] $target]
    }
    lappend foot_stages [insert_stage $divider_pin foot_pad_stage $::env(LTM_FOOT_PAD_BUFFER)]
    estimate_parasitics -placement
    set divider_slow [clock_arrival $divider_pin slow]
  }
  while {$divider_slow - $target > $foot_step && [llength $foot_stages] > 1} {
    set last [lindex $foot_stages end]
    remove_buffers {*}$last
    set foot_stages [lrange $foot_stages 0 end-1]
    estimate_parasitics -placement
    set earlier [clock_arrival $divider_pin slow]
    if {$earlier >= $divider_slow} {
      error [format "post_cts: removing %s left the divider at %.1f ps" [get_full_name $last] $earlier]
    }
    set divider_slow $earlier
  }
  puts [format "post_cts: %d stages before the divider, %.1f ps from its aim at slow before trimming" \
    [llength $foot_stages] [expr {$divider_slow - $target}]]
  trim_stages [lrange $foot_stages end-[expr {$::env(LTM_PAD_TRIM_STAGES) - 1}] end] $::env(LTM_FOOT_TRIM_CELLS) [list divider_error $divider_pin $target]
  set divider_slow [clock_arrival $divider_pin slow]
}
puts [format "post_cts: %d stages before the divider, clocked at %.1f ps at slow" [llength $foot_stages] $divider_slow]

# Clock the register block with the core flops in shift mode
# The multiplexer's scan input takes the foot chain's node nearest the core
# flops' arrival less the multiplexer and the register tree, so that neither
# side of a shift path between them needs long hold chains.
set core_slow [mean_clock_arrival core_clk slow]
lassign [register_path slow $divider_pin $mux] divider_delay multiplexer tree
set scan_target [expr {$core_slow - $multiplexer - $tree}]
set scan_pin [get_pins -of_objects $mux -filter "name == A1"]
set scan_net [get_nets -of_objects $scan_pin]
set nodes [list [get_pins -of_objects $scan_net -filter "direction == output"]]
foreach stage $foot_stages {
  lappend nodes [get_pins -of_objects $stage -filter "direction == output"]
}
set best_node [lindex $nodes 0]
foreach node $nodes {
  if {abs([clock_arrival $node slow] - $scan_target) < abs([clock_arrival $best_node slow] - $scan_target)} {
    set best_node $node
  }
}
set best_net [get_nets -of_objects $best_node]
if {[get_full_name $best_net] ne [get_full_name $scan_net]} {
  disconnect_pin [get_full_name $scan_net] $scan_pin
  connect_pin [get_full_name $best_net] $scan_pin
}
estimate_parasitics -placement
puts [format "post_cts: scan clock input on %s at %.1f ps at slow, aimed at %.1f ps" \
  [get_full_name $best_net] [clock_arrival $scan_pin slow] $scan_target]

# Trim the divider again under the scan clock's load
# The multiplexer's scan input loads one node of the chain, which delays every
# stage after it.
if {[llength $foot_stages] && [clock_arrival $divider_pin slow] - $target > $::env(LTM_PAD_TOLERANCE)} {
  trim_stages [lrange $foot_stages end-[expr {$::env(LTM_PAD_TRIM_STAGES) - 1}] end] $::env(LTM_FOOT_TRIM_CELLS) [list divider_error $divider_pin $target]
}
puts [format "post_cts: divider clocked at %.1f ps at slow, aimed at %.1f ps" [clock_arrival $divider_pin slow] $target]

# Report the clock plan
# The register clock leads the shift mode's by the divider's path, so hold
# from it into the core clock is that much tighter in the shift mode than the
# functional session shows. The routed-database ECO times each corner in a
# session of its own and takes the lead at that corner, with the constraints'
# hold uncertainty, as its hold uncertainty from reg_clk to core_clk. Each
# corner's value goes to a file that the ECO stages read.
foreach corner {slow fast} {
  set lanes [lane_register_arrival $corner]
  set core [mean_clock_arrival core_clk $corner]
  set divider [clock_arrival $divider_pin $corner]
  lassign [register_path $corner $divider_pin $mux] divider_delay multiplexer tree
  set register [expr {$divider + $divider_delay + $multiplexer + $tree}]
  set shift [expr {[clock_arrival $scan_pin $corner] + $multiplexer + $tree}]
  puts [format "post_cts: %s lanes %.1f, top core %.1f, divider %.1f, register clock %.1f, register clock in shift mode %.1f ps" \
    $corner $lanes $core $divider $register $shift]
  set uncertainty [expr {round($::env(LTM_SDC_HOLD_UNCERTAINTY) + max(0.0, $register - $shift))}]
  set file [open $::env(RESULTS_DIR)/reg_clock_hold_$corner.txt w]
  puts $file $uncertainty
  close $file
  puts "post_cts: $corner hold uncertainty from reg_clk to core_clk for the ECO: $uncertainty ps"
}

# Check the divider against the core window at FF
# The divider is aimed near the window's low edge at SS, and its chain must
# keep it inside at FF, where the window is the mean less the plan's half
# window. The lanes' mean stands for the mean of every core-clock sink.
set low_fast [expr {[lane_register_arrival fast] - $::env(LTM_WINDOW_HALF)}]
set divider_fast [clock_arrival $divider_pin fast]
puts [format "post_cts: divider %.1f ps at fast, %.1f ps after the window's low edge" $divider_fast [expr {$divider_fast - $low_fast}]]
if {$divider_fast < $low_fast} {
  error [format "post_cts: divider at %.1f ps at fast, before the window's low edge at %.1f ps" $divider_fast $low_fast]
}

# Read the constraints again on the padded tree
# The port budgets then count from the new mean arrival.
cd $::env(LTM_ROOT)
source $::env(LTM_SDC)
cd $flow_dir
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give the register clock the slow corner's source latency
# With both corners loaded, OpenSTA gives the register clock one source
# latency at the multiplexer output for both corners, the fast corner's early
# arrival and the slow corner's late one, about 330 ps apart. Setup takes the
# slow corner's early and late arrivals, which is exact at SS. Hold takes
# their mean as one value, so that paths between register-clock flops see no
# spread that the reconvergence credit would not remove. Hold between the
# core clock and the register clock cannot be timed at both corners with any
# one latency: in a trial on top-route-9's placement the slow corner's late
# arrival made it about 250 ps pessimistic at FF, and the repair put a chain
# of 40 hold buffers before u_clkrst.reg_reset_n, which then missed setup at
# SS by 157 ps. Those hold checks are left out of this stage and of the
# global route, which reads the constraints that this stage writes, and the
# ECO repairs them in its sessions of one corner each.
# The register clock's own arrival at the multiplexer output is the mixed
# one, so the slow corner's is taken from the core clock at the
# multiplexer's select input and the multiplexer's delay at SS.
set select [get_pins -of_objects $mux -filter "name == B1"]
set multiplexer [lindex [register_path slow $divider_pin $mux] 1]
set early [expr {[clock_arrival $select slow core_clk early] + $multiplexer}]
set late [expr {[clock_arrival $select slow core_clk late] + $multiplexer}]
set_clock_latency -source -max -early $early [get_clocks reg_clk]
set_clock_latency -source -max -late $late [get_clocks reg_clk]
set_clock_latency -source -min [expr {($early + $late) / 2.0}] [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
puts [format "post_cts: register clock source latency %.1f ps early and %.1f ps late for setup, %.1f ps for hold" \
  $early $late [expr {($early + $late) / 2.0}]]

# Repair setup and hold
# HB1xp67 is freed in this stage's list of barred cells, for hold repair.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
