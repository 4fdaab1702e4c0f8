set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die_w [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_h [expr {[[$block getDieArea] yMax] / double($dbu)}]
set pin_length 0.3

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      utl::error FLW 920 "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# two buses bit by bit, then the longer one's rest
proc interleave {first second} {
  set names {}
  foreach a $first b $second {
    if {$a ne ""} {
      lappend names $a
    }
    if {$b ne ""} {
      lappend names $b
    }
  }
  return $names
}

# free slots between y_top and y_bottom, from north to south
# A slot takes every second track on M4 and on M6, and M6 slots keep clear of the
# supply straps that pdn.tcl draws later (a pair every pitch, the offset to the first
# strap's centre).
proc edge_slots {y_top y_bottom keep_out {layers {M4 M6}}} {
  set pitch $::env(PORT_STRAP_PITCH)
  set offset $::env(PORT_M6_STRAP_OFFSET)
  set width $::env(PORT_M6_STRAP_WIDTH)
  set spacing $::env(PORT_M6_STRAP_SPACING)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  set slots {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set clearance [expr {[$layer getPitch] / double($dbu)}]
    set index 0
    foreach y_dbu [[$block findTrackGrid $layer] getGridY] {
      set y [expr {$y_dbu / double($dbu)}]
      if {$y > $y_top || $y < $y_bottom} {
        continue
      }
      if {[incr index] % 2} {
        continue
      }
      set blocked 0
      foreach {low high} $keep_out {
        if {$y >= $low && $y <= $high} {
          set blocked 1
        }
      }
      if {$layer_name eq "M6"} {
        set phase [expr {fmod($y - $core_y - $offset + $width / 2 + $pitch, $pitch)}]
        if {$phase < 2 * $width + $spacing + $clearance || $phase > $pitch - $clearance} {
          set blocked 1
        }
      }
      if {!$blocked} {
        lappend slots [list $y $layer_name]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $slots]
}

proc place_edge {names x length slots} {
  if {[llength $names] > [llength $slots]} {
    utl::error FLW 921 "pins: [llength $names] pins, [llength $slots] slots"
  }
  set tech [ord::get_db_tech]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach name $names slot [lrange $slots 0 [expr {[llength $names] - 1}]] {
    lassign $slot y layer_name
    set width [expr {[[$tech findLayer $layer_name] getWidth] / double($dbu)}]
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size [list $length $width]
  }
  return [lindex $slots [expr {[llength $names] - 1}] 0]
}

# spine edge (east), from the north corner down
# Crossbar bits go in pairs, xo[i] beside xi[i], as the spine interleaves its buses bit by bit.
set clock_y [lindex [edge_slots [expr {$::env(PORT_CLOCK_PIN_Y) + 0.5}] [expr {$::env(PORT_CLOCK_PIN_Y) - 0.5}] {} M6] 0 0]
set crossbar [concat \
  [interleave [port_names {xo_valid xo_head xo_tail xo_poison}] [port_names {xi_valid xi_head xi_tail xi_poison}]] \
  [interleave [port_names {xo_ovc*}] [port_names {xi_ovc*}]] \
  [interleave [port_names {xo_flit*}] [port_names {xi_flit*}]]]
set spine [concat \
  [port_names {req_valid req_out* req_vc* req_head req_tail req_class* req_age*}] \
  [port_names {gnt_valid gnt_ovc* hint_head* hint_idle* hint_body* cr_count* cr_ready}] \
  $crossbar \
  [port_names {occ_avg* ev_corr ev_uncorr ev_discard throttle cfg_node* cfg_ring* port_id* rst_n}] \
  [port_names {scan_en scan_in* scan_out*}]]
set spine_top [expr {$die_h - 1.0}]
set slots [edge_slots $spine_top 1.0 [list [expr {$clock_y - 1.0}] [expr {$clock_y + 1.0}]]]
set spine_low [place_edge $spine [expr {$die_w - $pin_length / 2}] $pin_length $slots]
place_pin -pin_name clk -layer M6 -location [list [expr {$die_w - $pin_length / 2}] $clock_y] -pin_size [list $pin_length 0.032]

# link edge (west), from the foot of the SRAM row down
set link [concat \
  [interleave [port_names {rx_valid rx_head rx_tail rx_poison}] [port_names {tx_valid tx_head tx_tail tx_poison}]] \
  [interleave [port_names {rx_vc*}] [port_names {tx_vc*}]] \
  [interleave [port_names {rx_flit*}] [port_names {tx_flit*}]] \
  [port_names {rx_active rx_ready rx_credit* tx_active tx_ready tx_credit*}]]
set link_top [expr {$::env(PORT_SRAM_ROW_Y) - $::env(MACRO_ROWS_HALO_Y)}]
set slots [edge_slots $link_top 1.0 {}]
set link_low [place_edge $link [expr {$pin_length / 2}] $pin_length $slots]

puts [format "pins: spine edge %d from %.2f to %.2f um, clock at %.3f, link edge %d from %.2f to %.2f um" \
  [expr {[llength $spine] + 1}] $spine_top $spine_low $clock_y [llength $link] $link_top $link_low]
