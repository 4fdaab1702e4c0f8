set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set first_chain $::env(TOP_SCAN_FIRST_CHAIN)
set chains $::env(TOP_SCAN_CHAINS)
set band [expr {round($::env(TOP_SCAN_BAND) * $dbu)}]
set axi_gate [$block findInst $::env(TOP_AXI_GATE)]
if {$axi_gate eq "NULL"} {
  utl::error FLW 950 "scan: no AXI clock gate $::env(TOP_AXI_GATE)"
}
set ::scan_axi_clock [[$axi_gate findITerm GCLK] getNet]

# clock of a register: the AXI clock if its clock net comes from the AXI gate, through
# buffers and the gates below it, else the core clock
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {$net eq $::scan_axi_clock} {
      return axi
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[string match BUF* [$master getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      break
    }
  }
  return core
}

# scan flops by clock, then by location
# The core flops come first, then the AXI flops, each as a serpentine over bands of rows
# from the south edge, where the scan pins are. The chains share the order in equal parts,
# so that only one chain passes from the core clock to the AXI clock. The AXI divider flop,
# clocked at the root ahead of both trees, comes last, where it takes its bit from a later
# clock and holds it for the scan output. As the last flop of chain 17 it would be the port
# register of scan_out[17], clocked about 570 ps ahead of the test clock's mean arrival at the
# others, so the ECO stage takes it out of the chain on the routed layout (ECO_SCAN_BYPASS) and
# its feeder, beside the root, drives the scan output. Stitched without the divider, the top
# was placed anew and its clock tree missed the insertion limit (record of the top's closure).
set divider [$block findInst $::env(TOP_AXI_DIVIDER)]
if {$divider eq "NULL"} {
  utl::error FLW 955 "scan: no AXI divider flop $::env(TOP_AXI_DIVIDER)"
}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 951 "scan: [$inst getName] is stitched already"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  set domain [expr {$inst eq $divider ? 2 : ([clock_domain $inst] eq "core" ? 0 : 1)}]
  lappend flops [list $domain $row $key [$inst getName] $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 3 $flops]]]]

# the divider's scan input
# The divider captures at the root, about a tree's insertion ahead of the AXI flop that feeds
# it, so that path has the period less the insertion: about 110 ps for the flop's clock to
# output and the wire. The divider and the clock gate stand at the root, which the clock tree
# script puts just north of the PLL's keep-out at its clock output. The AXI flop nearest to
# that spot among those whose output drives one other pin at most, synchronizer stages
# (TOP_SYNCHRONIZERS) left beside each other, moves from its place in the
# serpentine to just ahead of the divider, and from its place in the layout to beside the
# root, where the detailed placement makes its place legal. Its own paths are AXI paths of
# twice the core period.
proc qn_fanout {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}
set pll ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "netpll"} {
    set pll $inst
  }
}
if {$pll eq ""} {
  utl::error FLW 958 "scan: no PLL to find the clock root by"
}
set site [[lindex [$block getRows] 0] getSite]
set clkout [[$pll findITerm CLKOUT] getBBox]
set root_x [expr {([$clkout xMin] + [$clkout xMax]) / 2 / [$site getWidth] * [$site getWidth]}]
set root_y [expr {([[$pll getBBox] yMax] + round($::env(TOP_PLL_HALO) * $dbu)) / [$site getHeight] * [$site getHeight] \
  + [$site getHeight]}]
set feeder ""
foreach member $flops {
  if {[lindex $member 0] != 1 || [qn_fanout [lindex $member 4]] > 1} {
    continue
  }
  set synchronizer 0
  foreach pattern $::env(TOP_SYNCHRONIZERS) {
    if {[string match $pattern [lindex $member 3]]} {
      set synchronizer 1
    }
  }
  if {$synchronizer} {
    continue
  }
  lassign [[lindex $member 4] getLocation] x y
  set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
  if {$feeder eq "" || $distance < [lindex $feeder 0]} {
    set feeder [list $distance $member]
  }
}
if {$feeder eq ""} {
  utl::error FLW 956 "scan: no AXI flop with a light load to feed the divider"
}
lassign $feeder distance member
set at [lsearch -exact -index 3 $flops [lindex $member 3]]
set flops [linsert [lreplace $flops $at $at] end-1 $member]
if {[lindex $flops end 4] ne $divider} {
  utl::error FLW 957 "scan: the divider is not last in the order"
}
[lindex $member 4] setLocation [expr {$root_x + 20 * [$site getWidth]}] $root_y
[lindex $member 4] setPlacementStatus PLACED
puts [format "scan: the divider takes its bit from %s, moved %.2f um to beside the clock root" [lindex $member 3] \
  [expr {double($distance) / $dbu}]]
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 952 "scan: $count scan flops for $chains chains"
}
set axi_count [llength [lsearch -all -index 0 $flops 1]]
puts "scan: $count scan flops, [expr {$count - $axi_count}] on the core clock and $axi_count on the AXI clock"

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# a buffer between a scan port and the chain, placed at the core edge beside the pin
proc port_buffer {bterm} {
  set block [ord::get_db_block]
  set name [$bterm getName]
  set outer [$bterm getNet]
  if {$outer eq "NULL"} {
    set outer [odb::dbNet_create $block $name]
    $bterm connect $outer
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_port_[string map {[ _ ] {}} $name]"]
  set inner [odb::dbNet_create $block "[$buffer getName]_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm Y] connect $outer
    [$buffer findITerm A] connect $inner
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $inner
}

# a net that nothing reads any more, with the constant or buffer that drove it
proc drop_unread {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set upstream {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend upstream [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
    } elseif {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
  foreach net $upstream {
    if {$net ne "NULL"} {
      drop_unread $net
    }
  }
}

# the chain's last QN drives the port's buffer, and the constant that drove the port goes
proc connect_scan_out {bterm net} {
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    drop_unread $old
  }
  set inner [port_buffer $bterm]
  set input [lindex [$inner getITerms] 0]
  $input disconnect
  $input connect $net
  odb::dbNet_destroy $inner
}

# lockup latch from the core clock to the AXI clock
# The latch is open while the core flop's clock is low, so the AXI flop sees the shifted
# bit half a period later and its hold does not depend on the skew between the two trees.
# It stands beside the AXI flop, so that the long wire gets the core flop's whole period.
proc lockup_latch {previous_inst previous_net next_inst} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_SCAN_LOCKUP)] "[$previous_inst getName]_lockup"]
  [$latch findITerm D] connect $previous_net
  [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
  set out [odb::dbNet_create $block "[$latch getName]_q"]
  [$latch findITerm Q] connect $out
  lassign [$next_inst getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $out
}

# stitch
set base [expr {$count / $chains}]
set extra [expr {$count % $chains}]
set start 0
set latches 0
for {set index 0} {$index < $chains} {incr index} {
  set chain [expr {$first_chain + $index}]
  set length [expr {$base + ($index < $extra)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]

  # no chain ends on a synchronizer's first stage, whose output would reach a port
  foreach pattern $::env(TOP_SCAN_NOT_LAST) {
    if {[string match $pattern [lindex $members end 3]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
  }

  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    utl::error FLW 953 "scan: chain $chain has no scan_in or scan_out port"
  }
  if {[$in_term getNet] ne "NULL" && [llength [[$in_term getNet] getITerms]]} {
    utl::error FLW 954 "scan: [$in_term getName] drives logic already"
  }
  set previous [port_buffer $in_term]
  set previous_member ""
  foreach member $members {
    set inst [lindex $member 4]
    if {$previous_member ne "" && [lindex $previous_member 0] == 0 && [lindex $member 0] == 1} {
      set previous [lockup_latch [lindex $previous_member 4] $previous $inst]
      incr latches
      puts "scan: chain $chain passes to the AXI clock after [lindex $previous_member 3], with a lockup latch"
    }
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] [$inst getName]_qn]
    set previous_member $member
  }
  connect_scan_out $out_term $previous
  puts "scan: chain $chain, $length flops, from [lindex $members 0 3] to [lindex $members end 3]"
  incr start $length
}
puts "scan: $latches lockup latches"
