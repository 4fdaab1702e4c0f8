# Figures for the records of the mission's risks, from both levels timed as one: the clock
# arrival by partition row, hold across the partition boundaries by row, and the slack of each
# cycle of the pipeline with the spine crossing taken apart. It judges nothing; it stops with
# FAIL where a figure cannot be found, so that a record never rests on a missing one.
set check_name risk-figures
source [file join [file dirname [info script]] flat_design.tcl]

set mode [check_setting CHECK_MODE]
set rows [check_setting CHECK_ROWS]
set report [open $out_dir/${corner}_$mode.rpt w]
proc out {text} {
  puts $::report $text
}
out "risk figures, $corner corner, $mode mode, ps"

# the worst path of a search, or a FAIL where there is none
proc worst_path {label args} {
  set path [lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    check_fail "$label: no path found"
  }
  return $path
}

proc describe {path} {
  format "%+.1f  %s -> %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

proc partition_pins {cell direction pattern} {
  get_pins -quiet -of_objects $cell -filter "direction == $direction && name =~ $pattern"
}

set row_cells {}
foreach row $rows {
  set pair {}
  foreach name [split $row ,] {
    set cell [get_cells -quiet $name]
    if {![llength $cell]} {
      check_fail "row $row: no partition $name"
    }
    lappend pair $cell
  }
  lappend row_cells $pair
}

# clock arrival by row
# Spine registers go to the row whose partitions' placed origin is nearest in height, read from
# the top's DEF; the registers at the root (under 200 ps) are given apart.
if {$mode eq "func"} {
  set def_file [check_input CHECK_TOP_DEF]
  set heights {}
  set file [open $def_file]
  set in_components 0
  while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$in_components && [regexp {^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> name x y]} {
      dict set heights [string map {\\ {}} $name] $y
    }
  }
  close $file
  if {![dict size $heights]} {
    check_fail "$def_file: no placed component"
  }
  set row_heights {}
  foreach pair $row_cells {
    set name [get_full_name [lindex $pair 0]]
    if {![dict exists $heights $name]} {
      check_fail "$def_file: no placement of $name"
    }
    lappend row_heights [dict get $heights $name]
  }
  set root [get_pins u_pll/CLKOUT]
  set root_arrival [clock_arrival $root]
  if {$root_arrival eq ""} {
    check_fail "no clock reaches u_pll/CLKOUT"
  }
  set spine_rows {}
  set at_root {}
  set partition_delays {}
  foreach pin [clock_sinks {clk_core clk_axi}] {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set delay [expr {$arrival - $root_arrival}]
    set name [get_full_name $pin]
    set level [level_of $name]
    if {$level ne "spine"} {
      dict lappend partition_delays $level $delay
      continue
    }
    if {$delay < 200} {
      lappend at_root [format "%s %.1f" $name $delay]
      continue
    }
    set inst [file dirname $name]
    if {![dict exists $heights $inst]} {
      check_fail "$def_file: no placement of $inst"
    }
    set y [dict get $heights $inst]
    set best 0
    for {set index 1} {$index < [llength $row_heights]} {incr index} {
      if {abs($y - [lindex $row_heights $index]) < abs($y - [lindex $row_heights $best])} {
        set best $index
      }
    }
    dict lappend spine_rows $best $delay
  }
  out "\nclock arrival from u_pll/CLKOUT by row, midway between early and late"
  out [format "%-24s %-16s %-26s %-26s" row "clock pins" "partition min/mean/max" "spine min/mean/max (count)"]
  set index -1
  foreach pair $row_cells {
    incr index
    set names [lmap cell $pair {get_full_name $cell}]
    set pins [lmap cell $pair {format %.1f [expr {[clock_arrival [get_pins [get_full_name $cell]/[check_setting CHECK_PARTITION_CLOCK]]] - $root_arrival}]}]
    set values {}
    foreach name $names {
      if {![dict exists $partition_delays $name]} {
        check_fail "no clocked register in $name"
      }
      lappend values {*}[dict get $partition_delays $name]
    }
    lassign [summary $values] count low mean high
    set spine "none"
    if {[dict exists $spine_rows $index]} {
      lassign [summary [dict get $spine_rows $index]] spine_count spine_low spine_mean spine_high
      set spine [format "%.1f / %.1f / %.1f (%d)" $spine_low $spine_mean $spine_high $spine_count]
    }
    out [format "%-24s %-16s %-26s %-26s" [join $names ,] [join $pins ", "] \
      [format "%.1f / %.1f / %.1f" $low $mean $high] $spine]
  }
  out "registers at the root: [join $at_root {; }]"
}

# hold across the boundaries by row
out "\nworst hold through the partition pins of each row"
foreach pair $row_cells {
  set inputs {}
  set outputs {}
  foreach cell $pair {
    lappend inputs {*}[get_pins -of_objects $cell -filter "direction == input && name != [check_setting CHECK_PARTITION_CLOCK]"]
    lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
  set row [join [lmap cell $pair {get_full_name $cell}] ,]
  out "$row into:   [describe [worst_path "$row hold into" -path_delay min -through $inputs]]"
  out "$row out of: [describe [worst_path "$row hold out of" -path_delay min -through $outputs]]"
}

# slack by cycle and the spine crossing, at the slow corner in the functional mode
if {$corner eq "slow" && $mode eq "func"} {
  set macros [get_cells -hierarchical -quiet -filter "ref_name == [check_setting CHECK_SRAM]"]
  if {![llength $macros]} {
    check_fail "no SRAM macro [check_setting CHECK_SRAM]"
  }
  set parts [concat {*}$row_cells]
  proc pins_of {cells direction pattern} {
    set found {}
    foreach cell $cells {
      lappend found {*}[partition_pins $cell $direction $pattern]
    }
    if {![llength $found]} {
      check_fail "no $direction pin $pattern"
    }
    return $found
  }
  proc macro_pins {pattern} {
    set found [get_pins -quiet -of_objects $::macros -filter "name =~ $pattern"]
    if {![llength $found]} {
      check_fail "no SRAM pin $pattern"
    }
    return $found
  }
  set xo [pins_of $parts output xo_*]
  set xo_registers [get_fanin -to $xo -flat -startpoints_only -only_cells]
  set xo_data [get_pins -quiet -of_objects $xo_registers -filter "direction == input && name == D"]
  if {![llength $xo_data]} {
    check_fail "no register drives the xo pins"
  }
  out "\nworst setup by cycle"
  foreach {cycle label args} [list \
    1 "link pins into the partitions" [list -through [pins_of $parts input rx_*]] \
    1 "write data into the SRAM" [list -to [macro_pins wdata_in*]] \
    2 "hints into the partitions" [list -through [pins_of $parts input hint_*]] \
    2 "read address into the SRAM" [list -to [macro_pins raddr_in*]] \
    3 "requests out of the partitions" [list -through [pins_of $parts output req_*]] \
    3 "read data out of the SRAM" [list -through [macro_pins rdata_out*]] \
    4 "correction into the xo registers" [list -to $xo_data] \
    5 "crossing, xo to xi" [list -through $xo] \
    6 "output stage to the link pins" [list -through [pins_of $parts output tx_*]]] {
    out [format "%d %-34s %s" $cycle $label [describe [worst_path $label -path_delay max {*}$args]]]
  }

  # the crossing taken apart: the timer lists no hierarchical pin, so each path is cut at its last
  # pin inside the source partition and its first pin inside the destination; between them lie
  # the spine's wires, repeaters and crossbar
  proc crossing_split {path} {
    set source [level_of [get_full_name [get_property $path startpoint]]]
    set target [level_of [get_full_name [get_property $path endpoint]]]
    set leave ""
    set enter ""
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      set level [level_of $name]
      if {$level eq $source && $enter eq ""} {
        set leave [list $name [get_property $point arrival]]
      } elseif {$level eq $target && $leave ne "" && $enter eq ""} {
        set enter [list $name [get_property $point arrival]]
      }
    }
    if {$source eq "spine" || $target eq "spine" || $leave eq "" || $enter eq ""} {
      check_fail "crossing: the path [describe $path] does not run from one partition to another"
    }
    return [list $leave $enter]
  }
  set path [worst_path crossing -path_delay max -through $xo]
  lassign [crossing_split $path] leave enter
  out "\nworst crossing taken apart"
  out [format "  launch clock at the register %.1f" [get_property [lindex [get_property $path points] 0] arrival]]
  out [format "  last pin in the source partition  %-44s arrival %.1f" {*}$leave]
  out [format "  first pin in the destination      %-44s arrival %.1f" {*}$enter]
  out [format "  spine %.1f; required %.1f, slack %+.1f" [expr {[lindex $enter 1] - [lindex $leave 1]}] \
    [get_property $path required] [get_property $path slack]]

  out "\ncrossing by source partition: worst slack, the spine's share of that path, and its end"
  foreach cell $parts {
    set path [worst_path "crossing from [get_full_name $cell]" -path_delay max -through [partition_pins $cell output xo_*]]
    lassign [crossing_split $path] leave enter
    out [format "  %-12s %+.1f  spine %.1f  %s" [get_full_name $cell] [get_property $path slack] \
      [expr {[lindex $enter 1] - [lindex $leave 1]}] [get_full_name [get_property $path endpoint]]]
  }
}

close $report
puts "PASS risk-figures: $corner $mode figures in $out_dir/${corner}_$mode.rpt"
