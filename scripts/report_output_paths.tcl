# Earliest and latest path to each output of the routed tench_rld at one corner, timed as
# check_liberty times the block: ideal clock edge at clk, zero port delays, no derates or budgets.
# Writes build/checks/output_paths_CORNER.txt. runs/excerpts/output_paths_SS.txt holds the first
# lines and the summary of its SS report on run 16.

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set corner [setting OUTPUT_PATHS_CORNER SS]
set database [setting LIBERTY_ODB build/tench_rld/6_final.odb]
set spef [setting LIBERTY_SPEF build/tench_rld/views/tench_rld_${corner}.spef]
set sdc [setting LIBERTY_SDC constraints/func.sdc]
set build [setting LIBERTY_BUILD build/checks]
set loads_ff {s_axi_* 8 * 4}

source flow/tench_rld/setup.tcl
source flow/lib/kit.tcl
source scripts/clock_constraints.tcl
dict set corner_lists typical TC_NLDM_LIB_FILES_T
set corners [list [dict get {SS slow TT typical FF fast} $corner]]
kit_read_liberty
set_cmd_units -time ps -capacitance fF
read_db $database
kit_settings
read_spef $spef

read_clock_constraints $sdc $build/output_paths_${corner}_clocks.sdc

foreach port [all_outputs] {
    foreach {pattern load} $loads_ff {
        if {[string match $pattern [get_full_name $port]]} break
    }
    set_load $load $port
    set_output_delay 0 -clock clk $port
}
foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} {
        set_input_transition 0 $port
        set_input_delay 0 -clock clk $port
    }
}
set_input_transition 0 [get_ports clk]
set_propagated_clock [all_clocks]

# One line a port: each side's launching register output, its arrival and the port's arrival
proc side {port delay} {
    set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set start [get_full_name [get_property [lindex $points 0] pin]]
    set launch [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    list $start $launch $arrival
}

set rows {}
foreach port [all_outputs] {
    set early [side $port min]
    set late [side $port max]
    if {![llength $early] || ![llength $late]} continue
    lassign $early early_start early_clock early_arrival
    lassign $late late_start late_clock late_arrival
    lappend rows [list [expr {$late_arrival - $early_arrival}] [get_full_name $port] $early_start $early_clock \
        $early_arrival $late_start $late_clock $late_arrival]
}

set stream [open $build/output_paths_$corner.txt w]
puts $stream "$corner, ps: port, late minus early, earliest path (register output pin, its arrival, port arrival), latest path"
set same 0
foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row difference port early_start early_clock early_arrival late_start late_clock late_arrival
    if {$early_start eq $late_start} {
        incr same
    }
    puts $stream [format "%-18s %5.1f  %-44s %6.1f %6.1f  %-44s %6.1f %6.1f" $port $difference \
        $early_start $early_clock $early_arrival $late_start $late_clock $late_arrival]
}
puts $stream "$corner: [llength $rows] timed outputs, $same with the same launch pin on both paths"
close $stream
puts "report_output_paths: [llength $rows] outputs, $same with the same launch pin, $build/output_paths_$corner.txt"
