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

# AXI registers on the mean of the core registers that they talk to
# The delay cells ahead of the AXI tree leave it early, and cells are added at its head until
# its registers' mean reaches that of the core registers in the blocks that pass counters and
# flags between the two clocks, so that those paths need no hold buffers.
set axi_gate [$block findInst $::env(TOP_AXI_GATE)]
set axi_head [$block findInst clk_axi_delay0_buf]
set axi_root [$block findNet clk_axi_delay[expr {$::env(TOP_AXI_DELAY_CELLS) - 1}]]
if {$axi_head eq "NULL" || $axi_root eq "NULL"} {
  utl::error FLW 934 "no AXI delay chain ahead of the AXI tree"
}
set axi_pins [branch_registers $axi_root]
set core_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [$inst getName] ne $::env(TOP_AXI_DIVIDER)} {
    set pin [$inst findITerm CLK]
    set partner 0
    foreach pattern $::env(TOP_AXI_PARTNERS) {
      if {[string match $pattern [$inst getName]]} {
        set partner 1
      }
    }
    if {$partner && $pin ni $axi_pins} {
      lappend core_pins $pin
    }
  }
}
set core_mean [mean_of [lmap iterm $core_pins {pin_arrival $iterm}]]
set axi_cells 0
for {set stage 0} {$stage < 6} {incr stage} {
  set before [mean_of [lmap iterm $axi_pins {pin_arrival $iterm}]]
  if {$before >= $core_mean} {
    break
  }
  set head_input [$axi_head findITerm A]
  set trim [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_DELAY_BUFFER)] clk_axi_trim${stage}_buf]
  set trim_net [odb::dbNet_create $block clk_axi_trim$stage]
  $trim_net setSigType CLOCK
  [$trim findITerm A] connect [$head_input getNet]
  [$trim findITerm Y] connect $trim_net
  $head_input disconnect
  $head_input connect $trim_net
  lassign [$axi_head getLocation] x y
  $trim setLocation $x [expr {$y + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  $trim setPlacementStatus PLACED
  set axi_head $trim
  estimate_parasitics -placement
  set after [mean_of [lmap iterm $axi_pins {pin_arrival $iterm}]]
  if {$after - $core_mean > $core_mean - $before} {
    set upper [[$trim findITerm A] getNet]
    [$trim findITerm A] disconnect
    set inner [$trim findITerm Y]
    set loads [lsearch -all -inline -not -exact [$trim_net getITerms] $inner]
    odb::dbInst_destroy $trim
    foreach load $loads {
      $load disconnect
      $load connect $upper
    }
    odb::dbNet_destroy $trim_net
    estimate_parasitics -placement
    break
  }
  incr axi_cells
}
puts [format "AXI trim cells: %d, AXI registers at %.1f ps, core registers at %.1f ps" $axi_cells \
  [mean_of [lmap iterm $axi_pins {pin_arrival $iterm}]] $core_mean]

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

# the AXI divider's phase, read by the register block
# The divider is clocked at the root, some 600 ps ahead of the registers that read its
# phase, so hold repair delays those reads. They get a buffer of their own first, so that
# the hold buffers stay off the divider's own loop and the clock gate's enable.
set divider [$block findInst $::env(TOP_AXI_DIVIDER)]
set phase_net [[$divider findITerm QN] getNet]
set gate_pin [$axi_gate findITerm ENA]
set net [$gate_pin getNet]
set inversions 0
while {$net ne $phase_net} {
  set driver [$net getFirstOutput]
  set kind [expr {$driver eq "NULL" ? "" : [string range [[[$driver getInst] getMaster] getName] 0 2]}]
  if {$kind ni {INV BUF}} {
    utl::error FLW 935 "the AXI clock gate's enable does not come from the divider through buffers and inverters"
  }
  incr inversions [expr {$kind eq "INV"}]
  set net [[[$driver getInst] findITerm A] getNet]
}
if {[$gate_pin getNet] ne $phase_net} {
  set cell [expr {$inversions % 2 ? "INVx2_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  set gate_driver [odb::dbInst_create $block [[ord::get_db] findMaster $cell] axi_phase_gate_drv]
  set gate_net [odb::dbNet_create $block axi_phase_gate]
  [$gate_driver findITerm A] connect $phase_net
  [$gate_driver findITerm Y] connect $gate_net
  set old_net [$gate_pin getNet]
  $gate_pin disconnect
  $gate_pin connect $gate_net
  lassign [$axi_gate getLocation] x y
  $gate_driver setLocation $x [expr {$y + [[[lindex [$block getRows] 0] getSite] getHeight]}]
  $gate_driver setPlacementStatus PLACED

  # the old chain, where nothing else reads it
  while {$old_net ne $phase_net && [llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
    set old_inst [[$old_net getFirstOutput] getInst]
    set upper [[$old_inst findITerm A] getNet]
    odb::dbInst_destroy $old_inst
    odb::dbNet_destroy $old_net
    set old_net $upper
  }
}
set gate_enable [$gate_pin getNet]
set phase_loads {}
set sum_x 0
set sum_y 0
foreach iterm [$phase_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || $inst eq $divider || $inst eq $axi_gate} {
    continue
  }
  set feeds_gate 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] eq $gate_enable} {
      set feeds_gate 1
    }
  }
  if {$feeds_gate} {
    continue
  }
  lappend phase_loads $iterm
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
if {[llength $phase_loads]} {
  set phase_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] axi_phase_read_buf]
  set phase_read [odb::dbNet_create $block axi_phase_read]
  [$phase_buffer findITerm A] connect $phase_net
  [$phase_buffer findITerm Y] connect $phase_read
  foreach iterm $phase_loads {
    $iterm disconnect
    $iterm connect $phase_read
  }
  set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
  $phase_buffer setLocation [expr {$sum_x / [llength $phase_loads]}] \
    [expr {$sum_y / [llength $phase_loads] / $row_h * $row_h}]
  $phase_buffer setPlacementStatus PLACED

  # Sign-off read these reads 27 ps worse in hold at the fast corner than repair did, so
  # delay cells ahead of their loads give repair a head start.
  delay_chain $phase_read $phase_loads $::env(TOP_PHASE_DELAY_CELLS) axi_phase_delay
  for {set stage 0} {$stage < $::env(TOP_PHASE_DELAY_CELLS)} {incr stage} {
    [$block findNet axi_phase_delay$stage] setSigType SIGNAL
  }
  estimate_parasitics -placement
}
puts "AXI phase loads behind their own buffer: [llength $phase_loads]"

# setup and hold repair, then legal placement
repair_timing_helper

# threshold flavours by slack
# Repair takes SLVT cells freely, where the plan allows them for at most 32% of the cells.
# SLVT cells go back to their LVT twins, those with the most slack first, until the share
# reaches TOP_SLVT_TARGET percent, and none whose paths keep less than TOP_VT_RECOVER_SLACK.
set logic_cells 0
set slvt_cells {}
foreach inst [$block getInsts] {
  if {![regexp {^(\w+?)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> base vt]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
    continue
  }
  incr logic_cells
  if {$vt ne "SL"} {
    continue
  }
  set worst ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
  if {$worst ne "" && $twin ne "NULL"} {
    lappend slvt_cells [list $inst $twin $worst]
  }
}
set slvt_count [llength $slvt_cells]
set allowed [expr {int($logic_cells * $::env(TOP_SLVT_TARGET) / 100.0)}]
set recovered 0
foreach cell [lsort -real -decreasing -index 2 $slvt_cells] {
  lassign $cell inst twin slack
  if {$slvt_count - $recovered <= $allowed || $slack < $::env(TOP_VT_RECOVER_SLACK)} {
    break
  }
  $inst swapMaster $twin
  incr recovered
}
estimate_parasitics -placement
puts [format "SLVT cells back to LVT: %d, SLVT %.1f%% of %d cells" $recovered \
  [expr {100.0 * ($slvt_count - $recovered) / $logic_cells}] $logic_cells]
detailed_placement
check_placement -verbose
report_clock_latency -digits 1 -include_internal_latency
report_clock_skew -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
