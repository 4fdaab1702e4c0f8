proc check_fail {message} {
  puts "FAIL $::check_name: $message"
  exit 1
}

proc check_setting {variable} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    check_fail "$variable is not set"
  }
  return $::env($variable)
}

# the files that a variable names, each of them readable
proc check_input {variable} {
  foreach file [check_setting $variable] {
    if {![file isfile $file] || ![file readable $file]} {
      check_fail "missing input $file ($variable)"
    }
  }
  return $::env($variable)
}

# clock arrival of the rising edge, midway between early and late, so that the
# derates for on-chip variation do not count as latency or skew
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  if {abs($early) > 1e20 || abs($late) > 1e20} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# register and memory clock pins of the named clocks
proc clock_sinks {clocks} {
  set pins [all_registers -edge_triggered -clock_pins]
  foreach cell [get_cells -hierarchical -filter "is_memory == true"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  set sinks {}
  set seen {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] in $clocks} {
        lappend sinks $pin
        break
      }
    }
  }
  return $sinks
}

# the partition instance that holds a pin, or spine
proc level_of {name} {
  foreach partition $::partition_names {
    if {[string match $partition/* $name]} {
      return $partition
    }
  }
  return spine
}

proc summary {values} {
  set count [llength $values]
  if {!$count} {
    return [list 0 0 0 0]
  }
  set sorted [lsort -real $values]
  return [list $count [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / $count}] [lindex $sorted end]]
}

set out_dir [check_setting CHECK_OUT]
file mkdir $out_dir
set corner [check_setting CHECK_CORNER]

# libraries of one corner
# One corner a session, because a generated clock's latency mixes corners when several are loaded.
foreach file [check_input CHECK_LIBS] {
  read_liberty $file
}

# top netlist with the partition netlist linked into every copy
read_verilog [check_input CHECK_TOP_NETLIST]
read_verilog [check_input CHECK_PORT_NETLIST]
# A cell that no library holds would become an empty box and cut its paths.
if {[catch {link_design -no_black_boxes [check_setting CHECK_TOP]} linked] || $linked != 1} {
  check_fail "the netlists do not link to the libraries: $linked"
}
set partition_cell [check_setting CHECK_PARTITION]
set partitions [get_cells -quiet -filter "ref_name == $partition_cell"]
if {![llength $partitions]} {
  check_fail "no instance of $partition_cell in [get_name [current_design]]"
}
foreach cell $partitions {
  if {![get_property $cell is_hierarchical]} {
    check_fail "[get_full_name $cell] is not linked to the partition netlist"
  }
}
set partition_names [lsort [lmap cell $partitions {get_full_name $cell}]]

# parasitics by level
read_spef [check_input CHECK_TOP_SPEF]
set port_spef [check_input CHECK_PORT_SPEF]
foreach name $partition_names {
  read_spef -path $name $port_spef
}

# A clock net without parasitics would pass for a fast one.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set bare_clocks {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr unannotated
  set pin [get_pins -quiet $name]
  if {[llength $pin] && [get_property [lindex $pin 0] is_clock]} {
    lappend bare_clocks $name
  }
}
puts "parasitics: [llength $partition_names] partitions, $unannotated drivers without parasitics (ties, unused ports)"

# constraints against the built tree
set ::clock_tree_built 1
foreach file [check_input CHECK_SDC] {
  read_sdc $file
}
if {[llength $bare_clocks]} {
  check_fail "[llength $bare_clocks] clock drivers have no parasitics, first [lindex $bare_clocks 0]"
}
