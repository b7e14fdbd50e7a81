# Second routed-database ECO round, on the extracted wires of the first
#
# The first round (flow/eco.tcl) times the nets that it adds without their
# wires. Its hold buffers sit at their drivers, and where a driver is far from
# its load the weak hold buffer then drives the long wire: in lane-eco-3,
# HB1xp67 at xchg_e_in_tag[7] drove 9.5 fF at 181 ps of slew at SS, and setup
# there read -57.2 ps at sign-off where the first round had read -2.7 ps.
# This round extracts the first round's routing, so that every net but the
# ones it adds itself is timed on its wires, repairs setup and then hold, and
# moves the hold buffers that it adds next to their loads, so that their
# drivers keep the long wires. Every signal net is routed again.
#
# Settings:
#   LTM_ECO_ROUND_SETUP_MARGIN  setup slack, in ps, that the repair aims for
#   LTM_ECO_INPUT_HOLD_MIN      outside hold delay of the inputs, in ps
#   LTM_ECO_REG_HOLD_UNCERTAINTY, LTM_ECO_BLOCK_HOLD_UNCERTAINTY  as in the
#                               first round
#   HOLD_SLACK_MARGIN           the hold repair's margin, in ps

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco1.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Time the first round's routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco1.spef
read_spef $::env(RESULTS_DIR)/5_2_route_eco1.spef
set ::clock_tree_built 1
proc eco_round_read_sdc {} {
  set flow_dir [pwd]
  cd $::env(LTM_ROOT)
  source $::env(LTM_SDC)
  cd $flow_dir
  set_propagated_clock [all_clocks]
}
eco_round_read_sdc
puts "eco round: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Note each cell's master and place
# A cell that is added, resized or moved has its nets routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

# Repair setup on the wires
# Buffers are not removed, since the first round's hold buffers are among
# them and hold is not checked here.
set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
set cap_margin [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 0}]
set setup_margin $::env(LTM_ECO_ROUND_SETUP_MARGIN)
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100 -verbose
puts "eco round: after setup repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair hold with the first round's tighter checks
if {[info exists ::env(LTM_ECO_INPUT_HOLD_MIN)]} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_mode scan_en}} { lappend inputs $port }
  }
  set_input_delay {*}[at_mean_arrival core_clk] -min $::env(LTM_ECO_INPUT_HOLD_MIN) $inputs
}
if {[info exists ::env(LTM_ECO_BLOCK_HOLD_UNCERTAINTY)]} {
  set block_clocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [string match fake* [[$inst getMaster] getName]]} continue
    lappend block_clocks [get_pins "[$inst getName]/clk"]
  }
  set_clock_uncertainty -hold $::env(LTM_ECO_BLOCK_HOLD_UNCERTAINTY) $block_clocks
}
if {[info exists ::env(LTM_ECO_REG_HOLD_UNCERTAINTY)]} {
  set_clock_uncertainty -hold -from [get_clocks reg_clk] -to [get_clocks core_clk] $::env(LTM_ECO_REG_HOLD_UNCERTAINTY)
}
report_worst_slack -min -digits 1
repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_round_read_sdc

# Put each new hold buffer next to its load
# The repair puts a buffer at its driver. Each goes to its load's pin, which
# for an SRAM lies on the macro's edge and not at its origin. A chain of them
# is walked from its load back, a pass a link, so that the driver before the
# chain keeps the long wire.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [string match hold* [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
set moves 0
for {set pass 0} {$pass < 16} {incr pass} {
  set moved 0
  foreach inst $hold_buffers {
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads {}
    foreach term [[$output getNet] getITerms] {
      if {[$term isInputSignal]} { lappend loads $term }
    }
    if {[llength $loads] != 1} continue
    set box [[lindex $loads 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$inst getLocation] old_x old_y
    if {$x != $old_x || $y != $old_y} {
      $inst setLocation $x $y
      incr moved
    }
  }
  incr moves $moved
  if {$moved == 0} break
}
puts "eco round: [llength $hold_buffers] hold buffers added, $moves moves next to their loads"

# Legalize the new, resized and moved cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the changed cells and route every signal net again
# On lane-eco-3's database, a detailed route with only the nets of changed
# cells taken up met 953,487 markers at 30% of its first iteration, against
# 0 when the first round left it, so only the global route's guides are kept.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    incr changed
  }
}
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr nets
  }
}
puts "eco round: $changed cells added, resized or moved; $nets nets routed again"
puts "eco round: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_connect
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# Save the repaired database
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "eco round: wrote $::env(RESULTS_DIR)/5_2_route.odb"
