# constraints against the built tree
# The port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc branch_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      lappend pins {*}[branch_registers [[[$iterm getInst] findITerm Y] getNet]]
    } elseif {[$master getType] ne "BLOCK" && [$iterm isClocked]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc mean_of {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {[llength $values] ? $total / [llength $values] : 0.0}]
}

set block [ord::get_db_block]

# leaves over the cap skip a level
# The tree builder skews some leaves late for timing and pads some branches with buffers
# of a single load. A leaf whose registers arrive after the cap loses the nearest such
# buffer above it, or else is hung one level further up, twice at most.
proc skip_late_leaves {} {
  set block [ord::get_db_block]
  set skipped 0
  for {set pass 0} {$pass < 2} {incr pass} {
    set removed {}
    foreach inst [$block getInsts] {
      if {[dict exists $removed $inst]} {
        continue
      }
      if {![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] eq "NULL"} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {[$output getSigType] ne "CLOCK"} {
        continue
      }
      set arrivals {}
      foreach iterm [$output getITerms] {
        if {[$iterm isClocked] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
          lappend arrivals [pin_arrival $iterm]
        }
      }
      if {![llength $arrivals] || [tcl::mathfunc::max {*}$arrivals] <= $::env(TOP_INSERTION_CAP)} {
        continue
      }
      # a buffer above with a single load is taken out, else the leaf moves up a level
      set ancestor [[[$inst findITerm A] getNet] getFirstOutput]
      set bypassed 0
      while {$ancestor ne "NULL" && [string match BUF* [[[$ancestor getInst] getMaster] getName]] \
        && ![string match clk_* [[$ancestor getInst] getName]]} {
        set above [[$ancestor getInst] findITerm A]
        set loads [lsearch -all -inline -not -exact [[$ancestor getNet] getITerms] $ancestor]
        if {[llength $loads] == 1 && ![llength [[$ancestor getNet] getBTerms]]} {
          set load [lindex $loads 0]
          set upper [$above getNet]
          set lower [$ancestor getNet]
          $load disconnect
          dict set removed [$ancestor getInst] 1
          odb::dbInst_destroy [$ancestor getInst]
          odb::dbNet_destroy $lower
          $load connect $upper
          set bypassed 1
          break
        }
        set ancestor [[$above getNet] getFirstOutput]
      }
      if {!$bypassed} {
        set parent [[[$inst findITerm A] getNet] getFirstOutput]
        if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]] \
          || [string match clk_* [[$parent getInst] getName]]} {
          continue
        }
        set grandparent [[[$parent getInst] findITerm A] getNet]
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $grandparent
      }
      incr skipped
    }
    estimate_parasitics -placement
  }
  puts "clock leaves over $::env(TOP_INSERTION_CAP) ps moved up: $skipped"
}
skip_late_leaves

# gated branches moved up their trees
# The tree builder balances a clock gate's clock pin like a register's, so the gate's own
# delay and the tree behind it come on top. Each gate whose latest register arrives after
# the cap is hung from the net further up its tree, up to the trunk, that makes up the
# difference and no more, since every picosecond moved comes off the gate's enable path.
# The gates load the nets that they join, so this is done three times.
set gates {}
set ungated {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] && [$inst getName] ne $::env(TOP_AXI_GATE)} {
    lappend gates $inst
  } elseif {[regexp {^(SDF|DFF)} $master] && [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst] ne "NULL"} {
    set driver [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$driver getMaster] getName]]} {
      lappend ungated [pin_arrival [$inst findITerm CLK]]
    }
  }
}
set target [mean_of $ungated]
set moved 0
for {set pass 0} {$pass < 3} {incr pass} {
  set moves {}
  foreach gate $gates {
    set arrivals [lmap iterm [branch_registers [[$gate findITerm GCLK] getNet]] {pin_arrival $iterm}]
    if {![llength $arrivals]} {
      continue
    }
    set late [expr {[tcl::mathfunc::max {*}$arrivals] - $::env(TOP_INSERTION_CAP) + $::env(TOP_GATE_TOLERANCE)}]
    if {$late <= 0} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set wanted [expr {[pin_arrival $clock_pin] - $late}]
    set best [$clock_pin getNet]
    set best_error $late
    set net $best
    while {1} {
      set driver [$net getFirstOutput]
      set error [expr {abs([pin_arrival $driver] - $wanted)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
      set driver_master [[[$driver getInst] getMaster] getName]
      if {![string match BUF* $driver_master] || [[$driver getInst] getName] eq "clk_root_buf"} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$best ne [$clock_pin getNet]} {
      lappend moves $clock_pin $best
      puts [format "clock gate %s: %.1f ps late, from %s to %s" [$gate getName] $late [[$clock_pin getNet] getName] [$best getName]]
    }
  }
  foreach {clock_pin net} $moves {
    $clock_pin disconnect
    $clock_pin connect $net
  }
  estimate_parasitics -placement
  incr moved [expr {[llength $moves] / 2}]
}
puts [format "clock gates moved up their trees: %d moves for %d gates, ungated registers at %.1f ps" \
  $moved [llength $gates] $target]

# the gates' new loads make some leaves late again
skip_late_leaves

# partitions behind delay cells of their own
# The tree builder balances the spine's registers against the partitions' latest registers,
# and the port budgets count from the mean of the spine's registers. Each partition's clock
# pin gets delay cells beside it until its registers, at the pin's arrival and the
# partition's own latency, reach that mean.
set spine_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [$inst getName] ne $::env(TOP_AXI_DIVIDER)} {
    lappend spine_pins [$inst findITerm CLK]
  }
}
set spine_mean [mean_of [lmap iterm $spine_pins {pin_arrival $iterm}]]
set port_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rtr_port"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set wanted [expr {$spine_mean - $::env(TOP_PORT_LATENCY)}]
  set pin_box [$clock_pin getBBox]
  set core [$block getCoreArea]
  set x [expr {[$pin_box xMin] < ([$core xMin] + [$core xMax]) / 2 ? [$pin_box xMax] + 2000 : [$pin_box xMin] - 3000}]
  for {set stage 0} {$stage < 6} {incr stage} {
    set before [pin_arrival $clock_pin]
    if {$before >= $wanted} {
      break
    }
    delay_chain [$clock_pin getNet] [list $clock_pin] 1 [$inst getName]_clk_delay$stage $::env(TOP_PORT_CLOCK_BUFFER)
    set buffer [$block findInst [$inst getName]_clk_delay${stage}0_buf]
    $buffer setLocation [expr {$x + ($x < [$pin_box xMin] ? -1 : 1) * $stage * 1000}] [expr {[$pin_box yMin] / 270 * 270}]
    estimate_parasitics -placement
    set after [pin_arrival $clock_pin]
    if {$after - $wanted > ($after - $before) / 2} {
      set inner [$clock_pin getNet]
      set outer [[$buffer findITerm A] getNet]
      $clock_pin disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $inner
      $clock_pin connect $outer
      estimate_parasitics -placement
      break
    }
    incr port_cells
  }
}
puts [format "clock delay cells at the partitions: %d, spine registers at %.1f ps" $port_cells $spine_mean]

# setup and hold repair, then legal placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_clock_latency -digits 1 -include_internal_latency
report_clock_skew -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
