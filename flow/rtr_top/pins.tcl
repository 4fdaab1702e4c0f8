set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set pin_length 0.3

proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc iterm_layer {iterm} {
  return [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
}

proc master_instance {master_name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      return $inst
    }
  }
  utl::error FLW 911 "no instance of $master_name"
}

# links: each top port faces its partition pin on the nearer die edge
set link_ports {
  lnk_xp u_port_xp  lnk_xn u_port_xn
  lnk_yp u_port_yp  lnk_yn u_port_yn
  lnk_zp u_port_zp  lnk_zn u_port_zn
  nic0 u_port_nic0  nic1 u_port_nic1
}
set placed {}
set link_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach {prefix inst_name} $link_ports {
    if {![string match "${prefix}_*" $name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm [string range $name [expr {[string length $prefix] + 1}] end]]
    if {$iterm eq "NULL"} {
      utl::error FLW 912 "$name has no pin on $inst_name"
    }
    lassign [box_um [$iterm getBBox]] x1 y1 x2 y2
    lassign [box_um [$inst getBBox]] ix1 iy1 ix2 iy2
    set layer [iterm_layer $iterm]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set y [expr {($y1 + $y2) / 2}]
    if {($ix1 + $ix2) / 2 < $die_w / 2} {
      set x [expr {$pin_length / 2}]
    } else {
      set x [expr {$die_w - $pin_length / 2}]
    }
    place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] -pin_size [list $pin_length $width]
    dict set placed $name 1
    incr link_count
    break
  }
}

# pll pins on its south edge take their die pins straight below
set pll [master_instance netpll]
lassign [box_um [$pll getBBox]] bx1 by1 bx2 by2
set direct_count 0
foreach iterm [$pll getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [box_um [$iterm getBBox]] px1 py1 px2 py2
  if {$py1 - $by1 > 1.0} {
    continue
  }
  foreach bterm [$net getBTerms] {
    set layer [iterm_layer $iterm]
    set x [expr {($px1 + $px2) / 2}]
    place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x [expr {$pin_length / 2}]] \
      -pin_size [list [expr {$px2 - $px1}] $pin_length]
    dict set placed [$bterm getName] 1
    incr direct_count
  }
}

# reference clock: the die pin below REFCLK takes a plain routed wire up the opening in the
# keep-out, kept from repair, whose buffers could not stand in the keep-out
[[$pll findITerm REFCLK] getNet] setDoNotTouch 1

# south edge beside the pll: AXI and the pins of west partitions (scan) in the west spine channel,
# the rest in the east one
set halo $::env(TOP_PLL_HALO)
set spine_x1 0.0
set spine_x2 $die_w
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtr_port"} {
    continue
  }
  lassign [box_um [$inst getBBox]] ix1 iy1 ix2 iy2
  if {$ix2 < $die_w / 2} {
    set spine_x1 [expr {max($spine_x1, $ix2)}]
  } else {
    set spine_x2 [expr {min($spine_x2, $ix1)}]
  }
}
set west_group {}
set east_group {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[dict exists $placed $name] || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side east
  if {[string match "axi_*" $name]} {
    set side west
  } elseif {[$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "rtr_port"} {
        lassign [box_um [$inst getBBox]] ix1 iy1 ix2 iy2
        set side [expr {$ix2 < $die_w / 2 ? "west" : "east"}]
      }
    }
  }
  lappend ${side}_group $name
}

# every second to fourth track from the middle of the stretch, on the die's edge
proc place_south_group {names x1 x2 layer_name length} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set tracks {}
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$x >= ($x1 + 1.0) * $dbu && $x <= ($x2 - 1.0) * $dbu} {
      lappend tracks [expr {$x / double($dbu)}]
    }
  }
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {min(4, [llength $tracks] / $count)}]
  if {$step < 2} {
    utl::error FLW 913 "$count pins do not fit between $x1 and $x2 um on $layer_name"
  }
  set index [expr {([llength $tracks] - $step * ($count - 1)) / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer_name -location [list [lindex $tracks $index] [expr {$length / 2}]] \
      -pin_size [list $width $length]
    incr index $step
  }
}

place_south_group $west_group $spine_x1 [expr {$bx1 - $halo}] M5 $pin_length
place_south_group $east_group [expr {$bx2 + $halo}] $spine_x2 M5 $pin_length
puts "pins: $link_count link, $direct_count to the pll, [llength $west_group] west of it, [llength $east_group] east of it"
