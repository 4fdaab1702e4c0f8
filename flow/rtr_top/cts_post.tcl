# constraints against the built tree
# The port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
# The AXI divider, clocked at the root some 600 ps ahead of the leaves, ends scan chain 17
# until the ECO stage takes it out of the chain on the routed layout.
# Sign-off leaves scan_en free in the functional mode, so its scan input is timed at the
# core period there, and repair works on it like on any other path.
# stronger scan flops for the repair that follows
unset_dont_use [get_lib_cells $::env(TOP_REPAIR_FLOP_CELLS)]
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

# spine rows brought to their insertion
# The tree builder balances each row's registers below its tap at the depth that the row
# needs, well short of the router's insertion delay. Delay cells ahead of each row's tap
# bring the mean of the row's ungated registers to TOP_SPINE_INSERTION, as the flow's late
# arrival at the slow corner.
set spine_cells 0
foreach row {0 1 2 3} {
  set tap [$block findInst clk_row${row}_buf]
  set pins [branch_registers [[$tap findITerm Y] getNet]]
  set mean [mean_of [lmap iterm $pins {pin_arrival $iterm}]]
  set step 30.0
  set count 0
  lassign [$tap getLocation] x y
  while {$count < 10 && $mean < $::env(TOP_SPINE_INSERTION)} {
    set head [$tap findITerm A]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_DELAY_BUFFER)] clk_row${row}_delay${count}_buf]
    set net [odb::dbNet_create $block clk_row${row}_d$count]
    $net setSigType CLOCK
    [$cell findITerm A] connect [$head getNet]
    [$cell findITerm Y] connect $net
    $head disconnect
    $head connect $net
    $cell setLocation [expr {$x + round(4.0 * [$block getDbUnitsPerMicron]) + 2 * $count * [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
    $cell setPlacementStatus PLACED
    estimate_parasitics -placement
    set after [mean_of [lmap iterm $pins {pin_arrival $iterm}]]
    set step [expr {$after - $mean}]
    set mean $after
    incr count
  }
  # the last cell's kind, or no last cell, whichever lands nearest
  if {$count} {
    set last [$block findInst clk_row${row}_delay[expr {$count - 1}]_buf]
    set best [list [[$last getMaster] getName] [expr {abs($mean - $::env(TOP_SPINE_INSERTION))}]]
    foreach master $::env(TOP_ROW_TRIM_CELLS) {
      $last swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set error [expr {abs([mean_of [lmap iterm $pins {pin_arrival $iterm}]] - $::env(TOP_SPINE_INSERTION))}]
      if {$error < [lindex $best 1]} {
        set best [list $master $error]
      }
    }
    $last swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    set upper [[$last findITerm A] getNet]
    set lower [[$last findITerm Y] getNet]
    set head [$tap findITerm A]
    $head disconnect
    $head connect $upper
    estimate_parasitics -placement
    if {abs([mean_of [lmap iterm $pins {pin_arrival $iterm}]] - $::env(TOP_SPINE_INSERTION)) <= [lindex $best 1]} {
      odb::dbInst_destroy $last
      odb::dbNet_destroy $lower
      incr count -1
    } else {
      $head disconnect
      $head connect $lower
    }
    estimate_parasitics -placement
    set mean [mean_of [lmap iterm $pins {pin_arrival $iterm}]]
  }
  incr spine_cells $count
  puts [format "spine row %d: %d delay cells, %d registers at %.1f ps" $row $count [llength $pins] $mean]
}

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

# partitions on their designed branches
# Each row's two partitions hang from a branch of the trunk's half that the tree builder
# does not see, so their clock pins arrive where the trunk and this branch put them. Delay
# cells of one kind, TOP_PORT_DELAY_CELLS of them, set where the partitions' latest registers
# stand: the pin's arrival plus the clock tree path of the partition's timing view, at the
# slow corner (late arrival). The count is a setting, not chosen here, so that the few
# picoseconds by which the spine's placement moves the trunk cannot change it; a result
# further than TOP_PORT_INSERTION_TOLERANCE from TOP_PORT_INSERTION stops the flow.
proc clock_tree_path {lib_file} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  set clock_pin [string first "pin(\"$::env(TOP_PORT_CLOCK_PIN)\")" $text]
  set arc [string first "max_clock_tree_path" $text $clock_pin]
  if {$clock_pin < 0 || $arc < 0} {
    utl::error FLW 936 "no max_clock_tree_path on pin $::env(TOP_PORT_CLOCK_PIN) in $lib_file"
  }
  if {![regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    utl::error FLW 937 "no rising clock tree path table in $lib_file"
  }
  set template_at [string first "lu_table_template($template)" $text]
  if {$template_at < 0 || ![regexp -start $template_at {index_1\("([^"]+)"\)} $text -> index]} {
    utl::error FLW 938 "no index of table template $template in $lib_file"
  }
  return [list [split $index ,] [split $values ,]]
}

proc table_at {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && [lindex $index [expr {$i + 1}]] < $slew} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set port_table [clock_tree_path $::env(TOP_PORT_LIB)]
proc row_insertion {pins table} {
  set values {}
  foreach pin $pins {
    set sta_pin [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
    lappend values [expr {[get_property $sta_pin arrival_max_rise] + [table_at $table [get_property $sta_pin slew_max_rise]]}]
  }
  return [mean_of $values]
}

set port_cells 0
foreach tap_inst [lsort [lmap inst [$block getInsts] {expr {[regexp {^clk_port\d+_buf$} [$inst getName]] ? [$inst getName] : [continue]}}]] {
  set tap [$block findInst $tap_inst]
  set branch [[$tap findITerm Y] getNet]
  set pins [lsearch -all -inline -not -exact [$branch getITerms] [$tap findITerm Y]]
  set ports {}
  foreach pin $pins {
    foreach load [[[[$pin getInst] findITerm Y] getNet] getITerms] {
      if {[[[$load getInst] getMaster] getName] eq "rtr_port"} {
        lappend ports $load
      }
    }
  }
  set row [string map {clk_port "" _buf ""} $tap_inst]
  set chain {}
  for {set stage 0} {$stage < $::env(TOP_PORT_DELAY_CELLS)} {incr stage} {
    # one more cell between the last cell, or the tap, and the partitions' drivers
    set driver [expr {[llength $chain] ? [lindex $chain end] : $tap}]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_PORT_DELAY_BUFFER)] clk_port${row}_delay${stage}_buf]
    lassign [$driver getLocation] x y
    $cell setLocation [expr {$x - 2 * [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
    $cell setPlacementStatus PLACED
    set old_net [[$driver findITerm Y] getNet]
    set new_net [odb::dbNet_create $block clk_port_row${row}_d$stage]
    $new_net setSigType CLOCK
    foreach pin $pins {
      $pin disconnect
      $pin connect $new_net
    }
    [$cell findITerm A] connect $old_net
    [$cell findITerm Y] connect $new_net
    lappend chain $cell
  }
  estimate_parasitics -placement
  set inserted [row_insertion $ports $port_table]
  if {abs($inserted - $::env(TOP_PORT_INSERTION)) > $::env(TOP_PORT_INSERTION_TOLERANCE)} {
    utl::error FLW 940 [format "partition row %s: latest registers at %.1f ps, more than %s ps from %s ps; set TOP_PORT_DELAY_CELLS anew" \
      $row $inserted $::env(TOP_PORT_INSERTION_TOLERANCE) $::env(TOP_PORT_INSERTION)]
  }
  incr port_cells [llength $chain]
  puts [format "partition row %s: %d delay cells, pins at %s ps, latest registers at %.1f ps" $row \
    [llength $chain] \
    [join [lmap pin $ports {format %.1f [get_property [get_pins "[[$pin getInst] getName]/clk"] arrival_max_rise]}] " "] \
    [row_insertion $ports $port_table]]
}
puts [format "clock delay cells at the partitions: %d; spine registers at %.1f ps" $port_cells \
  [mean_of [lmap iterm [lmap inst [$block getInsts] {expr {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [$inst getName] ne $::env(TOP_AXI_DIVIDER) ? [$inst findITerm CLK] : [continue]}}] {pin_arrival $iterm}]]]

# the AXI divider feeds the clock gate's enable alone
# It is clocked at the root, some 600 ps ahead of the leaf registers, so a reader on the
# leaf tree would need that much hold padding. The core reads the AXI phase from registers
# of its own on the leaf trees instead.
set divider [$block findInst $::env(TOP_AXI_DIVIDER)]
set phase_net [[$divider findITerm QN] getNet]
set gate_enable [[$axi_gate findITerm ENA] getNet]
proc divider_loads {net divider gate} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $divider || [$iterm getInst] eq $gate} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(INV|BUF)} $master]} {
      lappend found {*}[divider_loads [[[$iterm getInst] findITerm Y] getNet] $divider $gate]
    } else {
      lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}
set stray [divider_loads $phase_net $divider $axi_gate]
if {[llength $stray]} {
  utl::error FLW 935 "the AXI divider drives more than the clock gate's enable: [lrange $stray 0 4]"
}
puts "AXI divider: drives the clock gate's enable only"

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
  if {$vt ne "SL" || [$inst isDoNotTouch]} {
    continue
  }
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {$clock_cell} {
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
source [file join [file dirname [info script]] region_join.tcl]
join_regions
detailed_placement
check_placement -verbose
report_clock_latency -digits 1 -include_internal_latency
report_clock_skew -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
