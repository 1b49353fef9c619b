# The functional SDC's clocks and case analysis, without its port budgets, uncertainty and derates,
# written to a file of its own and read. Shared by check_liberty and report_output_paths.

proc read_clock_constraints {sdc clocks_sdc} {
    set stream [open $sdc]
    set text [string map [list "\\\n" " "] [read $stream]]
    close $stream
    set kept {}
    foreach line [split $text "\n"] {
        set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
        if {$command in {set_input_delay set_output_delay set_driving_cell set_load set_input_transition
                set_clock_uncertainty set_timing_derate} || [string match *at_mean_arrival* $line]} continue
        lappend kept $line
    }
    file mkdir [file dirname $clocks_sdc]
    set stream [open $clocks_sdc w]
    puts $stream [join $kept "\n"]
    close $stream
    set ::SCAN_EN 0
    read_sdc $clocks_sdc
}
