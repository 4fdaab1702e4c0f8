set check_name flat-timing
source [file join [file dirname [info script]] flat_design.tcl]

set mode [check_setting CHECK_MODE]
set session "$corner $mode"
set paths [check_setting CHECK_PATH_COUNT]
set report_file $out_dir/${corner}_$mode.rpt

# the worst slack of a path search, or "none" where it finds no path
proc worst_of {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set worst none
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc show {value} {
  if {$value eq "none"} {
    return none
  }
  return [format %.1f $value]
}

proc note {text} {
  set file [open $::report_file a]
  puts $file $text
  close $file
}

# register clock pins that feed the given pins
proc launching_registers {pins} {
  set found {}
  foreach pin [get_fanin -to $pins -startpoints_only] {
    if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
      lappend found $pin
    }
  }
  return $found
}

proc arrival_line {label pins} {
  set values {}
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  lassign [summary $values] count low mean high
  note [format "%-34s %6d %8.1f %8.1f %8.1f" $label $count $low $mean $high]
  return $mean
}

set partition_inputs [get_pins -of_objects $partitions -filter "direction == input"]
set partition_outputs [get_pins -of_objects $partitions -filter "direction == output"]

close [open $report_file w]
note "flat timing, $session corner and mode, ps"

# whole design
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
note "\nsummary\n"
note [format "setup: worst %.1f, total negative %.1f" $setup $setup_tns]
note [format "hold:  worst %.1f, total negative %.1f" $hold $hold_tns]

# across the partition boundaries, both ways
set into_setup [worst_of -path_delay max -through $partition_inputs]
set into_hold [worst_of -path_delay min -through $partition_inputs]
set out_setup [worst_of -path_delay max -through $partition_outputs]
set out_hold [worst_of -path_delay min -through $partition_outputs]
note "into the partitions: setup [show $into_setup], hold [show $into_hold]"
note "out of the partitions: setup [show $out_setup], hold [show $out_hold]"

note "\nsetup, worst $paths paths\n"
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -sort_by_slack -format end >> $report_file
foreach {direction pins} [list into $partition_inputs "out of" $partition_outputs] {
  foreach {side label} {max setup min hold} {
    note "\n$label $direction the partitions, worst $paths paths\n"
    report_checks -path_delay $side -through $pins -group_path_count $paths -endpoint_path_count 1 \
      -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report_file
  }
}
note "\nhold, worst $paths paths\n"
report_checks -path_delay min -group_path_count $paths -endpoint_path_count 1 -sort_by_slack -format end >> $report_file

# allocator and crossbar across the spine
# Grant registers against request registers, setup of the request path at the slow
# corner, and hold into the partitions from the crossbar selects and the registers block
# at the fast corner.
set spine_figures {}
if {$mode eq "func"} {
  set request_pins [get_pins -of_objects $partitions -filter "direction == output && name =~ [check_setting CHECK_REQUEST_PINS]"]
  set grant_pins [get_pins -of_objects $partitions -filter "direction == input && name =~ [check_setting CHECK_GRANT_PINS]"]
  set requests [launching_registers $request_pins]
  set grants [launching_registers $grant_pins]
  if {![llength $requests] || ![llength $grants]} {
    check_fail "$session: [llength $requests] request and [llength $grants] grant registers found"
  }

  note "\nclock arrival at the allocator's registers\n"
  note [format "%-34s %6s %8s %8s %8s" registers count min mean max]
  set grant_mean [arrival_line "grant (launch of [check_setting CHECK_GRANT_PINS])" $grants]
  set request_mean [arrival_line "request (launch of [check_setting CHECK_REQUEST_PINS])" $requests]
  set offset [expr {$grant_mean - $request_mean}]
  note [format "grant registers against request registers: %+.1f" $offset]
  lappend spine_figures [format "grant against request clock %+.1f ps" $offset]

  set grant_cells [get_cells -of_objects $grants]
  set request_setup [worst_of -path_delay max -from $requests -to $grant_cells]
  note "\nrequest path setup, worst $paths paths\n"
  note "worst [show $request_setup]"
  report_checks -path_delay max -from $requests -to $grant_cells -group_path_count $paths -endpoint_path_count 1 \
    -sort_by_slack -digits 1 >> $report_file
  lappend spine_figures "request setup [show $request_setup] ps"

  set sources [get_cells -quiet -filter "is_sequential == true" [check_setting CHECK_SPINE_SOURCES]]
  if {![llength $sources]} {
    check_fail "$session: no register matches [check_setting CHECK_SPINE_SOURCES]"
  }
  set spine_hold [worst_of -path_delay min -from $sources -through $partition_inputs]
  note "\nhold from [check_setting CHECK_SPINE_SOURCES] into the partitions, worst $paths paths\n"
  note "worst [show $spine_hold] from [llength $sources] registers"
  report_checks -path_delay min -from $sources -through $partition_inputs -group_path_count $paths \
    -endpoint_path_count 1 -sort_by_slack -digits 1 >> $report_file
  lappend spine_figures "selects and registers into the partitions, hold [show $spine_hold] ps"
}

set figure [format "%s: setup %.1f ps, hold %.1f ps; boundary setup %s/%s, hold %s/%s ps (into/out)" \
  $session $setup $hold [show $into_setup] [show $out_setup] [show $into_hold] [show $out_hold]]
if {[llength $spine_figures]} {
  append figure "; [join $spine_figures {, }]"
}
if {$into_setup eq "none" || $out_setup eq "none"} {
  check_fail "no timed path across the partition boundaries; $figure"
}
puts "figure $corner $mode setup $setup"
puts "figure $corner $mode hold $hold"
if {$setup < 0 || $hold < 0} {
  check_fail $figure
}
puts "PASS $check_name: $figure"
