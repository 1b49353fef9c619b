# Leakage recovery on the routed tench_rld by Vt swap (ECO_STEP=leakage). Reads the closing ECO's
# 5_eco.odb (or ECO_SOURCE) and writes 5_eco_leakage.odb. ECO_STEP=timing is its own timing session.

source flow/tench_rld/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}

if {[info exists ::env(THREAD_COUNT)]} {
  set thread_count $::env(THREAD_COUNT)
}

set eco_script [info script]
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "leakage"}]
set source_db [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "$build_dir/5_eco.odb"}]
file mkdir $report_dir $build_dir/logs

proc read_constraints {} {
  global shift_period_cycles
  set ::clock_tree_built 1
  stage_read_sdc
  set hold_cycles [expr {$shift_period_cycles - 1}]
  set_multicycle_path -setup $shift_period_cycles -from [get_ports scan_en]
  set_multicycle_path -hold $hold_cycles -from [get_ports scan_en]
}

# Extracted wires by default. ECO_PARASITICS=global_route times a globally routed database on the
# router's estimates instead, for trials before detailed routing has finished.
proc estimated_parasitics {} {
  if {![info exists ::env(ECO_PARASITICS)] || $::env(ECO_PARASITICS) eq "extract"} {
    return 0
  }
  if {$::env(ECO_PARASITICS) ne "global_route"} {
    error "eco: ECO_PARASITICS is $::env(ECO_PARASITICS), not extract or global_route"
  }
  return 1
}

proc read_parasitics {spef may_extract} {
  global platform_dir
  if {[estimated_parasitics]} {
    estimate_parasitics -global_routing
    return
  }
  if {![file exists $spef]} {
    if {!$may_extract} {
      error "eco: $spef is missing"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
  }
  read_spef $spef
}

# A cell swap drops the estimated parasitics of the nets on the cell, and the timing then
# leaves their wires out, so they are estimated again after each set of swaps. Parasitics
# read from a SPEF stay.
proc refresh_parasitics {} {
  if {[estimated_parasitics]} {
    estimate_parasitics -global_routing
  }
}

# Timing of one database at one corner (ECO_CORNER) in one mode (ECO_MODE, func or shift), in a
# session of its own, for the leakage step. With both corners loaded, aclk's latency through its
# divider mixes them. The wires are read before the constraints, because the port budgets take the
# register nearest the mean clock arrival as their reference, and picked without wires that
# register changed with the swap on the globally routed database, which moved every port path by 8 ps.
if {$step eq "timing"} {
  set corner $::env(ECO_CORNER)
  set mode $::env(ECO_MODE)
  set corners [list $corner]
  stage_open $source_db
  read_parasitics $::env(ECO_SPEF) 1
  if {$mode eq "shift"} {
    set ::clock_tree_built 1
    set ::env(SDC_FILE) constraints/shift.sdc
    stage_read_sdc
  } else {
    read_constraints
  }
  set scene [sta::find_scene $corner]
  set check [expr {$corner eq "fast" ? "min" : "max"}]
  set handle [open $::env(ECO_TIMING_REPORT) w]
  puts $handle [format "%s %s %s WNS %.2f ps TNS %.2f ps violations %d" $mode $corner $check \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $check]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]] [sta::endpoint_violation_count $check]]

  # Registers the leakage step must leave alone. The RVT scan flop needs up to 13 ps more hold time
  # than the LVT one in the kit's FF tables, so a register with less than 15 ps of FF hold slack at
  # a data input keeps its flavour.
  set hold_margin_ps 15.0
  if {$check eq "min"} {
    foreach inst [all_registers] {
      set worst 1e30
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![sta::is_clock $pin]} {
          set slack [get_property $pin slack_min]
          if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
          }
        }
      }
      if {$worst < $hold_margin_ps} {
        puts $handle [format "hold %s %.2f" [get_full_name $inst] $worst]
      }
    }
  }
  close $handle
  exit
}

# Leakage recovery at SS. An LVT cell off the clock network takes its RVT twin where every path
# through it keeps the guard. The twins share footprint and pins, so no wire changes.
if {$step eq "leakage"} {
  set started [clock seconds]
  set spef $build_dir/5_eco_leakage.spef
  file delete $spef

  # FF hold, and SS setup after the swap, are judged in sessions of their own. The first extracts
  # the wires for all later ones, since the swap changes no wire.
  proc timing_session {database corner mode name} {
    global build_dir report_dir thread_count spef eco_script
    set report $report_dir/eco_leakage_${corner}_${mode}_$name.txt
    set log $build_dir/logs/eco_leakage_${corner}_${mode}_$name.log
    file delete $report
    set failed [catch {exec env ECO_STEP=timing ECO_SOURCE=$database ECO_CORNER=$corner ECO_MODE=$mode \
      ECO_SPEF=$spef ECO_TIMING_REPORT=$report openroad -no_init -threads $thread_count -exit \
      $eco_script >& $log} message]
    if {$failed || ![file exists $report]} {
      error "eco: the $corner $mode timing session of $database failed, log in $log"
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {![regexp {WNS (\S+) ps TNS (\S+) ps violations (\d+)} $text -> wns tns count]} {
      error "eco: no timing figures in $report"
    }
    return [list $wns $tns $count [regexp -all -inline -line {^hold (\S+)} $text]]
  }

  proc setup_figures {} {
    set scene [sta::find_scene slow]
    return [list [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  }

  # Leakage of each group from report_power, in mW
  proc leakage_figures {name} {
    global report_dir
    utl::redirectStringBegin
    report_power
    set text [utl::redirectStringEnd]
    set handle [open $report_dir/eco_leakage_power_$name.txt w]
    puts $handle $text
    close $handle
    set figures {}
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Total)\s+\S+\s+\S+\s+(\S+)\s+\S+} $line -> group leakage]} {
        dict set figures $group [expr {1e3 * $leakage}]
      }
    }
    foreach group {Sequential Combinational Clock Macro Total} {
      if {![dict exists $figures $group]} {
        error "eco: report_power gave no $group row"
      }
    }
    dict set figures Cells [expr {[dict get $figures Total] - [dict get $figures Macro]}]
    return $figures
  }

  # Worst setup slack through a cell, its clock pins aside
  proc cell_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects $inst] {
      if {![sta::is_clock $pin]} {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
          set worst $slack
        }
      }
    }
    return $worst
  }

  # Cells around the given paths, clock paths included: those that share a net with a cell on a
  # path, and so on to the given depth. Nets of more than 50 pins are not followed, because the
  # scan enable and reset nets would take in every register, and a twin among many loads only
  # makes such a net faster.
  proc path_neighbours {path_ends depth} {
    set found {}
    foreach path_end $path_ends {
      foreach path [list [$path_end path] [$path_end target_clk_path]] {
        if {$path eq "NULL"} {
          continue
        }
        foreach pin [$path pins] {
          if {![get_property $pin is_port]} {
            dict set found [get_cells -of_objects $pin] 1
          }
        }
      }
    }
    set frontier [dict keys $found]
    for {set level 0} {$level < $depth} {incr level} {
      set next {}
      foreach inst $frontier {
        foreach net [get_nets -quiet -of_objects [get_pins -of_objects $inst]] {
          set pins [get_pins -quiet -of_objects $net]
          if {[llength $pins] > 50} {
            continue
          }
          foreach pin $pins {
            set neighbour [get_cells -of_objects $pin]
            if {![dict exists $found $neighbour]} {
              dict set found $neighbour 1
              lappend next $neighbour
            }
          }
        }
      }
      set frontier $next
    }
    return $found
  }

  proc set_flavour {inst flavour} {
    set name [get_property $inst ref_name]
    if {![replace_cell $inst [regsub {_(L|R)$} $name _$flavour]]} {
      error "eco: [get_full_name $inst] did not take the $flavour twin of $name"
    }
  }

  set hold_before {}
  foreach mode {func shift} {
    dict set hold_before $mode [timing_session $source_db fast $mode before]
  }

  set corners {slow}
  stage_open $source_db
  read_parasitics $spef 0
  read_constraints
  set scene [sta::find_scene slow]
  set setup_before [setup_figures]
  set leakage_before [leakage_figures before]

  # Twins. Footprint, pins and their shapes must match, and obstructions too, but for the layer of
  # the Vt implant.
  proc master_shape {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend pins [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $boxes]]
    }
    set obstructions {}
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      set layer_name [expr {[$layer getType] eq "IMPLANT" ? "implant" : [$layer getName]}]
      lappend obstructions [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [list [$master getWidth] [$master getHeight] [[$master getSite] getName] [lsort -index 0 $pins] \
      [lsort $obstructions]]
  }
  set db [ord::get_db]
  set twins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $twins $name] || ![string match *_ASAP7_75t_L $name]} {
      continue
    }
    set twin [$db findMaster [regsub {_L$} $name _R]]
    dict set twins $name [expr {$twin ne "NULL" && [master_shape [$inst getMaster]] eq [master_shape $twin]}]
  }

  # Clock cells: any cell with a pin in a clock network other than a register's clock input, and
  # the cells each generated clock's source is traced back through, up to its divider register
  set clock_cells {}
  foreach inst [sta::network_leaf_instances] {
    foreach pin [get_pins -of_objects $inst] {
      if {[sta::is_clock $pin] && ![get_property $pin is_register_clock]} {
        dict set clock_cells [get_full_name $inst] 1
      }
    }
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      continue
    }
    set waiting [get_cells -of_objects [get_property $clock sources]]
    for {set depth 0} {$depth < 6 && [llength $waiting]} {incr depth} {
      set next {}
      foreach inst $waiting {
        dict set clock_cells [get_full_name $inst] 1
        if {[llength [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"]]} {
          continue
        }
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
          foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            lappend next [get_cells -of_objects $driver]
          }
        }
      }
      set waiting $next
    }
  }

  # Every path through a swapped cell keeps 10 ps of setup slack. The other stages' sessions pick
  # the port budgets' reference register before reading the wires, and that pick moved port paths
  # by 8 ps on the globally routed database, so a swapped path stays positive in their reports too.
  set guard_ps 10.0

  # Paths already under the guard take no swap, and neither do the cells around them: a twin on a
  # side input slows the path through its slew, and one on a clock leaf moves the path's clock.
  set near_critical [path_neighbours [find_timing_paths -path_delay max -group_path_count 1000 \
    -endpoint_path_count 10 -slack_max $guard_ps] 1]

  # Candidates
  set hold_critical {}
  dict for {mode figures} $hold_before {
    foreach {line name} [lindex $figures 3] {
      dict set hold_critical $name 1
    }
  }
  set counts [dict create lvt 0 clock 0 physical 0 dont_touch 0 hold 0 near_critical 0 twin 0 candidates 0]
  set mismatched {}
  set candidates {}
  foreach inst [sta::network_leaf_instances] {
    set name [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_L $name]} {
      continue
    }
    dict incr counts lvt
    if {[dict exists $clock_cells [get_full_name $inst]] || [string match ICG* $name]} {
      dict incr counts clock
    } elseif {[regexp {^(TIE|TAPCELL|FILLER|DECAP)} $name]} {
      dict incr counts physical
    } elseif {[[sta::sta_to_db_inst $inst] isDoNotTouch]} {
      dict incr counts dont_touch
    } elseif {[dict exists $hold_critical [get_full_name $inst]]} {
      dict incr counts hold
    } elseif {[dict exists $near_critical $inst]} {
      dict incr counts near_critical
    } elseif {![dict get $twins $name]} {
      dict incr counts twin
      dict incr mismatched $name
    } else {
      dict incr counts candidates
      lappend candidates $inst
    }
  }
  puts "eco: $counts"
  flush stdout


  # Every candidate at once. Back to LVT goes each cell whose worst path then misses the guard.
  set leakage_lvt {}
  foreach inst $candidates {
    dict set leakage_lvt $inst [lindex [sta::instance_power $inst $scene] 2]
  }
  foreach inst $candidates {
    set_flavour $inst R
  }
  refresh_parasitics
  set retry {}
  foreach inst $candidates {
    if {[cell_slack $inst] < $guard_ps} {
      lappend retry [list $inst [expr {[dict get $leakage_lvt $inst] - [lindex [sta::instance_power $inst $scene] 2]}]]
    }
  }
  foreach item $retry {
    set_flavour [lindex $item 0] L
  }
  refresh_parasitics
  set bulk [expr {[llength $candidates] - [llength $retry]}]
  puts "eco: $bulk cells swapped at once, [llength $retry] to try in rounds"
  flush stdout

  # The rest in rounds, largest saving first. Most paths of these cells can take part of their
  # swaps but not all, so each cell is tried only every few rounds, by its place in the list, and a
  # failure doubles its period. A path's cells are thus tried in ever thinner sets. A cell whose
  # slack is already under the guard is dropped, since further swaps only take slack away.
  set pool [lmap item [lsort -real -decreasing -index 1 $retry] {lindex $item 0}]
  set period {}
  foreach inst $pool {
    dict set period $inst 2
  }
  set rounds 0
  while {$rounds < 16 && [llength $pool]} {
    set waiting {}
    set trial {}
    foreach inst $pool {
      if {[cell_slack $inst] >= $guard_ps} {
        if {([llength $waiting] + $rounds) % [dict get $period $inst] == 0} {
          lappend trial $inst
        }
        lappend waiting $inst
      }
    }
    foreach inst $trial {
      set_flavour $inst R
    }
    refresh_parasitics
    set failing {}
    foreach inst $trial {
      if {[cell_slack $inst] < $guard_ps} {
        lappend failing $inst
      }
    }
    foreach inst $failing {
      set_flavour $inst L
      dict set period $inst [expr {2 * [dict get $period $inst]}]
    }
    refresh_parasitics
    set pool {}
    foreach inst $waiting {
      if {[string match *_L [get_property $inst ref_name]]} {
        lappend pool $inst
      }
    }
    puts "eco: round $rounds, [llength $trial] tried, [expr {[llength $trial] - [llength $failing]}] kept,\
      [llength $pool] left"
    flush stdout
    incr rounds
  }

  # Side effects. A twin loads its drivers and its clock leaf a little differently, and the timer
  # merges its slower output slew into every arc of the cells it drives, so paths that were not
  # checked above move too. Before the cells around paths under the guard were kept, the old worst
  # path lost 6.5 ps that way on the globally routed database. Swaps on paths below the guard go
  # back, and so do the swaps around any path below the old worst slack, one level of nets further
  # out each round, a few rounds at most.
  lassign [lmap value $setup_before {format %.2f $value}] wns_before tns_before
  for {set round 0} {$round < 5} {incr round} {
    set undo {}
    foreach inst $candidates {
      if {[string match *_R [get_property $inst ref_name]] && [cell_slack $inst] < $guard_ps} {
        dict set undo $inst 1
      }
    }
    lassign [setup_figures] wns tns
    if {$wns < $wns_before || $tns < $tns_before} {
      set path_ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
        -slack_max [expr {max($wns_before, 0.0)}]]
      foreach inst [dict keys [path_neighbours $path_ends [expr {$round + 1}]]] {
        if {[dict exists $leakage_lvt $inst] && [string match *_R [get_property $inst ref_name]]} {
          dict set undo $inst 1
        }
      }
    }
    if {![dict size $undo] && $wns >= $wns_before && $tns >= $tns_before} {
      break
    }
    puts "eco: side effects, round $round: [dict size $undo] cells back to LVT"
    foreach inst [dict keys $undo] {
      set_flavour $inst L
    }
    refresh_parasitics
  }
  lassign [setup_figures] wns tns
  puts [format "eco: SS setup in this session WNS %.2f ps, TNS %.2f ps" $wns $tns]

  set swapped {}
  foreach inst $candidates {
    if {[string match *_R [get_property $inst ref_name]]} {
      dict incr swapped [regsub {_R$} [get_property $inst ref_name] _L]
    }
  }
  set leakage_after [leakage_figures after]
  stage_save 5_eco

  lassign [timing_session $build_dir/5_eco_leakage.odb slow func after] wns_after tns_after
  set hold_after {}
  foreach mode {func shift} {
    dict set hold_after $mode [timing_session $build_dir/5_eco_leakage.odb fast $mode after]
  }

  # Summary
  set handle [open $report_dir/eco_leakage.txt w]
  puts $handle "Leakage at SS, mW           before     after"
  foreach group {Sequential Combinational Clock Cells Macro} {
    puts $handle [format "  %-22s %9.4f %9.4f" [dict get {Sequential sequential Combinational combinational
      Clock clock Cells "standard cells" Macro SRAMs} $group] [dict get $leakage_before $group] \
      [dict get $leakage_after $group]]
  }
  puts $handle [format "SS setup WNS %.2f to %.2f ps, TNS %.2f to %.2f ps, guard %.0f ps" \
    $wns_before $wns_after $tns_before $tns_after $guard_ps]
  foreach mode {func shift} {
    lassign [dict get $hold_before $mode] wns tns count
    lassign [dict get $hold_after $mode] wns_new tns_new count_new
    puts $handle [format "FF hold, %-5s WNS %.2f to %.2f ps, TNS %.2f to %.2f ps, violations %d to %d" \
      $mode $wns $wns_new $tns $tns_new $count $count_new]
  }
  puts $handle "LVT cells [dict get $counts lvt]: clock network [dict get $counts clock],\
    tie, tap and fill [dict get $counts physical], dont_touch [dict get $counts dont_touch],\
    registers short of FF hold slack [dict get $counts hold],\
    next to a path under the guard [dict get $counts near_critical],\
    twin differs [dict get $counts twin], candidates [dict get $counts candidates]"
  dict for {name count} $mismatched {
    puts $handle "  twin differs: $name ($count cells)"
  }
  set total 0
  foreach count [dict values $swapped] {
    incr total $count
  }
  puts $handle "Swapped to RVT: $total, $bulk at once and [expr {$total - $bulk}] in $rounds rounds, after side effects"
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $swapped] {
    puts $handle [format "  %-24s %6d" [regsub {_ASAP7_75t_L$} $name {}] $count]
  }
  puts $handle "Run time [expr {[clock seconds] - $started}] s"
  close $handle

  # SS setup that got worse fails the step and sets its database aside, and so does FF hold that
  # the swap took below zero or further below. A register swap lowers the mean clock arrival that
  # the port budgets refer to, by 0.2 ps on the globally routed database, so hold violations on
  # port paths fail the step even when no swap is near them. Hold is best repaired first.
  if {$wns_after < $wns_before || $tns_after < $tns_before} {
    file rename -force $build_dir/5_eco_leakage.odb $build_dir/5_eco_leakage_failed.odb
    error [format "eco: SS setup got worse, WNS %.2f to %.2f ps, TNS %.2f to %.2f ps" \
      $wns_before $wns_after $tns_before $tns_after]
  }
  foreach mode {func shift} {
    lassign [dict get $hold_before $mode] wns tns
    lassign [dict get $hold_after $mode] wns_new tns_new
    if {$wns_new < 0 && ($wns_new < $wns || $tns_new < $tns)} {
      file rename -force $build_dir/5_eco_leakage.odb $build_dir/5_eco_leakage_failed.odb
      error "eco: FF hold in $mode mode went from WNS $wns ps, TNS $tns ps to WNS $wns_new ps, TNS $tns_new ps;\
        see $report_dir/eco_leakage.txt"
    }
  }
  exit
}

error "eco_leakage: ECO_STEP is $step, not leakage or timing"
