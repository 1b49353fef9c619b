# Steps that every ECO round on the routed tench_rld shares: a record of the cells before the edits,
# legalisation of the new and moved cells alone, the reroute of the nets they touch, and fill.

# Master and location of every cell, to find the new, moved and resized ones afterwards
proc eco_snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

proc eco_is_unchanged {before inst} {
  set name [$inst getName]
  return [expr {[dict exists $before $name]
    && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
}

# Legalisation with the unchanged cells locked, so that only new and moved ones move
proc eco_legalise {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [eco_is_unchanged $before $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The wires of every net on a new, moved or resized cell are destroyed and routed again. The
# congestion and DRC reports are named after the round ($name).
proc eco_reroute {before name handle} {
  global report_dir
  set touched {}
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![eco_is_unchanged $before $inst]} {
      incr changed
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {net_name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/congestion_$name.rpt
  puts $handle "cells new, moved or resized: $changed; nets rerouted: [dict size $touched]"

  # The router can stop with DRT-1231 on a pin that has lost its access point, on a net that was not
  # rerouted (run 28, est0_we's scan input). That net's wires are destroyed too and the router runs
  # again, at most four times.
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/${name}_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $output]
    if {$pins eq "" || $attempt == 5} {
      error "eco_reroute: detailed_route failed: $message"
    }
    foreach {- pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "eco_reroute: no instance for the pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts $handle "DRT-1231 on $pin: the wires of [$net getName] destroyed and the router run again"
    }
  }
}

# Fillers of every flavour, as in routing, then the database; the router's violations go to the record
proc eco_fill_and_save {name stage handle} {
  global report_dir vt_flavours
  set fill_cells {}
  foreach flavour $vt_flavours {
    set tag [string map {VT {}} $flavour]
    lappend fill_cells FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
  }
  filler_placement $fill_cells
  check_placement
  global_connect
  stage_save $stage

  set violations 0
  if {[file exists $report_dir/${name}_drc.rpt]} {
    set drc [open $report_dir/${name}_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
  }
  puts $handle "router violations after the ECO: $violations"
}
