set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# SRAM row along the north edge
# Three facing pairs from the link edge towards the spine: in each pair the first macro
# is mirrored, so that both pin edges face the channel between them, and the pairs
# stand back to back.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
set orientations $::env(PORT_SRAM_ORIENTATIONS)
if {[llength $srams] != [llength $orientations]} {
  utl::error FLW 931 "macros: [llength $srams] SRAMs, [llength $orientations] planned"
}
set row_y $::env(PORT_SRAM_ROW_Y)
set channel $::env(PORT_SRAM_CHANNEL)
set sram_w [expr {[[[$block findInst [lindex $srams 0]] getMaster] getWidth] / double($dbu)}]
set sram_h [expr {[[[$block findInst [lindex $srams 0]] getMaster] getHeight] / double($dbu)}]
if {$row_y + $sram_h > $core_top} {
  utl::error FLW 932 "macros: SRAM row at $row_y reaches past the core"
}
set x $core_x
foreach name $srams orientation $orientations {
  place_macro -macro_name $name -location [list $x $row_y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {$x + $sram_w}]
  if {$orientation eq "MY"} {
    set x [expr {$core_x + ceil(($x + $channel - $core_x) / 0.054 - 1e-6) * 0.054}]
  }
}
puts [format "macros: %d SRAMs from %.3f to %.3f um, %.3f to %.3f um" [llength $srams] $core_x $x $row_y [expr {$row_y + $sram_h}]]

# pin edges closed on M5
# The pins are M4 stubs in line with the macro's own M4 supply stripes, which start 24 nm
# beyond them. Reached from M5, a pin gets an M4 patch that runs onto a stripe, so the
# pins are left to M4 wires from the channel.
set m5 [[ord::get_db_tech] findLayer M5]
set keepout [expr {round($::env(PORT_SRAM_PIN_KEEPOUT) * $dbu)}]
foreach name $srams {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  odb::dbObstruction_create $block $m5 [expr {$edge - $keepout}] [$box yMin] [expr {$edge + $keepout}] [$box yMax]
}

source [file join [file dirname [info script]] regions.tcl]
