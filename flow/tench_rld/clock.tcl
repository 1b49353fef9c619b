# Clock tree of tench_rld and the repairs on it, in four sessions (CLOCK_STEP): the trunk from the
# clk pin (trunk), the trees behind the unit gates with setup repair (gated), functional hold (hold)
# and shift hold (shift)

source flow/tench_rld/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}

# Experiments pin their own count. A run repeats exactly only at the same count.
if {[info exists ::env(THREAD_COUNT)]} {
  set thread_count $::env(THREAD_COUNT)
}

# As in placement, scan_en gets the shift period. The hold count goes through a variable, because
# this OpenSTA reads the calling command as a Tcl list and fails on the braces of an inline expr.
proc read_constraints {} {
  global shift_period_cycles
  stage_read_sdc
  set hold_cycles [expr {$shift_period_cycles - 1}]
  set_multicycle_path -setup $shift_period_cycles -from [get_ports scan_en]
  set_multicycle_path -hold $hold_cycles -from [get_ports scan_en]
}

# The tree builder puts SRAMs on a macro tree of their own, clocked apart from the registers, so their
# pins stay off every tree while it runs and hang behind their wrappers' gates afterwards
proc hold_macro_clocks {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [$inst findITerm clk]
      lappend held $pin [$pin getNet]
      $pin disconnect
    }
  }
  return $held
}

proc release_macro_clocks {held} {
  foreach {pin net} $held {
    $pin connect $net
  }
}

# The tree builder moves the driver of each clock net it builds towards that net's loads, which
# would take the select and the unit gates away from the root. They are fixed while it runs.
proc fix_cells {names status} {
  foreach name $names {
    [[ord::get_db_block] findInst $name] setPlacementStatus $status
  }
}

# Each session loads one corner, the slow one unless it repairs hold. With both loaded, aclk's latency
# through its divider mixes the corners at each of them, and hold repair at the fast corner then
# inserts thousands of buffers that sign-off, one corner at a time, does not need.
set corners {slow}

set clock_buffer BUFx12_ASAP7_75t_L
set unit_gates {u_gate_coates.u_icg u_gate_rl.u_icg}
set unit_gate_cell ICGx5_ASAP7_75t_L
set divider_cell SDFHx4_ASAP7_75t_L
set divider {u_clock_reset.aclk_divided$_DFF_P_}
set aclk_select u_clock_reset.u_aclk_mux.u_mux

if {$::env(CLOCK_STEP) eq "trunk"} {
  stage_open $build_dir/3_place.odb
  read_constraints
  set block [ord::get_db_block]
  set_wire_rc -clock -layer M5

  # Cells at the root: the unit gates, the divider flop and the cells from its output to the
  # clock select, a few rows below the clk pin
  set root_cells [concat $unit_gates $divider $aclk_select]
  set net [[[$block findInst $aclk_select] findITerm A1] getNet]
  set driver [[$net getFirstOutput] getInst]
  while {[$driver getName] ne $divider} {
    lappend root_cells [$driver getName]
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
    set driver [[$net getFirstOutput] getInst]
  }
  puts "clock: root cells [join $root_cells {, }]"
  set clk_bterm [$block findBTerm clk]
  set clk_net [$clk_bterm getNet]
  set pin_box [lindex [[lindex [$clk_bterm getBPins] 0] getBoxes] 0]
  set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set root_y [expr {[[$block getCoreArea] yMax] - 4 * round($row_height * [$block getDbUnitsPerMicron])}]
  foreach name $root_cells {
    set inst [$block findInst $name]
    $inst setLocation $root_x $root_y
    $inst setPlacementStatus PLACED
  }

  # Placement buffered the long wire from the divider to the select. At the root it is short, and
  # those buffers would only add delay to aclk, so their loads move to their inputs.
  foreach name $root_cells {
    set inst [$block findInst $name]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set source [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    foreach term [$output getITerms] {
      $term disconnect
      $term connect $source
    }
    odb::dbNet_destroy $output
    set root_cells [lsearch -all -inline -not -exact $root_cells $name]
  }

  # The divider's scan output continues south to its chain neighbour. A buffer there keeps that
  # wire off the clock path to the select.
  set divider_output [[[$block findInst $divider] findITerm QN] getNet]
  set chain_pins {}
  foreach term [$divider_output getITerms] {
    if {[$term isInputSignal] && [[$term getInst] getName] ni $root_cells} {
      lappend chain_pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    }
  }
  if {[llength $chain_pins]} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $chain_pins -buffer_name divider_scan_buffer
    set scan_buffer [[[[sta::sta_to_db_pin [lindex $chain_pins 0]] getNet] getFirstOutput] getInst]
    $scan_buffer setLocation $root_x $root_y
    $scan_buffer setPlacementStatus PLACED
  }

  # The divider drives the whole aclk tree through the select, so it gets the strongest scan flop
  [$block findInst $divider] swapMaster [[ord::get_db] findMaster $divider_cell]

  # Each SRAM's gate stands beside the macro's clock pin and drives it as strongly as the unit gates
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst findITerm clk]
    set gate [[[$pin getNet] getFirstOutput] getInst]
    set macro_box [$inst getBBox]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set gap [expr {round(2 * $macro_halo * [$block getDbUnitsPerMicron])}]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
      set gate_x [expr {[$macro_box xMin] - $gap}]
    } else {
      set gate_x [expr {[$macro_box xMax] + $gap}]
    }
    $gate swapMaster [[ord::get_db] findMaster $unit_gate_cell]
    $gate setLocation $gate_x [$pin_box yMin]
    $gate setPlacementStatus PLACED
  }

  # The unit gates each drive a tree of thousands of registers from the root, and ICGx1 took 78 ps
  # there at the slow corner. ICGx5 has the same pins.
  foreach name $unit_gates {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $unit_gate_cell]
  }

  # Trunk: every register and gate on clk and aclk, with the root cells and SRAMs held off. The
  # select's test input on clk is held off too: the tree builder took it for a sink and delayed it
  # to the registers' latency, which put the aclk registers 150 ps behind clk in shift mode.
  set root_pins {}
  foreach name [concat $unit_gates $divider] {
    lappend root_pins [[$block findInst $name] findITerm CLK]
  }
  foreach term [[$block findInst $aclk_select] getITerms] {
    if {[$term getNet] eq $clk_net} {
      lappend root_pins $term
    }
  }
  foreach pin $root_pins {
    $pin disconnect
  }
  set held [hold_macro_clocks]
  fix_cells $root_cells FIRM
  clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable -repair_clock_nets
  fix_cells $root_cells PLACED
  release_macro_clocks $held

  # The root cells hang from the clk port itself. The unit gates' trees are balanced against the
  # rest in the next session.
  foreach pin $root_pins {
    $pin connect $clk_net
  }
  detailed_placement
  global_connect
  stage_save 4_1_cts_trunk
  exit
}

# Latency of every register and SRAM clock pin at one corner, in ps: {pin latency}
proc clock_latencies {clock scene} {
  set found {}
  set latencies [::clock_arrival::latencies]
  if {[dict exists $latencies $clock]} {
    dict for {pin corners} [dict get $latencies $clock] {
      if {[dict exists $corners $scene]} {
        lappend found [get_full_name $pin] [expr {[dict get $corners $scene] * 1e12}]
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
      set times [::clock_arrival::at_vertex $vertex rise]
      if {[dict exists $times $clock $scene]} {
        lappend found [$inst getName]/clk [expr {[dict get $times $clock $scene] * 1e12}]
      }
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Setup and hold at one corner, and insertion delay and skew of each clock over every register and
# SRAM clock pin (the divider flop aside), appended to reports/cts.txt
proc report_clock_stage {corner} {
  global report_dir divider
  set scene [sta::find_scene $corner]
  set handle [open $report_dir/cts.txt a]
  puts $handle [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  foreach clock {clk aclk} {
    set values {}
    foreach {pin latency} [clock_latencies $clock $corner] {
      if {![string match $divider* $pin]} {
        lappend values $latency
      }
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $handle [format "%-5s %-4s pins %5d  insertion min %6.1f  max %6.1f  mean %6.1f ps  skew %6.1f ps" \
      $corner $clock [llength $values] $low $high [mean $values] [expr {$high - $low}]]
  }
  close $handle
}

# Every clock net behind a gate, the gate's own output included
proc gated_nets {net} {
  set nets [list [$net getName]]
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "CLK" && [string match ICG* [[[$term getInst] getMaster] getName]]} {
      lappend nets {*}[gated_nets [[[$term getInst] findITerm GCLK] getNet]]
    }
  }
  return $nets
}

# The gate that clocks a pin: the first driver upstream that is not a buffer
proc clock_gate_of {pin} {
  set net [$pin getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Mean slow-corner latency of the clk pins behind each gate that synthesis or the SRAM wrappers
# added, and the mean over every clk pin: {{gate mean ...} all}
proc leaf_gate_latencies {} {
  global unit_gates divider
  set block [ord::get_db_block]
  set pins {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    lappend pins [sta::sta_to_db_pin $pin] [expr {[dict get $corners slow] * 1e12}]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set times [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0] rise]
      lappend pins [$inst findITerm clk] [expr {[dict get $times clk slow] * 1e12}]
    }
  }
  set groups {}
  set all {}
  foreach {pin latency} $pins {
    if {[[$pin getInst] getName] eq $divider} {
      continue
    }
    lappend all $latency
    set gate [clock_gate_of $pin]
    if {$gate ne "" && $gate ni $unit_gates && [string match ICG* [[[$block findInst $gate] getMaster] getName]]} {
      dict lappend groups $gate $latency
    }
  }
  set means {}
  dict for {gate values} $groups {
    lappend means $gate [mean $values]
  }
  return [list $means [mean $all]]
}

# Mean clock latency at the slow corner of the registers whose names start with prefix, and of the
# other clk registers, the divider flop aside
proc unit_latencies {prefix} {
  global divider
  set unit {}
  set rest {}
  foreach {pin latency} [clock_latencies clk slow] {
    if {[string match $prefix* $pin]} {
      lappend unit $latency
    } elseif {![string match $divider* $pin]} {
      lappend rest $latency
    }
  }
  return [list [mean $unit] [mean $rest]]
}

if {$::env(CLOCK_STEP) eq "gated"} {
  stage_open $build_dir/4_1_cts_trunk.odb
  read_constraints
  set block [ord::get_db_block]
  set_wire_rc -clock -layer M5

  # Trees behind the unit gates, in a session of their own: a second tree build in the trunk's
  # session stopped on CTS-0065, and dummy loads crashed it here
  set gated {}
  foreach name $unit_gates {
    lappend gated {*}[gated_nets [[[$block findInst $name] findITerm GCLK] getNet]]
  }
  set held [hold_macro_clocks]
  fix_cells $unit_gates FIRM
  clock_tree_synthesis -clk_nets $gated -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable \
    -repair_clock_nets -dont_use_dummy_load
  fix_cells $unit_gates PLACED
  release_macro_clocks $held
  detailed_placement
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints

  # Balance each unit's registers against the rest of clk. An early unit gets buffers ahead of its
  # gate, one at a time, and a buffer that leaves the means further apart is taken out again.
  set balance_buffer BUFx2_ASAP7_75t_L
  foreach name $unit_gates {
    set prefix [dict get {u_gate_coates u_coates. u_gate_rl u_rl.} [lindex [split $name .] 0]]
    set gate_pin [[$block findInst $name] findITerm CLK]
    lassign [unit_latencies $prefix] unit rest
    for {set round 0} {$round < 10 && $unit < $rest} {incr round} {
      set gap [expr {$rest - $unit}]
      insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $name/CLK] -buffer_name clock_balance
      lassign [unit_latencies $prefix] unit rest
      if {abs($rest - $unit) >= $gap} {
        set buffer [[[$gate_pin getNet] getFirstOutput] getInst]
        set source [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        $gate_pin disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        $gate_pin connect $source
        lassign [unit_latencies $prefix] unit rest
        break
      }
    }
    puts [format "balance %s: unit mean %.1f ps, rest %.1f ps" $name $unit $rest]
  }
  detailed_placement
  estimate_parasitics -placement

  # Balance the gates that synthesis and the SRAM wrappers added. The tree builder hangs them on a
  # tree of their own whose ends lie up to 90 ps apart, so each early gate gets buffers ahead of
  # it, one a round, until its registers are within a buffer delay of the mean of all clk pins.
  set step_ps 15.0
  lassign [leaf_gate_latencies] means target
  for {set round 0} {$round < 8} {incr round} {
    set early {}
    foreach {gate latency} $means {
      if {$target - $latency > $step_ps} {
        lappend early $gate
      }
    }
    puts [format "balance round %d: %d gates more than %.0f ps before %.1f ps" $round [llength $early] $step_ps $target]
    if {![llength $early]} {
      break
    }
    foreach gate $early {
      insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $gate/CLK] -buffer_name clock_balance
    }
    lassign [leaf_gate_latencies] means
  }
  detailed_placement
  estimate_parasitics -placement

  # Setup and electrical repair at the slow corner
  repair_design
  repair_timing -setup
  detailed_placement
  estimate_parasitics -placement
  stage_save 4_2_cts_gated
  file delete $report_dir/cts.txt
  report_clock_stage slow
  report_paths cts_paths 10
  exit
}

# Hold at the fast corner alone, with a margin, in functional mode
set corners {fast}
# A margin of 25 ps took 8,500 hold buffers against 3,900 at 10 ps. The few endpoints that routing
# takes below zero (9 ps at most in run 13) are left to the ECO on the routed database.
set hold_margin_ps 10
if {$::env(CLOCK_STEP) eq "hold"} {
  stage_open $build_dir/4_2_cts_gated.odb
  set ::clock_tree_built 1
  read_constraints
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin_ps
  detailed_placement
  estimate_parasitics -placement
  stage_save 4_3_cts_hold
  report_clock_stage fast
  exit
}

# Then the shift paths with the shift constraints alone, which also clock the aclk registers from clk.
# Shift mode has no divided clock, so both corners can share this session: the slow one for the
# slew of the scan_en tree, the fast one for hold.
set corners {slow fast}
stage_open $build_dir/4_3_cts_hold.odb
set ::clock_tree_built 1
set ::env(SDC_FILE) constraints/shift.sdc
stage_read_sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# scan_en and its tree
# Every other step holds scan_en constant, so buffer_ports and repair_design left its 7,000-pin net
# unbuffered. Here it is live: it gets a port buffer beside its pin, and repair_design builds its tree.
set scan_en_box [[[ord::get_db_block] findBTerm scan_en] getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_port_buffer \
  -location [list [expr {[$scan_en_box xCenter] / double($dbu)}] [expr {[$scan_en_box yCenter] / double($dbu)}]]
repair_design
detailed_placement
estimate_parasitics -placement

repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
stage_save 4_cts

set scene [sta::find_scene fast]
set handle [open $report_dir/cts.txt a]
puts $handle [format "shift fast hold WNS %8.1f ps  TNS %10.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
close $handle
