set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_inst {net} {
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

# a buffer whose input comes from the clock port through buffers alone
proc ungated {inst} {
  while {$inst ne ""} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set inst [driver_inst $net]
  }
  return 0
}

# ungated leaves of the register tree
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [driver_inst [[$inst findITerm CLK] getNet]]
  if {$leaf eq "" || [dict exists $leaves [$leaf getName]] || ![ungated $leaf]} {
    continue
  }
  dict set leaves [$leaf getName] [list [$leaf getLocation] [[$leaf findITerm A] getNet]]
}

# SRAM clock pins on the register tree
# Each pin gets a buffer of its own beside the macro, driven from the net above the
# nearest leaf. A pin hung on a leaf itself loaded that leaf with 25 fF and its wire,
# which clocked the SRAM and the leaf's registers 70 ps late.
set master [$db findMaster $::env(PORT_SRAM_CLOCK_BUFFER)]
set offset [expr {round($::env(PORT_SRAM_CLOCK_OFFSET) * $dbu)}]
foreach entry $::port_sram_clocks {
  lassign $entry name pin
  set inst [$block findInst $name]
  set box [[$inst findITerm $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set body [$inst getBBox]
  if {$x - [$body xMin] < [$body xMax] - $x} {
    set x [expr {[$body xMin] - $offset - [$master getWidth]}]
  } else {
    set x [expr {[$body xMax] + $offset}]
  }
  set best ""
  dict for {leaf data} $leaves {
    lassign [lindex $data 0] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $leaf
      set nearest $distance
    }
  }
  set buffer [odb::dbInst_create $block $master "clkbuf_sram_[string map {. _} $name]_$pin"]
  set net [odb::dbNet_create $block "[$buffer getName]_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex [dict get $leaves $best] 1]
  [$buffer findITerm Y] connect $net
  [$inst findITerm $pin] connect $net
  set core [$block getCoreArea]
  set y [expr {min($y, [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "cts: [llength $::port_sram_clocks] SRAM clock pins on buffers beside the leaves of [dict size $leaves]"
global_connect
detailed_placement

# constraints against the built tree
# The port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
estimate_parasitics -placement

# setup and hold repair, then legal placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_clock_skew -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
