# Closing ECO on the routed tench_rld: the last hold misses at FF, the clock select's control net and
# the slow and far clock leaves, then a reroute. Reads 5_route.odb and writes 5_eco.odb.

source flow/tench_rld/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
source flow/tench_rld/eco_lib.tcl

if {[info exists ::env(THREAD_COUNT)]} {
  set thread_count $::env(THREAD_COUNT)
}

# The fast corner alone, since aclk's latency through its divider mixes the corners when both are loaded
set corners {fast}
stage_open $build_dir/5_route.odb
set ::clock_tree_built 1
stage_read_sdc
set hold_cycles [expr {$shift_period_cycles - 1}]
set_multicycle_path -setup $shift_period_cycles -from [get_ports scan_en]
set_multicycle_path -hold $hold_cycles -from [get_ports scan_en]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Parasitics of the routed wires, as the route stage extracted them. Extraction here would drop the
# router's patches from the database, and the reroute then found 900,000 violations.
read_spef -corner fast $build_dir/5_route.spef

set handle [open $report_dir/eco.txt w]
puts $handle [format "before: fast hold WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]]]

# Cells and places before the edits
set before [eco_snapshot]

remove_fillers
global_route -start_incremental

# Clock select control
# The select inverter was placed at the scan_mode pin on the south edge and drives the clock select
# 175 um away at the north edge (455 ps of slew at SS). scan_mode is constant in every mode, so no
# repair looked at the net. The inverter moves beside the select, where the port net already runs.
set select [$block findInst u_clock_reset.u_aclk_mux.u_mux]
set inverter [$block findInst u_clock_reset.u_aclk_mux.u_select_inv]
lassign [$select getLocation] x y
$inverter setLocation [expr {$x - 2 * [[$inverter getMaster] getWidth]}] $y
$inverter setPlacementStatus PLACED
puts $handle "moved [$inverter getName] to [expr {($x - 2 * [[$inverter getMaster] getWidth]) / double($dbu)}] [expr {$y / double($dbu)}] um"

# Slow clock leaves
# A leaf buffer with a sink over 50 ps of slew at FF on the routed wires gets the next drive up.
# The clock pin limit of 60 ps holds at TT, where slews read about 4% above FF, and on the slowest
# leaves the near sinks were almost as slow as the far ones, so the driver set the slew.
set leaf_slew_ps 50
set leaf_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set slow_leaves {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
  if {[sta::time_sta_ui $slew] <= $leaf_slew_ps} continue
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  foreach term [$net getITerms] {
    set driver [$term getInst]
    set name [$driver getName]
    if {[$term isOutputSignal] && [[$driver getMaster] getName] eq "BUFx12_ASAP7_75t_L"
        && (![dict exists $slow_leaves $name] || [dict get $slow_leaves $name] < $slew)} {
      dict set slow_leaves $name $slew
    }
  }
}
dict for {name slew} $slow_leaves {
  [$block findInst $name] swapMaster $leaf_master
  puts $handle [format "resized %s to %s, worst sink slew %.1f ps at FF" $name [$leaf_master getName] \
    [sta::time_sta_ui $slew]]
}

# Far clock leaf
# Every leaf buffer whose sinks lie more than 30 um from it moves to their centre, so that the long
# wire is on the lightly loaded net above it. One leaf gave 71 ps of clock slew at TT (limit 60).
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {[$term isInputSignal]} {
      lassign [[$term getInst] getLocation] sx sy
      lappend xs $sx
      lappend ys $sy
    }
  }
  if {$driver eq "" || [llength $xs] < 2 || ![string match clkbuf_* [$driver getName]]} continue
  set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [$driver getLocation] dx dy
  if {hypot($cx - $dx, $cy - $dy) > 30 * $dbu} {
    $driver setLocation $cx $cy
    $driver setPlacementStatus PLACED
    puts $handle [format "moved %s by %.1f um to the centre of its %d sinks" [$driver getName] \
      [expr {hypot($cx - $dx, $cy - $dy) / $dbu}] [llength $xs]]
  }
}

# Hold at FF, with a margin for the reroute
set hold_margin_ps 5
repair_timing -hold -hold_margin $hold_margin_ps

eco_legalise $before
eco_reroute $before eco $handle
eco_fill_and_save eco 5_eco $handle
close $handle
