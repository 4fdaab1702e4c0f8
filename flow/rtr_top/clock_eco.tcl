# Clock tree changes on the routed top, ahead of the timing ECO
# ECO_CLOCK_CELLS lists clock buffers and clock gates as NAME=MASTER. Each gets the named master,
# a cell of its own kind of another strength or Vt, in place. A Vt twin has its cell's footprint
# and pins and keeps its wires. Cells whose width changes are legalized with every other cell
# locked, and the nets on them, or on any cell that moved, are routed again: so a change ahead of
# a long tap wire leaves that wire as the tree's routing drew it, since a tap wire routed again
# here reads slower at all its loads. The timing ECO then starts from this layout, so that its
# own timing, its path list and its hold repair see the new tree.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]

remove_fillers
global_route -start_incremental

set originals {}
foreach inst [$block getInsts] {
  dict set originals [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# the changes, each on a buffer whose output drives a clock net
set changed 0
foreach entry $::env(ECO_CLOCK_CELLS) {
  if {![regexp {^([^=]+)=([^=]+)$} $entry -> name master_name]} {
    error "ECO_CLOCK_CELLS entry not understood: $entry"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO_CLOCK_CELLS names $name, which the layout lacks"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO_CLOCK_CELLS names master $master_name, which no library holds"
  }
  set old [[$inst getMaster] getName]
  set kind [string range $old 0 2]
  if {$kind ni {BUF ICG} || [string range $master_name 0 2] ne $kind} {
    error "ECO_CLOCK_CELLS: $name ($old -> $master_name) is not a buffer or clock gate changed for one of its kind"
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    error "ECO_CLOCK_CELLS names $name, whose output is no clock net"
  }
  if {$old eq $master_name} {
    error "ECO_CLOCK_CELLS: $name is already $master_name"
  }
  $inst swapMaster $master
  incr changed
  puts "clock ECO: $name $old -> $master_name, driving [$output getName] ([expr {[llength [$output getITerms]] - 1}] loads)"
}

# legal placement of the cells whose width changed, every other cell locked
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getWidth] != [[[ord::get_db] findMaster [lindex [dict get $originals $name] 0]] getWidth]} {
    dict set moving $name 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# new routes for every net on a changed or moved cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $moving $name] && [lindex [dict get $originals $name] 1] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "clock ECO: $changed cells changed, [dict size $moving] of new width placed, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]

# fill, supplies and checks
filler_placement $::env(FILL_CELLS)
global_connect
set antennas [check_antennas]
check_placement -verbose
puts "clock ECO: detailed route leaves $violations violations, $antennas antenna violations"
if {$violations != 0 || $antennas != 0} {
  error "the clock ECO's routing is not clean: $violations violations, $antennas antenna violations"
}
if {![design_is_routed]} {
  error "the clock ECO leaves nets unrouted"
}

write_db $::env(ECO_OUTPUT).odb
# The DEF, which the extraction reads, goes out without the routing obstructions over the
# partitions, which the supply straps there would short.
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(ECO_OUTPUT).def
