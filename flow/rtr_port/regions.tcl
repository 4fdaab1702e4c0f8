set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# crossbar input registers in a fence at the spine edge
# Placed by their fan-out, they went up to 70 um from their pins, and that wire does not
# fit in the crossbar input's share of the period. The fence runs along the pins.
set low ""
set high ""
foreach bterm [$block getBTerms] {
  if {![string match xi_* [$bterm getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$low eq "" || $y < $low} {
    set low $y
  }
  if {$high eq "" || $y > $high} {
    set high $y
  }
}
set margin [expr {round($::env(PORT_XI_FENCE_MARGIN) * $dbu)}]
set x2 [$core xMax]
set x1 [expr {$x2 - round($::env(PORT_XI_FENCE_WIDTH) * $dbu)}]
set y1 [expr {max([$core yMin], $low - $margin)}]
set y2 [expr {min([$core yMax], $high + $margin)}]
set region [odb::dbRegion_create $block port_xi]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x1 $y1 $x2 $y2
set group [odb::dbGroup_create $region port_xi]
set members 0
foreach inst [$block getInsts] {
  if {[string match u_out.in_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    $group addInst $inst
    incr members
  }
}
puts [format "regions: %d crossbar input registers in %.3f %.3f %.3f %.3f" $members \
  [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
