# Liberty views of tench_rld against the routed block's own port timing, at SS, TT and FF

set tolerance_ps 10.0
set listed_ports 10

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set corners [setting LIBERTY_CORNERS {SS TT FF}]
set database [setting LIBERTY_ODB build/tench_rld/6_final.odb]
set spef_pattern [setting LIBERTY_SPEF build/tench_rld/views/tench_rld_CORNER.spef]
set view_pattern [setting LIBERTY_VIEW build/tench_rld/views/tench_rld_CORNER.lib]
set early_pattern [setting LIBERTY_EARLY_VIEW build/tench_rld/views/tench_rld_CORNER_early.lib]
set sdc [setting LIBERTY_SDC constraints/func.sdc]
set build [setting LIBERTY_BUILD build/checks/liberty]

# Boundary
# Both sides are timed at the pins, from an ideal clock edge at clk, with zero port delays, ideal input
# edges and the same loads. A view written with driving cells in its SDC counts their delay into its arcs,
# so that the top would count it twice, and it shows here as an offset.
# The AXI ports are timed against clk as well, since the view relates them to the clk edge on which aclk
# rises. A delay against aclk would start at aclk's own source (the clock select), about a hundred
# picoseconds after that edge. Every aclk edge lies on a rising clk edge, so the clk period is the setup
# relationship in both domains.
set input_slew_ps 0
set loads_ff {s_axi_* 8 * 4}

proc port_setting {table port} {
    foreach {pattern value} $table {
        if {[string match $pattern $port]} {
            return $value
        }
    }
}

proc read_figures {file} {
    set figures {}
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
        if {[llength $line] == 3} {
            dict set figures [lindex $line 0] [lindex $line 1] [lindex $line 2]
        }
    }
    close $stream
    return $figures
}

# Sessions
# The flat block and its view are timed in sessions of their own, one corner each, and each writes its
# figures to a file that this first session compares.
if {![info exists ::env(LIBERTY_SESSION)]} {
    file mkdir $build
    set failed 0
    foreach corner $corners {
        puts "$corner"
        set view [string map [list CORNER $corner] $view_pattern]
        set early_view [string map [list CORNER $corner] $early_pattern]
        set spef [string map [list CORNER $corner] $spef_pattern]
        set missing {}
        foreach file [list $database $spef $view $early_view] {
            if {![file exists $file]} {
                lappend missing $file
            }
        }
        if {[llength $missing]} {
            puts "  FAIL missing [join $missing {, }]"
            set failed 1
            continue
        }

        set figures {}
        foreach side {flat view} {
            set ::env(LIBERTY_SESSION) $side/$corner
            set base $build/${side}_$corner
            file delete $base.txt
            set tool [expr {$side eq "flat" ? "openroad -threads 2" : "sta"}]
            if {[catch {exec {*}$tool -no_init -exit [info script] >& $base.log}] || ![file exists $base.txt]} {
                puts "  FAIL the $side session stopped, log in $base.log"
                set failed 1
                continue
            }
            dict set figures $side [read_figures $base.txt]
        }
        if {[dict size $figures] != 2} continue

        # Compare
        set flat [dict get $figures flat]
        set view [dict get $figures view]
        set worst {}
        set off {}
        set missing {}
        set compared 0
        dict for {port kinds} $flat {
            dict for {kind value} $kinds {
                set model none
                if {[dict exists $view $port $kind]} {
                    set model [dict get $view $port $kind]
                }
                if {$value eq "none" && $model eq "none"} continue
                if {$value eq "none"} {
                    dict lappend missing "$kind: ports untimed in the block have an arc in the view" $port
                    continue
                }
                if {$model eq "none"} {
                    dict lappend missing "$kind: ports timed in the block have no arc in the view" $port
                    continue
                }
                set difference [expr {$model - $value}]
                if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
                    dict set worst $kind [list $difference $port $value $model]
                }
                incr compared
                if {abs($difference) > $tolerance_ps} {
                    lappend off [list [expr {abs($difference)}] [format "%s %s: block %.1f ps, view %.1f ps, %+.1f ps" \
                        $port $kind $value $model $difference]]
                }
            }
        }
        puts "  $compared arcs compared, [llength $off] off by more than $tolerance_ps ps"
        foreach kind {setup hold output_max output_min} {
            if {[dict exists $worst $kind]} {
                lassign [dict get $worst $kind] difference port value model
                puts [format "  worst %-10s %+7.1f ps at %s (block %.1f, view %.1f)" $kind $difference $port $value $model]
            }
        }
        foreach problem [lrange [lsort -real -decreasing -index 0 $off] 0 [expr {$listed_ports - 1}]] {
            puts "  FAIL [lindex $problem 1]"
        }
        if {[llength $off] > $listed_ports} {
            puts "  FAIL [expr {[llength $off] - $listed_ports}] more arcs are off"
        }
        dict for {problem ports} $missing {
            set shown [lrange [lsort -dictionary $ports] 0 5]
            puts "  FAIL $problem ([llength $ports]): [join $shown {, }][expr {[llength $ports] > 6 ? {, ...} : {}}]"
        }
        if {[llength $off] || [dict size $missing] || $compared == 0} {
            set failed 1
        }
    }
    if {$failed} {
        puts "check_liberty: FAIL"
        exit 1
    }
    puts "check_liberty: pass, every view within $tolerance_ps ps of the block"
    exit 0
}

# One side at one corner
lassign [split $::env(LIBERTY_SESSION) /] side corner
source flow/tench_rld/setup.tcl
source flow/lib/kit.tcl
source scripts/clock_constraints.tcl
dict set corner_lists typical TC_NLDM_LIB_FILES_T
set corners [list [dict get {SS slow TT typical FF fast} $corner]]
kit_read_liberty
set_cmd_units -time ps -capacitance fF

if {$side eq "flat"} {
    set_thread_count 2
    read_db $database
    kit_settings
    read_spef [string map [list CORNER $corner] $spef_pattern]

    read_clock_constraints $sdc $build/${side}_${corner}_clocks.sdc
} else {
    # The late view times setup and the latest outputs, the early view hold and the earliest outputs
    set view [string map [list CORNER $corner] $view_pattern]
    read_liberty -max $view
    read_liberty -min [string map [list CORNER $corner] $early_pattern]
    set cell [get_lib_cells tench_rld_$corner/tench_rld]
    if {[llength $cell] != 1} {
        error "$view has no cell tench_rld in a library tench_rld_$corner"
    }

    # A top with one copy of the view, every pin on a port of its own name
    set buses {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        if {$name in {VDD VSS}} continue
        set direction [get_property $pin direction]
        if {[regexp {^(\w+)\[([0-9]+)\]$} $name -> base bit]} {
            set high [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]
            dict set buses $base [list $direction $high]
        } elseif {![dict exists $buses $name]} {
            dict set buses $name [list $direction -1]
        }
    }
    set ports {}
    set connections {}
    dict for {name entry} $buses {
        lassign $entry direction high
        lappend ports "  [expr {$direction eq {output} ? {output} : {input}}] [expr {$high >= 0 ? "\[$high:0\] " : {}}]$name"
        lappend connections "    .$name\($name\)"
    }
    set top $build/${side}_${corner}_top.v
    set stream [open $top w]
    puts $stream "module tench_rld_view_top (\n[join $ports ",\n"]\n);\n  tench_rld u_block (\n[join $connections ",\n"]\n  );\nendmodule"
    close $stream
    read_verilog $top
    link_design tench_rld_view_top
    create_clock -name clk -period 1000 [get_ports clk]
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
}

# Drivers, loads and zero port delays
set inputs {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk" || [get_property $port direction] ni {input output}} continue
    if {[get_property $port direction] eq "input"} {
        set_input_transition $input_slew_ps $port
        set_input_delay 0 -clock clk $port
        lappend inputs $port
    } else {
        set_load [port_setting $loads_ff $name] $port
        set_output_delay 0 -clock clk $port
        lappend outputs $port
    }
}
set_input_transition 0 [get_ports clk]
set_propagated_clock [all_clocks]

# Figures
# With zero port delays and an ideal clock at the ports, the setup requirement of an input is the period
# less its slack and the hold requirement its negative hold slack. An output's latest arrival is the
# period less its slack, and its earliest arrival its hold slack.
# A port that reaches no check, such as an unused input, still shows a finite slack here against a
# required time of zero, so a port counts as timed only where some path starts or ends at it.
proc timed {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc checked {port direction} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    llength [find_timing_paths $option $port -path_delay min_max -group_path_count 1]
}

set period [get_property [get_clocks clk] period]
set stream [open $build/${side}_$corner.txt w]
foreach port [concat $inputs $outputs] {
    set name [get_full_name $port]
    set late none
    set early none
    if {[checked $port [get_property $port direction]]} {
        set late [get_property $port slack_max]
        set early [get_property $port slack_min]
    }
    if {$port in $inputs} {
        puts $stream "$name setup [expr {[timed $late] ? $period - $late : {none}}]"
        puts $stream "$name hold [expr {[timed $early] ? -$early : {none}}]"
    } else {
        puts $stream "$name output_max [expr {[timed $late] ? $period - $late : {none}}]"
        puts $stream "$name output_min [expr {[timed $early] ? $early : {none}}]"
    }
}
close $stream
exit 0
