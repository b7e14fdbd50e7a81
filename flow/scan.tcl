# Scan insertion stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]

# Find the net of a port, or the output of its port buffer
# The SE pins join the clock gates' test pins behind the scan_en port
# buffer, so the port keeps a single load.
proc port_side_net {block port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }

  # Give an unbuffered port a buffer of its own
  # The flow buffers the ports before this stage, and skips an input that
  # the RTL leaves unread, such as a scan input that only this stage joins.
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}_port_buffer]
  place_at_port $block $buffer $port
  set inner [odb::dbNet_create $block ${name}_buffered]
  foreach load $loads {
    $load disconnect
    $load connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  puts "scan: port [$port getName] buffered by [$buffer getName]"
  return $inner
}

# Place a cell at a port's pin, inside the core
proc place_at_port {block inst port} {
  set master [$inst getMaster]
  set pin_box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Find the scan ports
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan: port scan_en is missing"
}
set scan_en_net [port_side_net $block $scan_en_port]

# Find the chains that this level stitches
# A chain of this level has its scan_out tied off in the RTL. The other
# scan_out ports are driven by hardened partitions and stay as they are.
set chain_ports {}
foreach port [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$port getName] -> index]} {
    continue
  }
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block [$port getName]]
  }
  set drivers {}
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  set tied [expr {[llength $drivers] == 0}]
  if {[llength $drivers] == 1} {
    set driver [[lindex $drivers 0] getInst]
    set tied [string match TIE* [[$driver getMaster] getName]]
  }
  if {!$tied} {
    continue
  }
  set in_port [$block findBTerm "scan_in\[$index\]"]
  if {$in_port eq "NULL"} {
    error "scan: port scan_in\[$index\] is missing"
  }
  lappend chain_ports [list $index $in_port $port $drivers]
}
set chain_ports [lsort -integer -index 0 $chain_ports]
if {[llength $chain_ports] == 0} {
  error "scan: no tied-off scan_out port, so there is no chain to stitch"
}
puts "scan: [llength $chain_ports] chains on scan_out [join [lmap chain $chain_ports {lindex $chain 0}] {, }]"

# Sort the flops by clock
set domains [dict create]
foreach cell [get_cells -filter "ref_name =~ DFFHQN*"] {
  set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
  set clocks [get_property $clock_pin clocks]
  set name [[sta::sta_to_db_inst $cell] getName]
  if {[llength $clocks] != 1} {
    error "scan: flop $name has [llength $clocks] clocks, expected one"
  }
  dict lappend domains [get_property $clocks full_name] $name
}
dict for {clock names} $domains {
  puts "scan: [llength $names] flops on $clock"
}

# Swap each flop for the scan flop of the same drive and threshold flavour
# SDFHx1 to x3 have QN alone, like DFFHQNx1 to x3, so the function is kept
# with SE low.
set swapped 0
foreach names [dict values $domains] {
  foreach name $names {
    set flop [$block findInst $name]
    set master_name [regsub {^DFFHQN} [[$flop getMaster] getName] SDFH]
    set scan_master [$db findMaster $master_name]
    if {$scan_master eq "NULL"} {
      error "scan: no scan cell $master_name for $name"
    }
    foreach pin {D SI SE CLK QN} {
      if {[$scan_master findMTerm $pin] eq "NULL"} {
        error "scan: $master_name has no pin $pin"
      }
    }
    set location [$flop getLocation]
    set orient [$flop getOrient]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop
    set flop [odb::dbInst_create $block $scan_master $name]
    $flop setLocation {*}$location
    $flop setOrient $orient
    $flop setPlacementStatus PLACED
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_en_net
    incr swapped
  }
}
puts "scan: swapped $swapped flops"

# Refuse flops without a scan twin
# ASAP7 has no scan flop with an asynchronous set or reset, and DFFHQx4 and
# the negative-edge flops have none either.
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set has_reset [expr {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"}]
  if {[string match DFF* [$master getName]] || $has_reset} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
if {[llength $left] > 0} {
  error "scan: [llength $left] flops left without scan: [lrange $left 0 9]"
}

# Legalize the wider flops
global_connect
set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -global -left $padding -right $padding
detailed_placement

# Order flops along a serpentine
# The stripes are two mean flop pitches tall and run from the south edge,
# where the scan ports are, alternately eastward and westward.
proc serpentine_order {block names} {
  set points {}
  set x_low inf
  set x_high -inf
  set y_low inf
  set y_high -inf
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend points [list $name $x $y]
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set area [expr {max(1.0, ($x_high - $x_low + 1.0) * ($y_high - $y_low + 1.0))}]
  set pitch [expr {max(1, int(2.0 * sqrt($area / [llength $names])))}]
  set stripes [dict create]
  foreach point $points {
    lassign $point name x y
    dict lappend stripes [expr {int(($y - $y_low) / $pitch)}] $point
  }
  set order {}
  foreach stripe [lsort -integer [dict keys $stripes]] {
    set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
    foreach point [lsort -real $direction -index 1 [dict get $stripes $stripe]] {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

# Keep synchronizer stages together
# Each later stage follows its first stage directly, so that a first stage
# shifts into nothing but its own next stage and a chain never ends on it.
set syncs [dict create]
set next_stages [dict create]
set later_stages {}
foreach names [dict values $domains] {
  foreach name $names {
    if {[regexp {^(.*_sync)\.stage\[(\d+)\]} [string map {\\ {}} $name] -> sync stage]} {
      dict lappend syncs $sync [list $stage $name]
    }
  }
}
dict for {sync stages} $syncs {
  set stages [lsort -integer -index 0 $stages]
  set first [lindex $stages 0 1]
  dict set next_stages $first [lmap stage [lrange $stages 1 end] {lindex $stage 1}]
  lappend later_stages {*}[dict get $next_stages $first]
  puts "scan: synchronizer $sync kept in order, [llength $stages] stages"
}

# Split each clock domain into its chains
# Clock domains never share a chain, so no lockup latch is needed.
set domain_names [lsort [dict keys $domains]]
set chain_count [llength $chain_ports]
if {[llength $domain_names] == 1} {
  set chains_per_domain $chain_count
} elseif {[llength $domain_names] == $chain_count} {
  set chains_per_domain 1
} else {
  error "scan: $chain_count chains cannot be shared out among the clocks $domain_names"
}
set chains {}
foreach clock $domain_names {
  set names {}
  foreach name [dict get $domains $clock] {
    if {$name ni $later_stages} {
      lappend names $name
    }
  }
  set order {}
  foreach name [serpentine_order $block $names] {
    lappend order $name
    if {[dict exists $next_stages $name]} {
      lappend order {*}[dict get $next_stages $name]
    }
  }
  set start 0
  for {set part 1} {$part <= $chains_per_domain} {incr part} {
    set end [expr {($part * [llength $order]) / $chains_per_domain}]
    while {$end < [llength $order] && [lindex $order $end] in $later_stages} {
      incr end
    }
    set chain [lrange $order $start [expr {$end - 1}]]
    if {[llength $chain] == 0} {
      error "scan: an empty chain on $clock"
    }
    lappend chains [list $clock $chain]
    set start $end
  }
}

# Stitch the chains
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chain_file [open $::env(RESULTS_DIR)/3_scan.chains w]
foreach ports $chain_ports chain $chains {
  lassign $ports index in_port out_port ties
  lassign $chain clock names
  set previous [port_side_net $block $in_port]
  set length 0
  set last_point {}
  foreach name $names {
    set flop [$block findInst $name]
    set point [$flop getLocation]
    if {$last_point ne {}} {
      set length [expr {$length + abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
    }
    set last_point $point
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${name}_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # Replace the tie-off with a buffer from the last flop
  foreach tie $ties {
    set tie_cell [$tie getInst]
    $tie disconnect
    set loads 0
    foreach iterm [$tie_cell getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $tie_cell
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out${index}_buffer"]
  place_at_port $block $buffer $out_port
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect [$out_port getNet]

  set microns [expr {$length / [$block getDbUnitsPerMicron]}]
  puts [format "scan: chain %d on %s, %d flops, %.0f um between flops, %s to %s" \
    $index $clock [llength $names] $microns [$in_port getName] [$out_port getName]]
  puts $chain_file "[$in_port getName] [$out_port getName] $clock [llength $names]"
}
close $chain_file

# Buffer a net's loads tile by tile
# A tile holds per_buffer loads on average and gets a buffer at the centre
# of each group of at most per_buffer loads, so dense tiles get several.
proc buffer_by_tile {net_name buffer_cell per_buffer prefix} {
  set pins [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  set points {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend points [list $pin $x $y]
  }
  set x_values [lmap point $points {lindex $point 1}]
  set y_values [lmap point $points {lindex $point 2}]
  set x_low [tcl::mathfunc::min {*}$x_values]
  set y_low [tcl::mathfunc::min {*}$y_values]
  set width [expr {[tcl::mathfunc::max {*}$x_values] - $x_low + 1}]
  set height [expr {[tcl::mathfunc::max {*}$y_values] - $y_low + 1}]
  set tile [expr {sqrt(double($width) * $height * $per_buffer / [llength $points])}]
  set tiles [dict create]
  foreach point $points {
    lassign $point pin x y
    dict lappend tiles "[expr {int(($x - $x_low) / $tile)}] [expr {int(($y - $y_low) / $tile)}]" $point
  }
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set groups {}
  foreach members [dict values $tiles] {
    set members [lsort -real -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first $per_buffer} {
      lappend groups [lrange $members $first [expr {$first + $per_buffer - 1}]]
    }
  }
  set count 0
  foreach members $groups {
    set x_values [lmap point $members {lindex $point 1}]
    set y_values [lmap point $members {lindex $point 2}]
    set x [expr {([tcl::mathfunc::min {*}$x_values] + [tcl::mathfunc::max {*}$x_values]) / 2.0}]
    set y [expr {([tcl::mathfunc::min {*}$y_values] + [tcl::mathfunc::max {*}$y_values]) / 2.0}]
    insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins [lmap point $members {lindex $point 0}] \
      -location [list [expr {$x / $microns}] [expr {$y / $microns}]] -buffer_name ${prefix}_$count
    incr count
  }
  puts "scan: $count buffers $buffer_cell on $net_name for [llength $pins] loads"
}

# Build the scan enable tree
# repair_design alone strings the enable's buffers into one chain, which
# put the SE pins of the lane 1.9 ns behind the port. Two levels of tile
# buffers bring them to about 0.6 ns, and repair_design then drives the
# upper level.
buffer_by_tile [$scan_en_net getName] BUFx4f_ASAP7_75t_L 24 scan_enable_leaf
buffer_by_tile [$scan_en_net getName] BUFx12f_ASAP7_75t_L 16 scan_enable_branch

# Repair the new wires and legalize again
global_connect
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose
report_design_area

# Save the scan database and netlist
write_db $::env(RESULTS_DIR)/3_scan.odb
write_verilog $::env(RESULTS_DIR)/3_scan.v
puts "scan: wrote $::env(RESULTS_DIR)/3_scan.odb"
