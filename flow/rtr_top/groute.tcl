source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

set out_dir $::env(TOP_GROUTE_DIR)
file mkdir $out_dir
global_route -congestion_report_file $out_dir/overflow.rpt -allow_congestion -verbose \
  -guide_file $out_dir/route.guide
estimate_parasitics -global_routing
set setup_wns [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# the spine, and the south band around the pll keep-out
set spine_x1 0
set spine_x2 [$die xMax]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "rtr_port"} {
    if {[$box xMax] < [$die xMax] / 2} {
      set spine_x1 [expr {max($spine_x1, [$box xMax])}]
    } else {
      set spine_x2 [expr {min($spine_x2, [$box xMin])}]
    }
  } elseif {$master eq "netpll"} {
    set pll_box $box
  }
}
set south_y2 [expr {[$pll_box yMax] + 20 * $dbu}]
set mid_y [expr {[$die yMax] / 2}]

# overflow markers
set total_markers 0
set south_markers 0
set stream [open $out_dir/overflow.rpt]
while {[gets $stream line] >= 0} {
  if {[regexp {\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} {
    incr total_markers
    if {$y1 * $dbu < $south_y2 && $x2 * $dbu > $spine_x1 && $x1 * $dbu < $spine_x2} {
      incr south_markers
    }
  }
}
close $stream

# wires across the middle of the spine, from the guides: one per net and gcell column on a vertical layer
set crossing {}
set stream [open $out_dir/route.guide]
while {[gets $stream line] >= 0} {
  if {[catch {llength $line} count]} {
    continue
  }
  if {$count == 5 && [string is integer [lindex $line 0]]} {
    lassign $line x1 y1 x2 y2 layer
    if {$y1 < $mid_y && $y2 > $mid_y && $x2 > $spine_x1 && $x1 < $spine_x2} {
      dict set crossing $layer "$net,$x1" 1
    }
  } elseif {$count == 1 && $line ni {( )}} {
    set net $line
  }
}
close $stream

set summary [open $::env(TOP_CONGESTION) w]
puts $summary [format "spine %.3f to %.3f um, cut at y = %.3f um" \
  [expr {$spine_x1 / double($dbu)}] [expr {$spine_x2 / double($dbu)}] [expr {$mid_y / double($dbu)}]]
puts $summary [format "%-6s %8s %10s %8s %8s" layer tracks "strap-free" wires usage]
set total_tracks 0
set total_free 0
set total_wires 0
foreach layer_name {M3 M5 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $layer && [$sbox yMin] <= $mid_y && [$sbox yMax] >= $mid_y} {
          lappend straps [list [$sbox xMin] [$sbox xMax]]
        }
      }
    }
  }
  set tracks 0
  set free 0
  foreach x [$grid getGridX] {
    if {$x < $spine_x1 || $x > $spine_x2} {
      continue
    }
    incr tracks
    set blocked 0
    foreach strap $straps {
      if {$x > [lindex $strap 0] - $half && $x < [lindex $strap 1] + $half} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      incr free
    }
  }
  set wires 0
  if {[dict exists $crossing $layer_name]} {
    set wires [dict size [dict get $crossing $layer_name]]
  }
  puts $summary [format "%-6s %8d %10d %8d %7.1f%%" $layer_name $tracks $free $wires [expr {100.0 * $wires / $free}]]
  incr total_tracks $tracks
  incr total_free $free
  incr total_wires $wires
}
puts $summary [format "%-6s %8d %10d %8d %7.1f%%" all $total_tracks $total_free $total_wires \
  [expr {100.0 * $total_wires / $total_free}]]
puts $summary "overflow markers: $total_markers in all, $south_markers in the south band (y < [expr {$south_y2 / double($dbu)}] um, spine)"
puts $summary [format "after global route: setup at the slow corner, wns %.1f ps, tns %.1f ps" $setup_wns $setup_tns]
close $summary
