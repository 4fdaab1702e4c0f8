set block [ord::get_db_block]
set db [ord::get_db]

set enable_term [$block findBTerm scan_en]
if {$enable_term eq "NULL"} {
  utl::error FLW 940 "scan: no scan_en port"
}
set enable [$enable_term getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_term connect $enable
}

# a new instance of the twin under the same name, on the same nets
# swapMaster refuses a master with more pins, so the flop is rebuilt.
proc replace_flop {inst twin} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$pin eq "Q"} {
      continue
    }
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# flops to their scan twins
# SDFH has only QN. A flop with Q (DFFHQx4) gets SDFHx4 and an inverter, so that Q keeps its polarity.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  } elseif {[regexp {^DFF([HL])Qx4_ASAP7_75t_(\w+)$} $name -> edge vt]} {
    set twin [$db findMaster SDF${edge}x4_ASAP7_75t_$vt]
  } else {
    continue
  }
  if {$twin eq "NULL"} {
    utl::error FLW 941 "scan: $name of [$inst getName] has no scan twin"
  }
  set q_net [[$inst findITerm [expr {[string match *Qx4* $name] ? "Q" : "QN"}]] getNet]
  set inst [replace_flop $inst $twin]
  if {[string match *Qx4* $name]} {
    set qn_net [odb::dbNet_create $block [$inst getName]_qn]
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] [$inst getName]_q]
    [$inverter findITerm A] connect $qn_net
    if {$q_net ne "NULL"} {
      [$inverter findITerm Y] connect $q_net
    }
    [$inst findITerm QN] connect $qn_net
    incr inverted
  }
  [$inst findITerm SE] connect $enable
  incr swapped
}

# clock gates pass the clock while shifting
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test [$inst findITerm SE]
  set net [$test getNet]
  if {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    $test disconnect
  }
  $test connect $enable
  incr gates
}

# plain flops left
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|ASYNC)} [[$inst getMaster] getName]]} {
    incr plain
    puts "scan: [$inst getName] ([[$inst getMaster] getName]) stays a plain flop"
  }
}
puts "scan: $swapped flops swapped ($inverted with an inverter), $gates clock gates enabled by scan_en, $plain plain flops"
if {$plain} {
  utl::error FLW 942 "scan: $plain flops have no scan twin"
}
