# Second ECO round on tench_rld, on the closing ECO's database (5_eco.odb), in two sessions:
#   ECO_STEP=extract  extracts 5_eco.odb's wires and writes 5_eco.spef (alone, since extraction drops
#                     the router's patches from the session's database)
#   ECO_STEP=repair   buffers the scan_mode port net, repairs the last hold misses at FF, reroutes the
#                     touched nets and writes 5_eco2.odb
#   ECO_STEP=shift_hold  lists the endpoints below the hold margin at FF in shift mode (run by the
#                     repair session)
# Its causes, from the timing group of the sign-off command on the closing ECO's database:
# - scan_mode drives the clock select's inverter and select 177 um from its pin with the chip's
#   driver alone, 404 ps of slew at SS (limit 320). scan_mode is constant in every mode, so neither
#   buffer_ports nor repair_design looks at it.
# - one scan path at FF missed hold by 0.3 ps. The closing ECO judged hold on the parasitics from
#   before its reroute, and read the constraints before them, so its port budgets used other register
#   arrivals than sign-off's. This round reads the parasitics first and keeps a wider margin.

source flow/tench_rld/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
source flow/tench_rld/eco_lib.tcl

if {[info exists ::env(THREAD_COUNT)]} {
  set thread_count $::env(THREAD_COUNT)
}

set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair"}]

if {$step eq "extract"} {
  set corners {slow}
  stage_open $build_dir/5_eco.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_eco.spef
  exit
}

# Hold margin at FF. It covers the difference between this session's parasitics for the new and
# rerouted wires and sign-off's extraction; the closing ECO's 5 ps left a 0.3 ps miss.
set hold_margin_ps 8

# The repair session's database after its repair, with the closing ECO's parasitics. Its new nets have
# none, so their loads are the pins alone, which reads less hold than they have.
if {$step eq "shift_hold"} {
  set corners {fast}
  stage_open $::env(ECO_SHIFT_ODB)
  read_spef -corner fast $build_dir/5_eco.spef
  set ::clock_tree_built 1
  set ::env(SDC_FILE) constraints/shift.sdc
  stage_read_sdc
  set handle [open $::env(ECO_SHIFT_HOLD) w]
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin_ps -group_path_count 1000 \
      -endpoint_path_count 1] {
    puts $handle [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $handle
  exit
}
if {$step ne "repair"} {
  error "eco_second: ECO_STEP must be extract, shift_hold or repair, not $step"
}


# The fast corner alone, since aclk's latency through its divider mixes the corners when both are loaded
set corners {fast}
stage_open $build_dir/5_eco.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Parasitics before constraints, so that the port budgets' mean register arrivals are those of the
# routed tree, as in sign-off
read_spef -corner fast $build_dir/5_eco.spef
set ::clock_tree_built 1
stage_read_sdc
set hold_cycles [expr {$shift_period_cycles - 1}]
set_multicycle_path -setup $shift_period_cycles -from [get_ports scan_en]
set_multicycle_path -hold $hold_cycles -from [get_ports scan_en]

set scene [sta::find_scene fast]
set handle [open $report_dir/eco_second.txt w]
puts $handle [format "before: fast hold WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]

# Cells and places before the edits
set before [eco_snapshot]

remove_fillers
global_route -start_incremental

# scan_mode: a buffer beside its pin, and a repeater halfway to the clock select
set port_box [[$block findBTerm scan_mode] getBBox]
set select [$block findInst u_clock_reset.u_aclk_mux.u_mux]
lassign [$select getLocation] select_x select_y
set port_x [expr {[$port_box xCenter] / double($dbu)}]
set port_y [expr {[$port_box yCenter] / double($dbu)}]
set select_x [expr {$select_x / double($dbu)}]
set select_y [expr {$select_y / double($dbu)}]
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  error "eco_second: [$net getName] has no driving cell"
}
# insert_buffer appends a number to the names that it is given, and keeps the loads on the old net or
# on a new one, depending on the driver; so the new cells are found back from the clock select
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_mode -buffer_name scan_mode_port_buffer \
  -location [list $port_x [expr {max($port_y, 3.0)}]]
set select_net [[$select findITerm B2] getNet]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$select_net getName] -buffer_name scan_mode_repeater \
  -location [list [expr {($port_x + $select_x) / 2}] [expr {($port_y + $select_y) / 2}]]
set repeater [net_driver [[$select findITerm B2] getNet]]
set port_buffer [net_driver [[$repeater findITerm A] getNet]]
if {[[[$port_buffer findITerm A] getNet] getName] ne "scan_mode"
    || ![string match scan_mode_repeater* [$repeater getName]]
    || ![string match scan_mode_port_buffer* [$port_buffer getName]]} {
  error "eco_second: scan_mode does not reach the clock select through its port buffer and repeater"
}
foreach inst [list $port_buffer $repeater] {
  puts $handle [format "inserted %s (%s) at %.2f %.2f um, driving %s" [$inst getName] \
    [[$inst getMaster] getName] {*}[lmap v [$inst getLocation] {expr {$v / double($dbu)}}] \
    [[[$inst findITerm Y] getNet] getName]]
}

# Hold at FF
repair_timing -hold -hold_margin $hold_margin_ps
puts $handle [format "after repair: fast hold WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]

# Shift-mode hold after that repair, in a session of its own with the shift constraints
file mkdir $build_dir/objects
set shift_odb $build_dir/objects/eco_second_repaired.odb
set shift_hold_file $build_dir/objects/eco_shift_hold.txt
file delete $shift_hold_file
write_db $shift_odb
exec env ECO_STEP=shift_hold ECO_SHIFT_ODB=$shift_odb ECO_SHIFT_HOLD=$shift_hold_file \
  THREAD_COUNT=$thread_count openroad -no_init -exit [info script] >& $build_dir/logs/eco_shift_hold.log
if {![file exists $shift_hold_file]} {
  error "eco_second: the shift hold session wrote nothing, log in $build_dir/logs/eco_shift_hold.log"
}
set stream [open $shift_hold_file]
set shift_hold [read $stream]
close $stream

# Hold leftovers
# repair_timing can stop short of its margin (RSZ-0064), and it does not see shift mode. Each pin
# below the margin in either mode gets delay buffers in front of it, where setup cannot
# suffer: a scan input, whose setup is timed over the shift period, or a D pin with 300 ps of setup
# slack at FF.
set leftovers {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin_ps -group_path_count 1000 \
    -endpoint_path_count 1] {
  lappend leftovers [list [get_full_name [get_property $path endpoint]] [get_property $path slack] func]
}
foreach entry [split [string trim $shift_hold] "\n"] {
  lassign $entry name slack
  lappend leftovers [list $name $slack shift]
}
proc estimate {pin offset} {
  set now [get_property $pin slack_min]
  expr {abs($now) < 1e20 ? $now - $offset : "none"}
}
set fixed {}
foreach entry $leftovers {
  lassign $entry name slack mode
  if {[dict exists $fixed $name]} continue
  set pin [get_pins $name]
  set cell [get_cells -of_objects $pin]
  set setup [get_property $pin slack_max]
  if {[get_property $pin lib_pin_name] ne "SI" && !($setup ne "" && $setup >= 300)} {
    puts $handle [format "left below the margin: %s %.1f ps (%s), setup %s ps at FF" $name $slack $mode $setup]
    continue
  }
  # A shift-mode pin is judged on its func slack plus what it lacked in shift mode.
  set target $hold_margin_ps
  # A pin with no hold check in func mode gets one BUFx2 for every 8 ps it lacks.
  set offset [expr {$mode eq "shift" ? [get_property $pin slack_min] - $slack : 0}]
  set count 0
  if {[estimate $pin $offset] eq "none"} {
    set count [expr {int(ceil(($target - $slack) / 8.0))}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
    }
  } else {
    while {$count < 4 && [estimate $pin $offset] < $target} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
      incr count
    }
  }
  dict set fixed $name $count
  set now [estimate $pin $offset]
  puts $handle [format "%d delay buffers before %s, hold %.1f ps (%s), now %s ps" $count $name $slack $mode \
    [expr {$now eq "none" ? "untimed" : [format %.1f $now]}]]
}
puts $handle [format "after the delay buffers: fast hold WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]

eco_legalise $before
eco_reroute $before eco_second $handle
eco_fill_and_save eco_second 5_eco2 $handle
close $handle
