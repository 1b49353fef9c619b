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

# The nets on new, moved or resized cells get new guides. Then every wire is destroyed and the router
# starts again from the guides, because an incremental reroute stopped with DRT-1231 on pins of nets
# that the round had not touched, and routing again in the same session did not converge.
proc eco_reroute {before name handle} {
  global report_dir
  set block [ord::get_db_block]
  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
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
  puts $handle "cells new, moved or resized: $changed; nets with new guides: [dict size $touched]"
  eco_destroy_wires $block $handle

  if {[catch {detailed_route -output_drc $report_dir/${name}_drc.rpt -verbose 1} message]} {
    error "eco_reroute: detailed_route failed: $message"
  }
}

proc eco_destroy_wires {block handle} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts $handle "wires of all $count routed nets destroyed, routed again from the guides"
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
