set check_name clock-insertion
source [file join [file dirname [info script]] flat_design.tcl]

set limit [check_setting CHECK_LIMIT_PS]
set clocks [check_setting CHECK_CLOCKS]
set root_name [check_setting CHECK_CLOCK_ROOT]
set root [get_pins -quiet $root_name]
if {![llength $root]} {
  check_fail "no clock root $root_name"
}
set root_arrival [clock_arrival $root]
if {$root_arrival eq ""} {
  check_fail "no clock reaches $root_name"
}

# insertion delay of every sink, counted from the root
set sinks [clock_sinks $clocks]
if {![llength $sinks]} {
  check_fail "no register or memory clock pin of $clocks"
}
set delays {}
set unclocked {}
set groups [dict create]
foreach pin $sinks {
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set delay [expr {$arrival - $root_arrival}]
  set name [get_full_name $pin]
  lappend delays [list $delay $name]
  dict lappend groups [level_of $name] $delay
}
set delays [lsort -real -index 0 $delays]

# by level, with the top's share up to each partition's clock pin and the partition's own
set report [open $out_dir/clock_insertion.rpt w]
puts $report "insertion delay from $root_name at the $corner corner, ps, midway between early and late arrival"
puts $report [format "%-14s %7s %8s %8s %8s %9s %9s" level sinks min mean max "clock pin" inside]
dict for {group values} $groups {
  lassign [summary $values] count low mean high
  set pin_delay -
  set inside -
  if {$group ne "spine"} {
    set arrival [clock_arrival [get_pins $group/[check_setting CHECK_PARTITION_CLOCK]]]
    if {$arrival ne ""} {
      set pin_delay [format %.1f [expr {$arrival - $root_arrival}]]
      set inside [format %.1f [expr {$high - $pin_delay}]]
    }
  }
  puts $report [format "%-14s %7d %8.1f %8.1f %8.1f %9s %9s" $group $count $low $mean $high $pin_delay $inside]
}
puts $report "\nlatest sinks"
foreach entry [lrange [lreverse $delays] 0 19] {
  puts $report [format "%8.1f %s" {*}$entry]
}
puts $report "\nearliest sinks"
foreach entry [lrange $delays 0 9] {
  puts $report [format "%8.1f %s" {*}$entry]
}
puts $report "\nsinks without a clock arrival: [llength $unclocked]"
foreach name [lrange $unclocked 0 19] {
  puts $report "  $name"
}
close $report

lassign [summary [lmap entry $delays {lindex $entry 0}]] count low mean high
set figure [format "max %.1f ps, min %.1f ps, mean %.1f ps over %d sinks (limit %s ps, %s)" $high $low $mean $count $limit $corner]
if {[llength $unclocked]} {
  check_fail "[llength $unclocked] sinks without a clock arrival, first [lindex $unclocked 0]; $figure"
}
if {$high > $limit} {
  check_fail "$figure; latest [lindex $delays end 1]"
}
puts "PASS $check_name: $figure"
