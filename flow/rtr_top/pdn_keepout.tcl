set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set pll_halo $::env(TOP_PLL_HALO)

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "netpll"} {
    set pll $inst
  }
}
set box [$pll getBBox]
set halo_dbu [expr {round($pll_halo * $dbu)}]
set keepout [list [expr {[$box xMin] - $halo_dbu}] [expr {max(0, [$box yMin] - $halo_dbu)}] \
  [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
lassign $keepout kx1 ky1 kx2 ky2

proc overlaps {x1 y1 x2 y2 area} {
  lassign $area ax1 ay1 ax2 ay2
  return [expr {$x2 > $ax1 && $x1 < $ax2 && $y2 > $ay1 && $y1 < $ay2}]
}

# pieces of a rectangle outside another one
proc outside_pieces {x1 y1 x2 y2 area} {
  lassign $area ax1 ay1 ax2 ay2
  set pieces {}
  if {$x1 < $ax1} {lappend pieces [list $x1 $y1 [expr {min($x2, $ax1)}] $y2]}
  if {$x2 > $ax2} {lappend pieces [list [expr {max($x1, $ax2)}] $y1 $x2 $y2]}
  set cx1 [expr {max($x1, $ax1)}]
  set cx2 [expr {min($x2, $ax2)}]
  if {$cx1 < $cx2} {
    if {$y1 < $ay1} {lappend pieces [list $cx1 $y1 $cx2 [expr {min($y2, $ay1)}]]}
    if {$y2 > $ay2} {lappend pieces [list $cx1 [expr {max($y1, $ay2)}] $cx2 $y2]}
  }
  return $pieces
}

# core VDD stays off the pll and its halo: straps, vias and pins there are cut back
set vdd [$block findNet VDD]
set cut 0
foreach swire [$vdd getSWires] {
  foreach sbox [$swire getWires] {
    if {![overlaps [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $keepout]} {
      continue
    }
    if {![$sbox isVia]} {
      set layer [$sbox getTechLayer]
      set type [$sbox getWireShapeType]
      set direction [$sbox getDirection]
      foreach piece [outside_pieces [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $keepout] {
        odb::dbSBox_create $swire $layer {*}$piece $type $direction
      }
    }
    odb::dbSBox_destroy $sbox
    incr cut
  }
}
foreach bterm [$vdd getBTerms] {
  set kept {}
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [$pin_box getTechLayer]
      set rect [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
      if {[overlaps {*}$rect $keepout]} {
        foreach piece [outside_pieces {*}$rect $keepout] {
          lappend kept [list $layer $piece]
        }
      } else {
        lappend kept [list $layer $rect]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  foreach shape $kept {
    lassign $shape layer rect
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$rect
    $bpin setPlacementStatus FIRM
  }
}
puts "VDD shapes cut back from the pll keep-out: $cut"

# pll supply pins on M9, in die coordinates
set m9 [$tech findLayer M9]
set pll_pins {}
lassign [$pll getLocation] pll_x0 pll_y0
foreach iterm [$pll getITerms] {
  set name [[$iterm getMTerm] getName]
  if {$name ni {VSS VDDA}} {
    continue
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq $m9} {
        dict lappend pll_pins $name [list [expr {$pll_x0 + [$shape xMin]}] [expr {$pll_y0 + [$shape yMin]}] \
          [expr {$pll_x0 + [$shape xMax]}] [expr {$pll_y0 + [$shape yMax]}]]
      }
    }
  }
}

# ground straps that pdngen stopped at the keep-out run on into the pll's ground pins in line with them
set vss [$block findNet VSS]
set joined 0
foreach pin [dict get $pll_pins VSS] {
  lassign $pin px1 py1 px2 py2
  foreach swire [$vss getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m9 || [$sbox xMin] != $px1 || [$sbox xMax] != $px2} {
        continue
      }
      if {[$sbox yMin] >= $py2} {
        set rect [list $px1 [expr {$py2 - $dbu}] $px2 [$sbox yMax]]
      } elseif {[$sbox yMax] <= $py1} {
        set rect [list $px1 [$sbox yMin] $px2 [expr {$py1 + $dbu}]]
      } else {
        continue
      }
      odb::dbSBox_create $swire $m9 {*}$rect [$sbox getWireShapeType] [$sbox getDirection]
      odb::dbSBox_destroy $sbox
      incr joined
    }
  }
}
puts "ground straps joined to the pll's ground pins: $joined"
if {$joined == 0} {
  utl::error FLW 922 "no ground strap reaches the pll's ground pins"
}

# VDDA pins of the design on the pll's own VDDA pins
set vdda [$block findNet VDDA]
set vdda_term [$block findBTerm VDDA]
if {$vdda_term eq "NULL"} {
  set vdda_term [odb::dbBTerm_create $vdda VDDA]
  $vdda_term setSigType POWER
  $vdda_term setIoType INOUT
}
foreach pin [dict get $pll_pins VDDA] {
  set bpin [odb::dbBPin_create $vdda_term]
  odb::dbBox_create $bpin $m9 {*}$pin
  $bpin setPlacementStatus FIRM
}

# bumps: 40 um array, VDD and VSS alternating, VDD sites over the pll keep-out carry VDDA
# Each bump feeds the M9 straps of its net that lie under its 16 um pad.
set bump_pitch 40.0
set pad_half 8.0
set die [$block getDieArea]
set feeds [open $::env(RESULTS_DIR)/bumps.txt w]
set bump_count {}
for {set column 0} {(0.5 + $column) * $bump_pitch < [$die xMax] / double($dbu)} {incr column} {
  for {set row 0} {(0.5 + $row) * $bump_pitch < [$die yMax] / double($dbu)} {incr row} {
    set x [expr {(0.5 + $column) * $bump_pitch}]
    set y [expr {(0.5 + $row) * $bump_pitch}]
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set xd [expr {round($x * $dbu)}]
    set yd [expr {round($y * $dbu)}]
    if {$net_name eq "VDD" && $xd > $kx1 && $xd < $kx2 && $yd > $ky1 && $yd < $ky2} {
      set net_name VDDA
    }
    set shapes {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $m9} {
          lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    if {[dict exists $pll_pins $net_name]} {
      lappend shapes {*}[dict get $pll_pins $net_name]
    }
    set points 0
    foreach shape $shapes {
      lassign $shape sx1 sy1 sx2 sy2
      set sx [expr {($sx1 + $sx2) / 2.0 / $dbu}]
      if {abs($sx - $x) <= $pad_half && $sy1 <= $yd && $sy2 >= $yd} {
        puts $feeds [format "%s M9 %.3f %.3f" $net_name $sx $y]
        incr points
      }
    }
    if {$points == 0} {
      utl::error FLW 921 [format "bump %s at %.1f %.1f lands on no strap of its net" $net_name $x $y]
    }
    dict incr bump_count $net_name
  }
}
close $feeds
puts "bumps: $bump_count"

# link gaps: no straps below M7
# The links cross the gap between the die edge and the outer partitions on M4 and M6, and
# the spine's rails and straps there feed no cell but lie on the links' tracks.
set gaps {}
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtr_port"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMax] / 2} {
    lappend gaps [list [$die xMin] [$die yMin] [$box xMin] [$die yMax]]
  } else {
    lappend gaps [list [$box xMax] [$die yMin] [$die xMax] [$die yMax]]
  }
}
set low_layers [lmap name {M1 M2 M3 M4 M5 M6} {$tech findLayer $name}]
set cut 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$sbox getTechLayer]
      }
      if {$layer ni $low_layers} {
        continue
      }
      set pieces [list [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
      foreach gap $gaps {
        set kept {}
        foreach piece $pieces {
          if {[overlaps {*}$piece $gap]} {
            lappend kept {*}[outside_pieces {*}$piece $gap]
          } else {
            lappend kept $piece
          }
        }
        set pieces $kept
      }
      if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
        continue
      }
      if {![$sbox isVia]} {
        foreach piece $pieces {
          odb::dbSBox_create $swire $layer {*}$piece [$sbox getWireShapeType] [$sbox getDirection]
        }
      }
      odb::dbSBox_destroy $sbox
      incr cut
    }
  }
}
puts "supply shapes cut back from the link gaps: $cut"

# every supply in one piece
foreach net_name {VDD VSS VDDA} {
  if {![check_power_grid -net $net_name]} {
    utl::error FLW 923 "$net_name is not connected in one piece"
  }
}
