# Hand-off views of tench_rld for one corner a session (VIEW_CORNER=SS, TT or FF), and the shift
# mode's constraints in a session of their own (VIEW_CORNER=shift)

source flow/tench_rld/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}

if {[info exists ::env(THREAD_COUNT)]} {
  set thread_count $::env(THREAD_COUNT)
}

# One corner loaded. With several, every view gets the slow corner's clock-to-output, which hides
# hold at the top.
set view_mode [expr {$::env(VIEW_CORNER) eq "shift" ? "shift" : "func"}]
set view_corner [expr {$view_mode eq "shift" ? "SS" : $::env(VIEW_CORNER)}]
set corner_name [dict get {SS slow TT typical FF fast} $view_corner]
set corners [list $corner_name]
dict set corner_lists typical TC_NLDM_LIB_FILES_T

set view_dir $build_dir/views
file mkdir $view_dir

# The mode's SDC without set_driving_cell, since write_timing_model would count the clock port's
# driver into every arc, and the chip's own cells drive the ports
set handle [open [expr {$view_mode eq "shift" ? "constraints/shift.sdc" : $::env(SDC_FILE)}]]
set sdc_lines [split [read $handle] "\n"]
close $handle
file mkdir $build_dir/objects
set view_sdc $build_dir/objects/${view_mode}_no_driver_${view_corner}.sdc
set handle [open $view_sdc w]
foreach line $sdc_lines {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $handle $line
  }
}
close $handle
set ::env(SDC_FILE) $view_sdc

stage_open $build_dir/6_final.odb
set ::clock_tree_built 1
stage_read_sdc
if {$view_mode eq "shift"} {
  write_sdc $view_dir/${design}_shift.sdc
  exit
}
set hold_cycles [expr {$shift_period_cycles - 1}]
set_multicycle_path -setup $shift_period_cycles -from [get_ports scan_en]
set_multicycle_path -hold $hold_cycles -from [get_ports scan_en]

# The platform has one extraction model, so each corner's SPEF is the same extraction under its own name.
# VIEW_SPEF names a SPEF to hand off instead, for a database that has no detailed routing yet.
if {[info exists ::env(VIEW_SPEF)]} {
  file copy -force $::env(VIEW_SPEF) $view_dir/${design}_${view_corner}.spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $view_dir/${design}_${view_corner}.spef
}
read_spef -corner $corner_name $view_dir/${design}_${view_corner}.spef

# Timing of the routed block at this corner, and its clocks: insertion delay and skew over every
# register and SRAM clock pin (the divider flop aside), and the worst clock slew at a register
set scene [sta::find_scene $corner_name]
set handle [open $report_dir/views_timing_${view_corner}.txt w]
puts $handle [format "%s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $view_corner \
  [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
  [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
set latencies [::clock_arrival::latencies]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins [$inst getName]/clk]
    dict for {clock times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict set latencies $clock $pin $times
    }
  }
}
dict for {clock pins} $latencies {
  set values {}
  dict for {pin times} $pins {
    if {![string match {u_clock_reset.aclk_divided*} [get_full_name $pin]]} {
      lappend values [expr {[dict get $times $corner_name] * 1e12}]
    }
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $handle [format "%s %-4s pins %5d  insertion min %6.1f  max %6.1f  mean %6.1f ps  skew %6.1f ps" $view_corner \
    $clock [llength $values] $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]]
}
set slew 0.0
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max($slew, [$vertex slew rise max], [$vertex slew fall max])}]
}
puts $handle [format "%s worst register clock pin slew %.1f ps" $view_corner [expr {$slew * 1e12}]]
close $handle

# OpenSTA reduces each net's parasitics once, at the first timing after read_spef, and keeps them
# when a port load changes. write_timing_model takes the SDC loads away and adds its table loads
# on top, so with the reduction above the outputs would count the SDC load twice (about 12 ps at
# 4 fF). Reading the SPEF again has the nets reduced without those loads.
read_spef -corner $corner_name $view_dir/${design}_${view_corner}.spef
write_timing_model -scene $corner_name -library_name ${design}_${view_corner} -cell_name $design \
  $view_dir/${design}_${view_corner}.lib

# Abstract, constraints and netlist do not depend on the corner, so the slow session writes them
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_sdc $view_dir/${design}_func.sdc
  file copy -force $build_dir/6_final.v $view_dir/$design.v
}

# AXI port arcs
# write_timing_model relates a port only to clocks defined on ports, and aclk is generated inside at
# the clock select, so every s_axi_* pin comes out without arcs. We time these ports against clk and
# add their arcs to the cell it wrote. Each aclk edge is launched by a rising clk edge through the
# divider flop, so every arc refers to the clk rising edge on which its aclk edge occurs.
# The constraints are changed below as write_timing_model changes them (no derates, no port budgets,
# no uncertainty), so this step must stay after everything else the session writes.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set_cmd_units -time ps -capacitance fF
set clock_period [expr {[get_property [get_clocks clk] period] * 1e-12}]

set axi_inputs {}
set axi_outputs {}
foreach port [get_ports s_axi_*] {
  if {[get_property $port direction] eq "input"} {
    lappend axi_inputs $port
  } else {
    lappend axi_outputs $port
  }
}

# Other inputs into aclk registers
# The slave samples rst_n itself, so rst_n reaches aclk registers as well as clk ones, and the model's
# arcs for it cover only the clk ones. Such an input is timed here like the AXI inputs, and its arcs
# replace the model's. Its budget is on clk, so the zero delay replaces the budget here. The scan ports
# keep the model's arcs.
set aclk_data_pins [all_registers -clock aclk -data_pins]
set replaced_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name eq "clk" || [string match s_axi_* $name] || [string match scan_* $name]} continue
  if {[llength [find_timing_paths -from $port -to $aclk_data_pins -path_delay max -group_path_count 1]]} {
    lappend replaced_inputs $port
  }
}
set replaced_names [lmap port $replaced_inputs {get_full_name $port}]

# Inputs
# A zero delay from an ideal clk edge is added beside each budget, which sdc.tcl does not let us
# replace. Every capture edge reached from clk lies one clk period later, so the setup requirement
# is the period less the slack of that launch, and the hold requirement its negative hold slack.
# An input that reaches no check (the unused address and strobe bits) still shows a finite slack
# against a required time of zero, so it is left out. Those inputs are found before find_requireds,
# because a find_timing_paths call after it left every required time read below at zero.
set timed_inputs {}
foreach port $axi_inputs {
  if {[llength [find_timing_paths -from $port -path_delay min_max -group_path_count 1]]} {
    lappend timed_inputs $port
  }
}
foreach port $timed_inputs {
  set_input_delay -add_delay 0 -clock clk $port
}
foreach port $replaced_inputs {
  set_input_delay 0 -clock clk $port
}
set timed_inputs [concat $timed_inputs $replaced_inputs]
sta::find_requireds
set arcs {}
foreach port $timed_inputs {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  foreach {side type} {min hold_rising max setup_rising} {
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set slack [$path slack]
        if {![regexp {^\S+ \S+ [v^](min|max) clk \^ .* input } [$path tag]] || abs($slack) > 1e-6} continue
        set value [expr {($side eq "max" ? $clock_period - $slack : -$slack) * 1e12}]
        if {[dict exists $arcs $name $type $rf]} {
          set value [expr {max($value, [dict get $arcs $name $type $rf])}]
        }
        dict set arcs $name $type $rf $value
      }
      $paths finish
    }
  }
}

# Outputs
# write_timing_model gives each output one table per edge, from its latest path. The earliest
# clock-to-output is 6 to 21 ps shorter, mostly on the clock tree, because the kit's pin
# capacitance ranges give the min analysis smaller loads. So each corner gets a second view,
# tench_rld_CORNER_early.lib, for min analysis (read_liberty -min), whose output tables come from
# the earliest paths. The AXI outputs, which the model leaves out, get both here.
# Arrivals that start at an input port belong to the budgets, not to the block.
# The SPEF is read again after each load, for the reason given at write_timing_model.
set outputs [all_outputs]
set axi_output_names [lmap port $axi_outputs {get_full_name $port}]
set output_loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}
set early {}
foreach load $output_loads {
  set_load $load $outputs
  read_spef -corner $corner_name $view_dir/${design}_${view_corner}.spef
  sta::find_requireds
  foreach port $outputs {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    foreach side {max min} {
      foreach rf {rise fall} {
        set found {}
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          set tag [$path tag]
          if {[string match "* input *" $tag]} continue
          if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } $tag -> clock mark]} {
            error "views: unexpected tag at $name: $tag"
          }
          set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
          if {abs(fmod($edge_time + $clock_period / 2, $clock_period) - $clock_period / 2) > 1e-15} {
            error "views: $name is launched by a $clock edge that is no rising edge of clk"
          }
          set arrival [expr {([$path arrival] - $edge_time) * 1e12}]
          if {$found eq "" || ($side eq "max" ? $arrival > $found : $arrival < $found)} {
            set found $arrival
          }
        }
        $paths finish
        if {$found eq ""} continue
        set entry [list $found [expr {[$vertex slew $rf $side] * 1e12}]]
        if {$side eq "min"} {
          dict set early $name $rf [concat [expr {[dict exists $early $name $rf] ? [dict get $early $name $rf] : {}}] [list $entry]]
        } elseif {$name in $axi_output_names} {
          set entries [expr {[dict exists $arcs $name rising_edge $rf] ? [dict get $arcs $name rising_edge $rf] : {}}]
          lappend entries $entry
          dict set arcs $name rising_edge $rf $entries
        }
      }
    }
  }
}

# Timing groups in the form write_timing_model uses, added inside each pin group
proc constraint_group {indent type values} {
  set text "$indent  timing() \{\n$indent    related_pin : \"clk\";\n$indent    timing_type : $type;\n"
  foreach rf {rise fall} {
    if {[dict exists $values $rf]} {
      append text "$indent    ${rf}_constraint(scalar) \{\n$indent      values(\"[format %.5f [dict get $values $rf]]\");\n$indent    \}\n"
    }
  }
  return "$text$indent  \}"
}

proc edge_group {indent template loads values} {
  set index [join [lmap load $loads {format %.5f $load}] ",  "]
  set text "$indent  timing() \{\n$indent    related_pin : \"clk\";\n$indent    timing_type : rising_edge;\n"
  foreach rf {rise fall} {
    if {![dict exists $values $rf]} continue
    if {[llength [dict get $values $rf]] != [llength $loads]} {
      error "views: the $rf arrivals of an AXI output miss some loads"
    }
    foreach {table position} [list cell_$rf 0 ${rf}_transition 1] {
      set numbers [join [lmap entry [dict get $values $rf] {format %.5f [lindex $entry $position]}] ","]
      append text "$indent    $table\($template\) \{\n$indent      index_1(\"$index\");\n$indent      values(\"$numbers\");\n$indent    \}\n"
    }
  }
  return "$text$indent  \}"
}

set lib_file $view_dir/${design}_${view_corner}.lib
set handle [open $lib_file]
set text [read $handle]
close $handle
if {![regexp {lu_table_template\((\w+)\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\)} $text -> template index]} {
  error "views: $lib_file has no load table template"
}
if {[lmap value [split $index ,] {format %.5f [string trim $value]}] ne [lmap load $output_loads {format %.5f $load}]} {
  error "views: the table template's loads ($index) differ from $output_loads"
}
# The early view is the same model with each output's clock-to-output tables taken from its
# earliest paths. Each line goes to both files, except the model's own rising_edge groups, which
# stay in the late view only.
set pins [lsort -unique [concat [dict keys $arcs] [dict keys $early]]]
set late_lines {}
set early_lines {}
set pin ""
set group {}
set added 0
foreach line [split $text "\n"] {
  if {[regexp {^library \((\w+)\) \{$} $line -> library]} {
    lappend late_lines $line
    lappend early_lines "library (${library}_early) \{"
    continue
  }
  if {[regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent name] && $name in $pins} {
    set pin $name
    set pin_indent $indent
  } elseif {$pin ne "" && $line eq "$pin_indent  timing() \{"} {
    set group [list $line]
    continue
  } elseif {[llength $group]} {
    lappend group $line
    if {$line eq "$pin_indent  \}"} {
      set text_group [join $group "\n"]
      set group {}
      regexp {timing_type : (\w+);} $text_group -> type
      if {$pin in $replaced_names} {
        if {$type ni {setup_rising hold_rising}} {
          error "views: $pin has a $type arc in $lib_file, which the timing above does not replace"
        }
        continue
      }
      if {[dict exists $arcs $pin $type]} {
        error "views: $pin already has a $type arc in $lib_file"
      }
      lappend late_lines $text_group
      if {!($type eq "rising_edge" && [dict exists $early $pin])} {
        lappend early_lines $text_group
      }
    }
    continue
  } elseif {$pin ne "" && $line eq "$pin_indent\}"} {
    if {[dict exists $arcs $pin]} {
      dict for {type values} [dict get $arcs $pin] {
        if {$type eq "rising_edge"} {
          lappend late_lines [edge_group $pin_indent $template $output_loads $values]
        } else {
          set constraint [constraint_group $pin_indent $type $values]
          lappend late_lines $constraint
          lappend early_lines $constraint
        }
      }
    }
    if {[dict exists $early $pin]} {
      lappend early_lines [edge_group $pin_indent $template $output_loads [dict get $early $pin]]
    }
    incr added
    set pin ""
  }
  lappend late_lines $line
  lappend early_lines $line
}
if {$added != [llength $pins]} {
  error "views: found $added of the [llength $pins] pins with added arcs in $lib_file"
}
set handle [open $lib_file w]
puts -nonewline $handle [join $late_lines "\n"]
close $handle
set handle [open $view_dir/${design}_${view_corner}_early.lib w]
puts -nonewline $handle [join $early_lines "\n"]
close $handle

# Count of AXI ports with arcs, beside the block's timing
set timed {input 0 output 0}
foreach port [concat $axi_inputs $axi_outputs] {
  if {[dict exists $arcs [get_full_name $port]]} {
    dict incr timed [get_property $port direction]
  }
}
set handle [open $report_dir/views_timing_${view_corner}.txt a]
puts $handle [format "%s AXI ports with arcs: inputs %d of %d, outputs %d of %d" $view_corner \
  [dict get $timed input] [llength $axi_inputs] [dict get $timed output] [llength $axi_outputs]]
puts $handle [format "%s outputs with an earliest clock-to-output arc: %d of %d" $view_corner \
  [dict size $early] [llength $outputs]]
close $handle
