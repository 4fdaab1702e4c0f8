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

# M5 straps in line with a pll pin on its north edge start 2 um above the keep-out
# The pin's wire comes down the pin's opening in the keep-out, and straps that end at the
# keep-out's edge right above the opening leave it no legal way in.
set m5 [$tech findLayer M5]
set pitch [$m5 getPitch]
set lanes {}
foreach iterm [$pll getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_box [$iterm getBBox]
  if {[$pin_box yMax] == [$box yMax]} {
    lappend lanes [list [expr {[$pin_box xMin] - 2 * $pitch}] [expr {[$pin_box xMax] + 2 * $pitch}]]
  }
}
set clearance [expr {round(2.0 * $dbu)}]
set windows {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m5 || abs([$sbox yMin] - $ky2) > $dbu / 2} {
        continue
      }
      foreach lane $lanes {
        lassign $lane lx1 lx2
        if {[$sbox xMax] > $lx1 && [$sbox xMin] < $lx2} {
          lappend windows [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [expr {$ky2 + $clearance}]]
          odb::dbSBox_create $swire $m5 [$sbox xMin] [expr {$ky2 + $clearance}] [$sbox xMax] [$sbox yMax] \
            [$sbox getWireShapeType] [$sbox getDirection]
          odb::dbSBox_destroy $sbox
          break
        }
      }
    }
  }
}
set vias 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      foreach window $windows {
        lassign $window wx1 wy1 wx2 wy2
        if {[$sbox xMin] >= $wx1 - $pitch && [$sbox xMax] <= $wx2 + $pitch
          && [overlaps [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $window]} {
          odb::dbSBox_destroy $sbox
          incr vias
          break
        }
      }
    }
  }
}
puts "M5 straps above the pll's north pins cut back: [llength $windows], with $vias vias and patches"

# partitions' side edges: no M5 or M7 strap within 1 um, as pdn.tcl's offsets intend
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rtr_port"} {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set edge_clearance [expr {round(1.0 * $dbu)}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ni {M5 M7}} {
        continue
      }
      foreach edge $edges {
        if {[$sbox xMax] > $edge - $edge_clearance && [$sbox xMin] < $edge + $edge_clearance} {
          utl::error FLW 924 [format "%s strap of %s at %.3f um lies within 1 um of a partition edge at %.3f um" \
            [[$sbox getTechLayer] getName] $net_name [expr {[$sbox xMin] / double($dbu)}] [expr {$edge / double($dbu)}]]
        }
      }
    }
  }
}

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

# ground straps that pdngen stopped at the keep-out run on over the pll's ground pins in line with them
# They cover each pin's whole length, so that a bump pad over the pll lands on a wire of its net.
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
        set rect [list $px1 $py1 $px2 [$sbox yMax]]
      } elseif {[$sbox yMax] <= $py1} {
        set rect [list $px1 [$sbox yMin] $px2 $py2]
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

# VDDA straps over the pll's VDDA pins, where the VDDA bump pads land
set vdda_wire [odb::dbSWire_create $vdda ROUTED]
foreach pin [dict get $pll_pins VDDA] {
  odb::dbSBox_create $vdda_wire $m9 {*}$pin STRIPE
}

# bumps: 40 um array, VDD and VSS alternating, VDD sites over the pll keep-out carry VDDA
# Each bump feeds the M9 straps of its net that its 16 um pad overlaps. A line of bumps.txt is
# one strap under one pad: the net, the layer, the middle in x of the strap's width under the
# pad, and the span in y that the strap and the pad share; the sign-off configuration's feed
# points are written from it.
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
      set ox1 [expr {max($sx1 / double($dbu), $x - $pad_half)}]
      set ox2 [expr {min($sx2 / double($dbu), $x + $pad_half)}]
      if {$ox1 < $ox2 && $sy1 <= $yd && $sy2 >= $yd} {
        set oy1 [expr {max($sy1 / double($dbu), $y - $pad_half)}]
        set oy2 [expr {min($sy2 / double($dbu), $y + $pad_half)}]
        puts $feeds [format "%s M9 %.3f %.3f %.3f" $net_name [expr {($ox1 + $ox2) / 2.0}] $oy1 $oy2]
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

# every supply in one piece
foreach net_name {VDD VSS VDDA} {
  if {![check_power_grid -net $net_name]} {
    utl::error FLW 923 "$net_name is not connected in one piece"
  }
}
