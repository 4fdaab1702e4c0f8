set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS_PORT)
set band [expr {round($::env(PORT_SCAN_BAND) * $dbu)}]

# scan flops by location
# A serpentine over bands of rows, from the north-east corner near the scan pins: the
# first band runs west, the next east, and so on. The chains share it in equal parts.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 945 "scan: [$inst getName] is stitched already"
  }
  lassign [$inst getLocation] x y
  set row [expr {([[$block getDieArea] yMax] - $y) / $band}]
  set key [expr {$row % 2 ? $x : -$x}]
  lappend flops [list $row $key [$inst getName] $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 946 "scan: $count scan flops for $chains chains"
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# a buffer between a scan port and the chain, placed at the core edge beside the pin
# The ports had no loads when the flow buffered the others, so they get theirs here.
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

# stitch
set base [expr {$count / $chains}]
set extra [expr {$count % $chains}]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  set members [lrange $flops $start [expr {$start + $length - 1}]]
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    utl::error FLW 947 "scan: chain $chain has no scan_in or scan_out port"
  }
  if {[$in_term getNet] ne "NULL" && [llength [[$in_term getNet] getITerms]]} {
    utl::error FLW 948 "scan: [$in_term getName] drives logic already"
  }
  set previous [port_buffer $in_term]
  foreach member $members {
    set inst [lindex $member 3]
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] [$inst getName]_qn]
  }
  connect_scan_out $out_term $previous
  puts "scan: chain $chain, $length flops, from [lindex $members 0 2] to [lindex $members end 2]"
  incr start $length
}
