# Routing of tench_rld: global route, antennas, detailed route and fill (ROUTE_STEP=global or detail)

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
  set ::clock_tree_built 1
  stage_read_sdc
  set hold_cycles [expr {$shift_period_cycles - 1}]
  set_multicycle_path -setup $shift_period_cycles -from [get_ports scan_en]
  set_multicycle_path -hold $hold_cycles -from [get_ports scan_en]
}

# The slow corner alone, as in the tree's sessions: with both loaded, aclk's latency through its
# divider mixes them. Hold at the fast corner is judged in the fast view's session.
set corners {slow}

# Setup and hold at the slow corner into reports/NAME.txt
proc report_corner {name} {
  global report_dir
  set scene [sta::find_scene slow]
  set handle [open $report_dir/$name.txt w]
  puts $handle [format "slow  setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  puts $handle [format "violating endpoints: setup %d, hold %d" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  close $handle
}

# Fillers of every flavour, since each Vt has its own implant rows
set fill_cells {}
foreach flavour $vt_flavours {
  set tag [string map {VT {}} $flavour]
  lappend fill_cells FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
set rcx_rules $platform_dir/rcx_patterns.rules

if {$::env(ROUTE_STEP) eq "global"} {
  stage_open $build_dir/4_cts.odb
  read_constraints

  # Global route. An overflow stops the stage here, before the long detailed route.
  set_global_routing_layer_adjustment M2-M7 0.25
  pin_access
  utl::teeStringBegin
  set failed [catch {global_route -congestion_report_file $report_dir/congestion.rpt -congestion_iterations 50 -verbose} message]
  set text [utl::teeStringEnd]
  set handle [open $report_dir/global_route.txt w]
  foreach line [regexp -all -inline -line {^.*(?:[Oo]verflow|GRT-0116|Total wirelength|Total).*$} $text] {
    puts $handle [string trim $line]
  }
  close $handle
  if {$failed} {
    stage_save 5_1_grt_failed
    error "route: global routing did not converge ($message); see $report_dir/congestion.rpt"
  }

  # Electrical and setup repair on global-route parasitics. Each move reroutes only the nets it touched.
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  if {[sta::worst_slack_scene [sta::find_scene slow] max] < 0} {
    repair_timing -setup
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

  estimate_parasitics -global_routing
  stage_save 5_1_grt
  report_corner global_route_timing
  report_paths global_route_paths 10
  exit
}

stage_open $build_dir/5_1_grt.odb
read_constraints

# Detailed route
utl::teeStringBegin
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/maze.log -verbose 1
set text [utl::teeStringEnd]

# Antennas, by the technology LEF's rules. ASAP7's has none, and the check then only costs about
# 20 minutes to find nothing, so it runs where some layer has a rule.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
    incr antenna_layers
  }
}
if {$antenna_layers == 0} {
  puts "route: no antenna rules in the technology LEF, nothing to repair"
} elseif {[check_antennas -report_file $report_dir/route_antennas.txt]} {
  repair_antennas -iterations 5
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
}

# The routed database before fill, so that a failure in the steps below costs no second route
stage_save 5_2_route_unfilled

# Fill every gap in the rows around the taps
filler_placement $fill_cells
check_placement
global_connect
stage_save 5_route

# Router violations and wire length, as the router counted them
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set handle [open $report_dir/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
set handle [open $report_dir/route.txt w]
puts $handle "Router violations: $violations"
foreach line [regexp -all -inline -line {^.*Total wire length.*$} $text] {
  puts $handle [string trim $line]
}
close $handle
utl::redirectFileAppendBegin $report_dir/route.txt
report_wire_length -detailed_route -summary
utl::redirectFileEnd

# Timing on extracted parasitics. The database was saved first, because extraction drops the
# router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_route.spef
read_spef -corner slow $build_dir/5_route.spef
report_corner route_timing
report_paths route_paths 10
