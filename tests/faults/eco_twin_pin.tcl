# Deliberate test bug: pin A of the RVT NAND3x1 gains a second M1 rectangle, so that twin no longer
# matches its LVT master and the leakage step must leave those cells alone
set database build/tench_rld/5_eco.odb
if {[info exists ::env(ECO_SOURCE)]} {
    set database $::env(ECO_SOURCE)
}
read_db $database

set master [[ord::get_db] findMaster NAND3x1_ASAP7_75t_R]
if {$master eq "NULL"} {
    error "no master NAND3x1_ASAP7_75t_R"
}
set mpin [lindex [[$master findMTerm A] getMPins] 0]
set box [lindex [$mpin getGeometry] 0]
odb::dbBox_create $mpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + 36}]
puts "NAND3x1_ASAP7_75t_R pin A has [llength [$mpin getGeometry]] rectangles"
write_db $database
