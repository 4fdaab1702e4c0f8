estimate_parasitics -global_routing
global_route -start_incremental

# cells that the flow may not use
proc barred {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# cells of a path that can take the SLVT cell of their own footprint
proc swappable {path} {
  set block [ord::get_db_block]
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [$pin instance]]]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|fakeregfile)} $master] || [string match clkbuf* [$inst getName]]} {
      continue
    }
    if {[regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin] && ![barred $twin]} {
      dict set names [$inst getName] $twin
    }
  }
  return $names
}

proc swap {names} {
  dict for {name twin} $names {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
  }
  return [dict size $names]
}

# late paths on SLVT cells
# Each logic cell on a path that ends under the margin at the slow corner takes the SLVT
# cell of its own footprint, so nothing moves. The router's timing reads register paths
# about 5 ps and output paths about 30 ps worse than sign-off, so the margin covers both.
set swapped 0
for {set round 0} {$round < 3} {incr round} {
  set names {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $::env(PORT_LATE_SLACK) -sort_by_slack] {
    set names [dict merge $names [swappable $path]]
  }
  if {![dict size $names]} {
    break
  }
  incr swapped [swap $names]
}
puts "global route: $swapped cells on late paths swapped to SLVT"

# hold at the fast corner
# An end under the hold margin gets an SLVT buffer in front of it, which gives the most
# delay at the fast corner for its delay at the slow one. Where the slow corner has no
# room for it, the cells of its late path are swapped to SLVT first, which often are the
# RVT buffers of an earlier hold repair.
set added 0
for {set round 0} {$round < 16} {incr round} {
  set pins {}
  set names {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $::env(PORT_HOLD_SLACK) -sort_by_slack] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} {
      continue
    }
    set late [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0]
    if {$late eq "" || [get_property $late slack] >= $::env(PORT_HOLD_ROOM)} {
      lappend pins [get_full_name $pin]
    } else {
      set names [dict merge $names [swappable $late]]
    }
  }
  if {![llength $pins] && ![dict size $names]} {
    break
  }
  incr swapped [swap $names]
  foreach pin $pins {
    insert_buffer -buffer_cell $::env(PORT_HOLD_BUFFER) -load_pins [list $pin] -buffer_name hold_grt -net_name hold_grt
  }
  incr added [llength $pins]
  puts "global route: hold round $round, [llength $pins] buffers, [dict size $names] cells to SLVT"
}
puts "global route: $added hold buffers, $swapped cells swapped to SLVT in all"

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
