# Supply grid of the routed top drawn again with its reinforcement (the ECO's first step)
# Sign-off's drop analysis of the routed top missed 2% on VDD and VSS once each partition counted
# with its own 67.2 mW: the partitions draw nine tenths of the power, and the floorplan's grid was
# sized for the spine. The grid scripts draw the reinforcement with TOP_GRID_REINFORCE set: dense
# M8 and M9, which carry no signals, and an M7 pair over the middle of each partition's supply
# pins, where the top routes no signals. The floorplan's grid stays as it was, so that placement,
# clock tree and routing are those that were closed, and only the supply wiring is drawn anew.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The M7 routing blockages over the partitions date from global routing and would cut the M7
# straps there; they are lifted while the grid is drawn and put back afterwards.
set lifted {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} {
    continue
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rtr_port" && [[$inst getBBox] xMin] == [$box xMin]
        && [[$inst getBBox] yMin] == [$box yMin] && [[$inst getBBox] xMax] == [$box xMax]
        && [[$inst getBBox] yMax] == [$box yMax]} {
      lappend lifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbObstruction_destroy $obstruction
      break
    }
  }
}
if {[llength $lifted] != 8} {
  error "grid ECO: found [llength $lifted] M7 blockages over partitions, not 8"
}

# the supply wiring and pins as the floorplan drew them
set before {}
foreach net_name {VDD VSS VDDA} {
  set net [$block findNet $net_name]
  set shapes 0
  foreach swire [$net getSWires] {
    incr shapes [llength [$swire getWires]]
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  dict set before $net_name $shapes
}

set ::env(TOP_GRID_REINFORCE) 1
source [file join [file dirname [info script]] pdn.tcl]
pdngen
source [file join [file dirname [info script]] pdn_keepout.tcl]

foreach rect $lifted {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] {*}$rect
}
foreach net_name {VDD VSS VDDA} {
  set shapes 0
  foreach swire [[$block findNet $net_name] getSWires] {
    incr shapes [llength [$swire getWires]]
  }
  puts [format "ECO: grid %s %d shapes, %d before" $net_name $shapes [dict get $before $net_name]]
}
