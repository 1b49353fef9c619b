# Chain timing between two abutting copies of tench_rld, from the block's own views

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set views [dict create setup [setting ABUTMENT_SLOW_VIEW build/tench_rld/views/tench_rld_SS.lib] \
    hold [setting ABUTMENT_FAST_VIEW build/tench_rld/views/tench_rld_FF.lib]]
set early_view [setting ABUTMENT_FAST_EARLY_VIEW build/tench_rld/views/tench_rld_FF_early.lib]
set build [setting ABUTMENT_BUILD build/checks/abutment]
set period_ps 1000
set uncertainty_ps {setup 30 hold 8}

# Sessions
# Setup is timed with the slow view and hold with the fast one, each in a session with that corner alone.
# The hold session reads the fast early view for min analysis, since the launching copy's earliest
# clock-to-output sets the hop's hold slack.
if {![info exists ::env(ABUTMENT_CHECK)]} {
    file mkdir $build
    set failed 0
    foreach check {setup hold} {
        set needed [list [dict get $views $check]]
        if {$check eq "hold"} {
            lappend needed $early_view
        }
        set missing [lmap file $needed {expr {[file exists $file] ? [continue] : $file}}]
        if {[llength $missing]} {
            puts "$check: FAIL there is no [join $missing {, }]"
            set failed 1
            continue
        }
        set ::env(ABUTMENT_CHECK) $check
        if {[catch {exec sta -no_init -exit [info script] >& $build/$check.log}]} {
            set failed 1
        }
        set stream [open $build/$check.log]
        foreach line [split [read $stream] "\n"] {
            if {[regexp {^(  |setup|hold|Error)} $line]} {
                puts $line
            }
        }
        close $stream
    }
    if {$failed} {
        puts "check_abutment: FAIL"
        exit 1
    }
    puts "check_abutment: pass"
    exit 0
}

set check $::env(ABUTMENT_CHECK)
set view [dict get $views $check]
if {$check eq "hold"} {
    read_liberty -max $view
    read_liberty -min $early_view
} else {
    read_liberty $view
}
set stream [open $view]
regexp {library \((\w+)\)} [read $stream 200] -> library
close $stream
set cell [get_lib_cells $library/tench_rld]
if {[llength $cell] != 1} {
    puts "$check: FAIL $view has no cell tench_rld"
    exit 1
}

# Pairs
# West copy drives east copy on the histogram and result chains, and the east copy's ready goes back west.
set pairs {}
foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[regexp {^(hist|res)_out_(valid|data\[[0-9]+\])$} $name]} {
        lappend pairs [list u_west/$name u_east/[string map {_out_ _in_} $name]]
    }
}
lappend pairs {u_east/res_in_ready u_west/res_out_ready}
if {[llength $pairs] < 99} {
    puts "$check: FAIL $view has [llength $pairs] chain pin pairs, expected 99"
    exit 1
}

# Two copies with zero wire between them
set nets {}
set ports {}
foreach pair $pairs {
    lassign $pair driver load
    set net [string map {/ _ [ _ ] {}} $driver]
    lappend nets $net
    foreach side [list $driver $load] {
        lassign [split $side /] instance pin
        if {[regexp {^(\w+)\[([0-9]+)\]$} $pin -> base bit]} {
            dict set ports $instance $base $bit $net
        } else {
            dict set ports $instance $pin {} $net
        }
    }
}
set stream [open $build/pair_$check.v w]
puts $stream "module tench_rld_pair (input clk);"
puts $stream "  wire [join $nets {, }];"
foreach instance {u_west u_east} {
    set connections [list "    .clk(clk)"]
    dict for {port bits} [dict get $ports $instance] {
        if {[dict exists $bits {}]} {
            lappend connections "    .$port\([dict get $bits {}]\)"
        } else {
            set high [tcl::mathfunc::max {*}[dict keys $bits]]
            set wires {}
            for {set bit $high} {$bit >= 0} {incr bit -1} {
                lappend wires [expr {[dict exists $bits $bit] ? [dict get $bits $bit] : "1'b0"}]
            }
            lappend connections "    .$port\(\{[join $wires {, }]\}\)"
        }
    }
    puts $stream "  tench_rld $instance (\n[join $connections ",\n"]\n  );"
}
puts $stream "endmodule"
close $stream
read_verilog $build/pair_$check.v
link_design tench_rld_pair

# One ideal clock at both clk pins
# Propagated, so that the views' own clock tree arcs count.
set_cmd_units -time ps -capacitance fF
create_clock -name clk -period $period_ps [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -$check [dict get $uncertainty_ps $check] [all_clocks]

# Slack at each receiving pin
set side [expr {$check eq "setup" ? "slack_max" : "slack_min"}]
set worst {}
set negative {}
set untimed {}
foreach pair $pairs {
    lassign $pair driver load
    set slack [get_property [get_pins $load] $side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        lappend untimed "$driver -> $load"
        continue
    }
    regsub {\[[0-9]+\]} [lindex [split $load /] 1] {} group
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slack "$driver -> $load"]
    }
    if {$slack < 0} {
        lappend negative [list $slack "$driver -> $load"]
    }
}

puts "$check at [file tail $view], uncertainty [dict get $uncertainty_ps $check] ps"
dict for {group entry} $worst {
    puts [format "  %-14s worst slack %7.1f ps, %s" $group {*}$entry]
}
foreach entry [lrange [lsort -real -index 0 $negative] 0 9] {
    puts [format "  FAIL %s slack %.1f ps on %s" $check {*}$entry]
}
if {[llength $negative] > 10} {
    puts "  FAIL $check: [expr {[llength $negative] - 10}] more negative pairs"
}
foreach pair [lrange $untimed 0 9] {
    puts "  FAIL $check: $pair is not timed"
}
exit [expr {[llength $negative] || [llength $untimed] ? 1 : 0}]
