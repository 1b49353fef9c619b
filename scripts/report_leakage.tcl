# Standard-cell leakage and power of one tench_rld database at SS in func mode, by Vt flavour and by
# group, the cells by flavour, and the setup slack of the cells' worst paths as a histogram.
# Settings (environment): LEAKAGE_REPORT_ODB, LEAKAGE_REPORT_SPEF (the SS parasitics),
# LEAKAGE_REPORT_OUT (the report), and LEAKAGE_REPORT_ACTIVITY (optional: a window's activity file
# from check_power_ratio.sh, for power with the workload's activity; without it, report_power's
# default activity). Leakage hardly depends on activity; check_leakage.sh compares two databases
# with the same setting.

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
proc fail {message} {
    puts "report_leakage: FAIL $message"
    exit 1
}

set database [setting LEAKAGE_REPORT_ODB build/tench_rld/6_final.odb]
set spef [setting LEAKAGE_REPORT_SPEF build/tench_rld/views/tench_rld_SS.spef]
set out [setting LEAKAGE_REPORT_OUT build/checks/leakage/report.txt]
set activity [setting LEAKAGE_REPORT_ACTIVITY ""]
foreach file [concat $database $spef $activity] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}

source flow/tench_rld/setup.tcl
source flow/lib/kit.tcl
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212
set_thread_count 2
set corners slow
kit_read_liberty
read_db $database
kit_settings
read_spef $spef
set ::SCAN_EN 0
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Workload activity, as check_power_ratio.tcl sets it: toggle counts on every pin of each net
set activity_text "report_power's default activity"
if {$activity ne ""} {
    set unit_s [sta::time_ui_sta 1.0]
    set stream [open $activity]
    set window_s 0
    foreach line [split [read $stream] "\n"] {
        if {[lindex $line 0] eq "window"} {
            set window_s [expr {[lindex $line 1] * 1e-12}]
        } elseif {[lindex $line 0] eq "net"} {
            lassign $line - name toggles duty
            set net [get_nets -quiet $name]
            if {$net eq "" || $window_s == 0} continue
            set pins [get_pins -quiet -of_objects $net]
            if {[llength $pins]} {
                set_power_activity -pins $pins -density [expr {$toggles / $window_s * $unit_s}] -duty $duty
            }
        }
    }
    close $stream
    if {$window_s == 0} {
        fail "$activity has no window line"
    }
    set activity_text "the activity of $activity"
}

# Groups as report_power gives them
utl::redirectStringBegin
report_power
set text [utl::redirectStringEnd]
set groups {}
foreach line [split $text "\n"] {
    if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        dict set groups $group [list $internal $switching $leakage $total]
    }
}
foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $groups $group]} {
        fail "report_power gave no $group row"
    }
}

# Each instance by flavour and group. The clock tree is what the leakage ECO keeps: every cell whose
# output is on a clock network, every driver of a clock net, the clock select with the fan-in of its inputs,
# and the aclk divider. Sequential cells are the other cells with a clock pin. Names are the timer's,
# without the database's escapes.
set clock_tree [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            dict set clock_tree [string map {\\ {}} [[$term getInst] getName]] 1
        }
    }
}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
        dict set clock_tree [get_full_name [get_cells -of_objects $pin]] 1
    }
}
set select [get_cells -quiet u_clock_reset.u_aclk_mux.u_mux]
if {$select eq ""} {
    fail "there is no clock select u_clock_reset.u_aclk_mux.u_mux"
}
dict set clock_tree [get_full_name $select] 1
foreach cell [get_fanin -to [get_pins -of_objects $select -filter "direction == input"] -flat -only_cells] {
    dict set clock_tree [get_full_name $cell] 1
}
set kinds {}
set names {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    # The database escapes brackets in instance names, and report_power does not
    set instance [string map {\\ {}} [$inst getName]]
    if {[$master isBlock]} {
        set group sram
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        set group physical
    } elseif {[dict exists $clock_tree $instance] || [string match u_clock_reset.u_aclk_mux.* $instance]
              || [string match u_clock_reset.aclk_divided* $instance]} {
        set group clock_tree
    } elseif {[$master findMTerm CLK] ne "NULL"} {
        set group sequential
    } elseif {[regexp {^TIE} $name]} {
        set group tie
    } else {
        set group combinational
    }
    switch -regexp -- $name {
        {_SL$} { set flavour SLVT }
        {_L$} { set flavour LVT }
        {_R$} { set flavour RVT }
        default { set flavour [expr {$group eq "sram" ? "SRAM" : "other"}] }
    }
    dict set kinds $instance [list $group $flavour]
}

# Instance power, parsed from report_power -instances
set all_cells [get_cells *]
utl::redirectStringBegin
report_power -instances $all_cells -digits 6
set text [utl::redirectStringEnd]
set rows 0
set sum {}
set count {}
foreach line [split $text "\n"] {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 0]]} continue
    lassign $line internal switching leakage total instance
    if {![dict exists $kinds $instance]} {
        fail "report_power names an instance that the database lacks: $instance"
    }
    lassign [dict get $kinds $instance] group flavour
    foreach key [list $group,$flavour $group,all all,$flavour] {
        dict incr count $key
        foreach field {internal switching leakage total} {
            set value [set $field]
            if {[dict exists $sum $key,$field]} {
                dict set sum $key,$field [expr {[dict get $sum $key,$field] + $value}]
            } else {
                dict set sum $key,$field $value
            }
        }
    }
    incr rows
}
if {$rows != [llength $all_cells]} {
    fail "report_power -instances gave $rows rows for [llength $all_cells] instances"
}
proc value {key field} {
    expr {[dict exists $::sum $key,$field] ? [dict get $::sum $key,$field] * 1e3 : 0.0}
}
proc number {key} {
    expr {[dict exists $::count $key] ? [dict get $::count $key] : 0}
}

# Setup slack of each logic cell's worst path at SS
set histogram [dict create]
foreach inst [$block getInsts] {
    lassign [dict get $kinds [string map {\\ {}} [$inst getName]]] group flavour
    if {$group ni {sequential combinational clock_tree tie}} continue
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
    if {$worst > 1e20} {
        set bin none
    } elseif {$worst >= 600} {
        set bin 600
    } else {
        set bin [expr {max(0, int(floor($worst / 50.0)) * 50)}]
        if {$worst < 0} {
            set bin negative
        }
    }
    dict incr histogram $bin,$flavour
    dict incr histogram $bin,all
}

# Report
file mkdir [file dirname $out]
set handle [open $out w]
proc say {text} {
    puts $::handle $text
    puts $text
}
say "Database: $database"
say "Parasitics: $spef"
say "SS corner, func mode (scan_en held low), $activity_text"
say [format "setup WNS %.2f ps at SS" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
say ""
say "report_power groups (mW)        internal  switching    leakage      total"
foreach group {Sequential Combinational Clock Macro Total} {
    lassign [dict get $groups $group] internal switching leakage total
    say [format "  %-28s %10.4f %10.4f %10.4f %10.4f" $group [expr {$internal * 1e3}] \
        [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
say ""
say "Leakage by group and flavour (mW; cells in brackets)"
set line [format "  %-15s" group]
foreach flavour {LVT RVT SLVT all} {
    append line [format " %20s" $flavour]
}
say $line
foreach group {clock_tree sequential combinational tie physical} {
    set line [format "  %-15s" $group]
    foreach flavour {LVT RVT SLVT all} {
        append line [format " %10.4f (%6d)" [value $group,$flavour leakage] [number $group,$flavour]]
    }
    say $line
}
set line [format "  %-15s" "standard cells"]
foreach flavour {LVT RVT SLVT} {
    append line [format " %10.4f (%6d)" [value all,$flavour leakage] [number all,$flavour]]
}
set cells_leakage [expr {[value all,LVT leakage] + [value all,RVT leakage] + [value all,SLVT leakage] + [value all,other leakage]}]
set cells_count [expr {[number all,LVT] + [number all,RVT] + [number all,SLVT] + [number all,other]}]
append line [format " %10.4f (%6d)" $cells_leakage $cells_count]
say $line
say [format "  %-15s %10.4f (%6d)" SRAMs [value sram,SRAM leakage] [number sram,SRAM]]
say ""
say "Power of the standard cells by group (mW): internal, switching, leakage, total"
foreach group {clock_tree sequential combinational tie physical} {
    say [format "  %-15s %10.4f %10.4f %10.4f %10.4f" $group [value $group,all internal] [value $group,all switching] \
        [value $group,all leakage] [value $group,all total]]
}
set cells_total 0.0
foreach group {clock_tree sequential combinational tie physical} {
    set cells_total [expr {$cells_total + [value $group,all total]}]
}
say ""
say "Logic cells by the setup slack of their worst path at SS (bin start in ps; LVT RVT SLVT all)"
foreach bin {negative 0 50 100 150 200 250 300 350 400 450 500 550 600 none} {
    set line [format "  %8s" [expr {$bin eq "600" ? ">=600" : $bin}]]
    foreach flavour {LVT RVT SLVT all} {
        append line [format " %7d" [expr {[dict exists $histogram $bin,$flavour] ? [dict get $histogram $bin,$flavour] : 0}]]
    }
    say $line
}
say ""
say [format "leakage: standard cells %.4f mW, SRAMs %.4f mW" $cells_leakage [value sram,SRAM leakage]]
say [format "power: standard cells %.4f mW, SRAMs %.4f mW" $cells_total [value sram,SRAM total]]
close $handle
exit 0
