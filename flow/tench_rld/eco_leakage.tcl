# Leakage-recovery ECO on the released tench_rld (release 1.1): each LVT logic cell becomes its RVT twin
# where the setup slack at SS in func mode keeps a guard. The ASAP7 L and R masters have the same size,
# pins and pin shapes (their LEF macros differ only in the Vt layers), so no cell moves and no wire changes.
#
# ECO_STEP=swap (the default) reads the block's 6_final.odb and its SS parasitics from the block's build
# folder (LEAKAGE_BLOCK_DIR, default build/tench_rld), swaps, checks the electrical limits, writes
# $build_dir/5_leakage.odb (BUILD_DIR is the ECO's own folder), then times hold at FF in both modes and
# setup in shift mode at SS on both databases, each in a session of its own, and stops if hold falls
# below release 1.0's or setup below the guard.
# ECO_STEP=time is that timing session: LEAKAGE_ODB, LEAKAGE_SPEF, LEAKAGE_MODE (func, shift),
# LEAKAGE_CORNER (slow, fast) and LEAKAGE_OUT.

source flow/tench_rld/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}

if {[info exists ::env(THREAD_COUNT)]} {
  set thread_count $::env(THREAD_COUNT)
}
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "swap"}]
set block_dir [expr {[info exists ::env(LEAKAGE_BLOCK_DIR)] ? $::env(LEAKAGE_BLOCK_DIR) : "build/$design"}]

# Guard: a cell is swapped only while every setup path at SS keeps at least this slack. The target is
# +20 ps at SS in every mode; the 5 ps above it cover differences between this session's timing and
# sign-off's own extraction. Of the 65,416 candidates only 629 lie on paths with less than 75 ps, so
# the guard costs little; the slack histogram is in reports/leakage_eco.txt.
set guard_ps 25.0

# Slack thresholds of the rounds, in ps: each round swaps every candidate whose worst path has at least
# this slack. RVT cells are about 26% slower than LVT at SS (INVx1 and BUFx2 tables), so a path with
# 250 ps or more can mostly go RVT at once. In the trial, rounds below 70 ps reverted as many cells as
# they swapped, so the rounds end there.
set thresholds {400 300 250 210 180 160 140 125 110 100 90 80 70}

# The share of a swapped cell's delay that reverting it to LVT recovers: 1 - 1/1.26
set revert_gain 0.21

# Sessions with one corner loaded, since aclk's latency through its divider mixes corners when two are
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212

proc ps {seconds} { sta::time_sta_ui $seconds }

# Setup paths that the guard judges
proc setup_paths {slack_max {count 1000000}} {
  find_timing_paths -path_delay max -slack_max $slack_max -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack
}

proc setup_wns {} {
  set paths [setup_paths 1e30 10]
  if {![llength $paths]} {
    error "eco_leakage: no setup path to judge"
  }
  return [get_property [lindex $paths 0] slack]
}

if {$step eq "time"} {
  set corners [list $::env(LEAKAGE_CORNER)]
  if {$::env(LEAKAGE_MODE) eq "shift"} {
    set ::env(SDC_FILE) constraints/shift.sdc
  }
  stage_open $::env(LEAKAGE_ODB)
  set ::clock_tree_built 1
  stage_read_sdc
  read_spef -corner $::env(LEAKAGE_CORNER) $::env(LEAKAGE_SPEF)
  set scene [sta::find_scene $::env(LEAKAGE_CORNER)]
  set handle [open $::env(LEAKAGE_OUT) w]
  puts $handle [format "setup %.3f %.3f hold %.3f %.3f" \
    [setup_wns] [ps [sta::total_negative_slack_scene_cmd $scene max]] \
    [ps [sta::worst_slack_scene $scene min]] [ps [sta::total_negative_slack_scene_cmd $scene min]]]
  close $handle
  exit
}

# Swap session: setup at SS in func mode, with scan_en held low as sign-off holds it
set corners {slow}
stage_open $block_dir/6_final.odb
set ::clock_tree_built 1
stage_read_sdc
read_spef -corner slow $block_dir/views/${design}_SS.spef
set block [ord::get_db_block]
set db [ord::get_db]
set slow [sta::find_scene slow]
proc wns {} { setup_wns }
proc tns {} { ps [sta::total_negative_slack_scene_cmd $::slow max] }

file mkdir $report_dir
set handle [open $report_dir/leakage_eco.txt w]
proc say {text} {
  puts $::handle $text
  flush $::handle
  puts $text
}
say "Source: $block_dir/6_final.odb, parasitics $block_dir/views/${design}_SS.spef"
say [format "before: setup WNS %.2f ps, TNS %.2f ps at SS, func mode" [wns] [tns]]

# Leakage of the standard cells at SS, by report_power's groups, with its default activity
proc leakage_groups {} {
  utl::redirectStringBegin
  report_power -scene slow
  set text [utl::redirectStringEnd]
  set groups {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Total)\s+\S+\s+\S+\s+(\S+)} $line -> group leakage]} {
      dict set groups $group [expr {$leakage * 1e3}]
    }
  }
  if {[dict size $groups] != 5} {
    error "eco_leakage: report_power gave no group rows"
  }
  dict set groups cells [expr {[dict get $groups Total] - [dict get $groups Macro]}]
  return $groups
}
proc say_leakage {label groups} {
  say [format "%s: standard-cell leakage %.4f mW (sequential %.4f, combinational %.4f, clock %.4f), SRAMs %.4f mW" \
    $label [dict get $groups cells] [dict get $groups Sequential] [dict get $groups Combinational] \
    [dict get $groups Clock] [dict get $groups Macro]]
}
set leakage_before [leakage_groups]
say_leakage before $leakage_before

# The database escapes brackets in instance names and the timer does not: cells are keyed by the
# timer's names. The master is swapped in the database, which updates the timer.
proc key {inst} {
  string map {\\ {}} [$inst getName]
}

# The clock tree keeps its masters, so that its insertion delay and skew stay release 1.0's: every
# cell whose output is on a clock network, every driver of a clock net, and the fan-in of the clock select's
# inputs (the aclk divider, the inverter after it and the select's own inverter), which sets aclk's
# source latency while the timer counts it outside the clock network
set keep [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      dict set keep [key [$term getInst]] 1
    }
  }
}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[sta::is_clock $pin]} {
    dict set keep [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set select [get_cells u_clock_reset.u_aclk_mux.u_mux]
if {$select eq ""} {
  error "eco_leakage: there is no clock select u_clock_reset.u_aclk_mux.u_mux"
}
dict set keep [get_full_name $select] 1
foreach cell [get_fanin -to [get_pins -of_objects $select -filter "direction == input"] -flat -only_cells] {
  dict set keep [get_full_name $cell] 1
}
foreach inst [$block getInsts] {
  set name [key $inst]
  if {[string match u_clock_reset.u_aclk_mux.* $name] || [string match u_clock_reset.aclk_divided* $name]} {
    dict set keep $name 1
  }
}

# Candidates: LVT logic cells with an RVT twin of the same footprint. SRAMs, taps, tie cells, fill and
# decap are not touched.
set candidates {}
set skipped [dict create keep 0 physical 0 no_twin 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![string match *_ASAP7_75t_L $name]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP|TIE)} $name]} {
    dict incr skipped physical
    continue
  }
  if {[dict exists $keep [key $inst]]} {
    dict incr skipped keep
    continue
  }
  set twin [$db findMaster [string range $name 0 end-1]R]
  if {$twin eq "NULL"} {
    dict incr skipped no_twin
    continue
  }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    error "eco_leakage: $name and [$twin getName] differ in size"
  }
  lappend candidates $inst
}
say "candidates: [llength $candidates] LVT logic cells; kept: [dict get $skipped keep] clock tree cells,\
  [dict get $skipped physical] tie and physical cells, [dict get $skipped no_twin] without an RVT twin"

# Worst setup slack through a cell, over its signal pins, in ps
proc cell_slack {inst} {
  set worst 1e30
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] && ![$term isOutputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$term getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Histogram of the candidates' slack before the swap, in 25 ps bins
set histogram [dict create]
foreach inst $candidates {
  set slack [cell_slack $inst]
  dict incr histogram [expr {$slack > 1e20 ? "unconstrained" : int(floor($slack / 25.0)) * 25}]
}
say "histogram: candidates by the setup slack of their worst path at SS (bin start in ps, count)"
foreach bin [lsort -real [lsearch -all -inline -not [dict keys $histogram] unconstrained]] {
  say [format "  %5d %6d" $bin [dict get $histogram $bin]]
}
say [format "  %5s %6d" none [expr {[dict exists $histogram unconstrained] ? [dict get $histogram unconstrained] : 0}]]

proc set_flavour {inst flavour} {
  set name [[$inst getMaster] getName]
  if {![$inst swapMaster [[ord::get_db] findMaster [string range $name 0 end-1]$flavour]]} {
    error "eco_leakage: [$inst getName] could not become $flavour"
  }
}

# Rounds
# After each round's swaps, every endpoint below the guard gets back LVT cells from its worst path:
# this round's swaps first, then by the largest delay on the path, until the recovered delay (an
# estimate) covers 1.2 times the miss. Reverted cells stay LVT.
set swapped [dict create]
set blocked [dict create]
say "rounds: threshold ps, swapped in the round, reverted, swapped in all, setup WNS ps"
foreach threshold $thresholds {
  set batch [dict create]
  foreach inst $candidates {
    set name [key $inst]
    if {[dict exists $swapped $name] || [dict exists $blocked $name]} continue
    if {[cell_slack $inst] >= $threshold} {
      dict set batch $name $inst
    }
  }
  dict for {name inst} $batch {
    set_flavour $inst R
    dict set swapped $name $inst
  }
  set reverted 0
  for {set pass 0} {$pass < 12 && [wns] < $guard_ps} {incr pass} {
    set ends [setup_paths $guard_ps]
    set count 0
    foreach end $ends {
      set need [expr {$guard_ps - [get_property $end slack]}]
      set points [get_property $end points]
      set cells {}
      set previous_arrival 0
      set previous_inst ""
      foreach point $points {
        set arrival [get_property $point arrival]
        set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
        if {$previous_inst eq $name && [dict exists $swapped $name]} {
          lappend cells [list $name [expr {$arrival - $previous_arrival}] [dict exists $batch $name]]
        }
        set previous_arrival $arrival
        set previous_inst $name
      }
      # The launch flop's clock-to-output and the capture flop's setup time, with estimated delays
      foreach point [list [lindex $points 0] [lindex $points end]] delay {40 10} {
        set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
        if {[dict exists $swapped $name] && [lsearch -index 0 $cells $name] < 0} {
          lappend cells [list $name $delay [dict exists $batch $name]]
        }
      }
      set recovered 0
      foreach cell [lsort -integer -decreasing -index 2 [lsort -real -decreasing -index 1 $cells]] {
        if {$recovered >= 1.2 * $need} break
        lassign $cell name delay
        if {![dict exists $swapped $name]} continue
        set_flavour [dict get $swapped $name] L
        dict unset swapped $name
        dict set blocked $name 1
        set recovered [expr {$recovered + $revert_gain * $delay}]
        incr count
      }
    }
    incr reverted $count
    if {$count == 0} break
  }
  say [format "  %4d %6d %6d %6d %8.2f" $threshold [dict size $batch] $reverted [dict size $swapped] [wns]]
}
if {[wns] < $guard_ps} {
  error [format "eco_leakage: setup WNS %.2f ps is below the guard of %.0f ps after the rounds" [wns] $guard_ps]
}

# Slew, capacitance and fanout limits at SS: a swapped cell that drives a pin over its limit goes back
proc limit_report {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow
  return [utl::redirectStringEnd]
}
for {set pass 0} {$pass < 5} {incr pass} {
  set report [limit_report]
  set count 0
  foreach line [split $report "\n"] {
    set word [lindex $line 0]
    if {$word eq "" || ![regexp {/} $word]} continue
    set pin [get_pins -quiet $word]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      if {[dict exists $swapped $name]} {
        set_flavour [dict get $swapped $name] L
        dict unset swapped $name
        dict set blocked $name 1
        incr count
      }
    }
  }
  say "electrical limits, pass $pass: [expr {[string trim $report] eq "" ? "no violation" : "violations found"}], $count drivers reverted"
  if {$count == 0} break
}
if {[string trim [limit_report]] ne ""} {
  say [limit_report]
  error "eco_leakage: slew, capacitance or fanout limits are broken after the swap"
}
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -scenes slow
say "worst electrical checks at SS after the swap:\n[utl::redirectStringEnd]"

# Result of the swap session
set leakage_after [leakage_groups]
say_leakage after $leakage_after
say [format "after: setup WNS %.2f ps, TNS %.2f ps at SS, func mode" [wns] [tns]]
say [format "swapped: %d cells to RVT, %.1f%% less standard-cell leakage at SS (default activity)" \
  [dict size $swapped] [expr {100.0 * (1.0 - [dict get $leakage_after cells] / [dict get $leakage_before cells])}]]
set list_handle [open $report_dir/leakage_swaps.txt w]
puts $list_handle "# Cells swapped from LVT to RVT by flow/tench_rld/eco_leakage.tcl, one instance a line"
foreach name [lsort [dict keys $swapped]] {
  puts $list_handle $name
}
close $list_handle
stage_save 5_leakage

# Hold at FF in both modes and setup at SS in shift mode, before and after, one session each. The
# target for hold is release 1.0's, so a swap may take a little hold from a path that has more.
set hold_floor_ps {func 5.629 shift 4.331}
set sessions {}
foreach {mode corner spef} {func fast FF shift fast FF shift slow SS} {
  foreach side {before after} {
    set odb [expr {$side eq "before" ? "$block_dir/6_final.odb" : "$build_dir/5_leakage.odb"}]
    set out $build_dir/objects/leakage_time_${side}_${mode}_$corner.txt
    file mkdir $build_dir/objects
    file delete $out
    set log $build_dir/logs/leakage_time_${side}_${mode}_$corner.log
    lappend sessions [list $side $mode $corner $out $log \
      [exec env ECO_STEP=time LEAKAGE_ODB=$odb LEAKAGE_SPEF=$block_dir/views/${design}_$spef.spef \
         LEAKAGE_MODE=$mode LEAKAGE_CORNER=$corner LEAKAGE_OUT=$out THREAD_COUNT=2 \
         openroad -no_init -exit [info script] >& $log &]]
  }
}
# A session has ended when its process is gone or a zombie
proc running {pid} {
  if {[catch {open /proc/$pid/stat} stream]} {
    return 0
  }
  set state [lindex [split [read $stream] " "] 2]
  close $stream
  return [expr {$state ne "Z"}]
}
set waited 0
while {1} {
  set running 0
  foreach session $sessions {
    incr running [running [lindex $session 5]]
  }
  if {$running == 0} break
  after 5000
  if {[incr waited 5] > 3600} {
    error "eco_leakage: the timing sessions did not end within an hour"
  }
}
set failed {}
foreach session $sessions {
  lassign $session side mode corner out log
  if {![file exists $out]} {
    error "eco_leakage: the $side $mode $corner timing session wrote nothing, log in $log"
  }
  set stream [open $out]
  lassign [read $stream] - setup setup_tns - hold hold_tns
  close $stream
  dict set timing $side,$mode,$corner [list $setup $hold]
}
say "timing, one session each (ps): mode corner, setup WNS before and after, hold WNS before and after"
foreach {mode corner} {func fast shift fast shift slow} {
  lassign [dict get $timing before,$mode,$corner] setup_before hold_before
  lassign [dict get $timing after,$mode,$corner] setup_after hold_after
  say [format "  %-5s %-4s %9.2f %9.2f %7.2f %7.2f" $mode $corner $setup_before $setup_after $hold_before $hold_after]
  if {$corner eq "fast" && $hold_after < [dict get $hold_floor_ps $mode]} {
    lappend failed "hold at FF in $mode mode fell from $hold_before to $hold_after ps, below [dict get $hold_floor_ps $mode] ps"
  }
  if {$corner eq "slow" && $setup_after < $guard_ps} {
    lappend failed "setup at SS in $mode mode is $setup_after ps, below the guard"
  }
}
close $handle
if {[llength $failed]} {
  error "eco_leakage: [join $failed {; }]"
}
