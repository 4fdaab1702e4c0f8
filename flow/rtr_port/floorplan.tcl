set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# outline as derived
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
if {abs($width - $::env(PORT_WIDTH)) > 0.001 || abs($height - $::env(PORT_HEIGHT)) > 0.001} {
  utl::error FLW 930 "floorplan: die $width x $height, outline $::env(PORT_WIDTH) x $::env(PORT_HEIGHT)"
}
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows" $width $height \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [llength [$block getRows]]]

# pins
source [file join [file dirname [info script]] pins.tcl]
