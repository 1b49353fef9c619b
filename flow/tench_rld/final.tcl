# Final database, DEF, netlist and GDS of tench_rld

source flow/tench_rld/setup.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}

if {[info exists ::env(THREAD_COUNT)]} {
  set thread_count $::env(THREAD_COUNT)
}

# The routed database, or the ECO's where that stage ran
set source_db [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "$build_dir/5_route.odb"}]
stage_open $source_db
global_connect
stage_save 6_final
write_def $build_dir/6_final.def

# Netlist without supplies and without cells that have no function
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build_dir/6_final.v

# GDS by KLayout with the platform's layer map and cell GDS. The technology file names its LEFs
# relative to the DEF's folder, so a run-time copy is made for this folder. With paths that miss,
# the GDS would lose its vias with only a warning.
file mkdir $build_dir/objects
set tech_file $build_dir/objects/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $tech_file \
  --lef-files {*}[kit_lefs] --reference-dir $build_dir

set cell_gds {}
foreach flavour $vt_flavours {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_[string map {VT {}} $flavour]_220121a.gds
}

# The platform ships no GDS for the fakerams, so they stay black boxes
foreach master $macro_masters {
  if {[llength [glob -nocomplain $platform_dir/gds/$master.gds*]]} {
    error "final: $master now has a GDS in the platform; add it to the stream"
  }
}
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}

file delete $build_dir/6_final.gds
set status [catch {
  exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/6_final.def \
    -rd in_files=[join $cell_gds " "] -rd seal_file= -rd out_file=$build_dir/6_final.gds \
    -rd tech_file=$tech_file -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py \
    >& $build_dir/logs/stream.log
} message]
if {$status || ![file exists $build_dir/6_final.gds]} {
  error "final: streaming failed ($message); see $build_dir/logs/stream.log"
}

# Every LEF cell must have found its layout, fakerams aside
set handle [open $build_dir/logs/stream.log]
set text [read $handle]
close $handle
set empty [regexp -all -inline -line {^\[ERROR\].*$} $text]
if {[llength $empty]} {
  error "final: [llength $empty] errors in the stream; see $build_dir/logs/stream.log"
}

# Picture of the routed block
exec $::env(PYTHON_EXE) scripts/render_routed.py $build_dir/6_final.gds $report_dir/route.png

set handle [open $report_dir/final.txt w]
puts $handle "Source: $source_db"
puts $handle "Instances: [llength [[ord::get_db_block] getInsts]]"
puts $handle "GDS: [file size $build_dir/6_final.gds] bytes"
foreach line [regexp -all -inline -line {^\[WARNING\].*$} $text] {
  puts $handle $line
}
close $handle
