set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]

set pll ""
set port_names {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    netpll {set pll $inst}
    rtr_port {lappend port_names "^[$inst getName]\$"}
  }
}
set pll_name [$pll getName]

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern "^${pll_name}\$" -pin_pattern {^VDDA$} -power
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDA

# M9 pairs follow the pll's own M9 supply pins: the ground straps run into its ground pins,
# and the VDD straps stop at the keep-out where its VDDA pins take their places.
set ground_x {}
lassign [$pll getLocation] pll_x0 pll_y0
foreach mpin [[[$pll findITerm VSS] getMTerm] getMPins] {
  foreach shape [$mpin getGeometry] {
    if {[[$shape getTechLayer] getName] eq "M9"} {
      lappend ground_x [expr {($pll_x0 + ([$shape xMin] + [$shape xMax]) / 2.0) / $dbu}]
    }
  }
}
set ground_x [lsort -real $ground_x]
set m9_pitch [expr {[lindex $ground_x 1] - [lindex $ground_x 0]}]
set m9_offset [expr {fmod([lindex $ground_x 0] - $core_x, $m9_pitch)}]
set m9_spacing [expr {$m9_pitch / 2 - 1.6}]
puts [format "M9 pairs every %.3f um from %.3f, pll ground pins at %s" $m9_pitch $m9_offset $ground_x]

# spine grid: rails, M5 and M6 as in the partitions, M7 over everything, M8 and M9 to the bumps
# The M5 and M7 offsets keep every strap at least 1 um off the partitions' side edges at the
# link gap of config.mk. Nearer, the strap's vias and the M6 straps that end on it leave the
# router no legal way out of the partitions' pins.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 3.264 -nets {VSS VDD}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504 -nets {VSS VDD}
set m7_width 0.544
set m7_pitch 21.6
set m7_offset 3.584
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_width -pitch $m7_pitch -offset $m7_offset -nets {VSS VDD}
# With TOP_GRID_REINFORCE set, as the ECO stage sets it on the routed layout, M8 and M9 are as
# dense as the rules allow for 1.6 um straps, since they carry no signals: M8 pairs every 5.6 um
# (1.2 um apart, where 1.0 is the least beside a wide strap), and a second set of M9 pairs 4 um
# on from those in line with the pll's pins, so that a 16 um bump pad lands on two or three
# straps of its net. The eight partitions draw nine tenths of the power through these layers.
set reinforce [expr {[info exists ::env(TOP_GRID_REINFORCE)] && $::env(TOP_GRID_REINFORCE) eq "1"}]
if {$reinforce} {
  add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.2 -pitch 5.6 -offset 2.92 -nets {VSS VDD}
} else {
  add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 16.92 -nets {VSS VDD}
}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset \
  -nets {VSS VDD}
if {$reinforce} {
  add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing $m9_spacing -pitch $m9_pitch \
    -offset [expr {fmod($m9_offset + $m9_pitch / 4, $m9_pitch)}] -nets {VSS VDD}
}

# link gaps: a pair of M7 straps in each
# The gap rows reach the grid only through the gap's own M5 and M6 straps, so a gap that
# the M7 pitch misses gets a pair in its middle, which the M8 straps cross.
set core_x2 [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set gaps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtr_port"} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  if {$x1 - $core_x < 20.0} {
    dict set gaps west [list $core_x $x1]
  } elseif {$core_x2 - $x2 < 20.0} {
    dict set gaps east [list $x2 $core_x2]
  }
}
set pair [expr {3 * $m7_width}]
dict for {side gap} $gaps {
  lassign $gap gx1 gx2
  set covered 0
  for {set x [expr {$core_x + $m7_offset - $m7_width / 2}]} {$x < $gx2} {set x [expr {$x + $m7_pitch}]} {
    if {$x >= $gx1 && $x + $pair <= $gx2} {
      set covered 1
    }
  }
  if {!$covered} {
    set offset [expr {($gx1 + $gx2 - $pair) / 2 + $m7_width / 2 - $core_x}]
    add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_width -pitch $m7_pitch -offset $offset \
      -number_of_straps 1 -nets {VSS VDD}
    puts [format "M7 pair in the %s link gap at %.3f um" $side [expr {$core_x + $offset}]]
  }
}

# partitions, with TOP_GRID_REINFORCE: an M7 pair over the middle of each partition's M6 pins
# A partition's current enters its M6 pins from the M7 straps above them and runs along the pins
# to the cells. The spine's M7 pitch leaves four columns over a partition, with the middle of
# the pins, where the drop analysis takes a partition's current, 11 um from the nearest. The pair
# stands there with its two straps 0.096 um apart, so that each supply's vias come within
# 0.05 um of the middle. The top routes no signal on M7 over the partitions.
set middle_spacing 0.096
set middle_columns {}
foreach inst [$block getInsts] {
  if {!$reinforce || [[$inst getMaster] getName] ne "rtr_port"} {
    continue
  }
  set box [$inst getBBox]
  set middles {}
  foreach net_name {VSS VDD} {
    set x1 {}
    set x2 {}
    foreach mpin [[[$inst findITerm $net_name] getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "M6"} {
          lappend x1 [$shape xMin]
          lappend x2 [$shape xMax]
        }
      }
    }
    set middle [expr {([tcl::mathfunc::min {*}$x1] + [tcl::mathfunc::max {*}$x2]) / 2.0 / $dbu}]
    if {[string match "*MY*" [$inst getOrient]] || [$inst getOrient] eq "R180"} {
      set middle [expr {[$box xMax] / double($dbu) - $middle}]
    } else {
      set middle [expr {[$box xMin] / double($dbu) + $middle}]
    }
    lappend middles $middle
  }
  set middle [expr {([lindex $middles 0] + [lindex $middles 1]) / 2.0}]
  set offset [expr {$middle - ($m7_width + $middle_spacing) / 2 - $core_x}]
  if {[lsearch -exact $middle_columns [format %.3f $offset]] < 0} {
    lappend middle_columns [format %.3f $offset]
    add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $middle_spacing -pitch $m7_pitch \
      -offset $offset -number_of_straps 1 -nets {VSS VDD}
    puts [format "M7 pair over the middle of %s's pins at %.3f um" [$inst getName] $middle]
  }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 straps are the supply pins, picked up by the M7 straps above
define_pdn_grid -name partitions -macro -instances [join $port_names " "] -grid_over_boundary \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# pll: M8 straps of its own join the VDDA pins, with the core straps kept off the body and halo
define_pdn_grid -name pll -macro -instances "^${pll_name}\$" -grid_over_boundary -voltage_domains CORE \
  -halo {10 10 10 10}
add_pdn_stripe -grid pll -layer M8 -width 1.6 -pitch 20.0 -offset 10.0 -nets {VDDA}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114
