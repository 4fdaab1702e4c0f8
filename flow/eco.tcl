source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_load.tcl]

set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set ::hold_margin $::env(ECO_HOLD_MARGIN)
set hold_margin $::hold_margin

proc show_figures {label rows} {
  puts "$label (ps)"
  puts [format "  %-10s %9s %9s %9s %9s" scene setup tns hold tns]
  foreach row $rows {
    puts [format "  %-10s %9.2f %9.2f %9.2f %9.2f" {*}$row]
  }
}

# cells that the flow may not use
# The registers named in ECO_FLOP_CELLS are barred from synthesis and repair, since the scan
# insertion places them, but the ECO may give a register a stronger or SLVT twin of its own kind.
proc flop_cell {name} {
  foreach pattern $::env(ECO_FLOP_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc barred {name} {
  if {[flop_cell $name]} {
    return 0
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set before [figures]
show_figures "before the ECO, routed parasitics" $before
lassign [vt_count] logic_cells slvt_cells
set slvt_allowed [expr {int(ceil($logic_cells * $::env(ECO_SLVT_LIMIT) / 100.0)) - 1}]
puts [format "SLVT %d of %d logic cells (%.2f%%), at most %d under %s%%" $slvt_cells $logic_cells \
  [expr {100.0 * $slvt_cells / $logic_cells}] $slvt_allowed $::env(ECO_SLVT_LIMIT)]

# path list
# Each listed end is aimed at its margin, and further where this timing reads it better than the
# list does, so that it clears the margin in the list's view too.
set listed {setup {} hold {} slew {}}
set file [open $::env(ECO_PATHS)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] kind name slack views
  if {$kind ni {setup hold slew} || ![string is double -strict $slack]} {
    error "path list line not understood: $line"
  }
  if {[llength [object_of $name]] != 1} {
    error "path list names $name, which the design lacks"
  }
  dict set listed $kind $name $slack
}
close $file

# transition at each listed pin as this timing reads the layout before any change
set slew_before {}
dict for {name slack} [dict get $listed slew] {
  dict set slew_before $name [get_property [object_of $name] slew_max]
}

set sides [list setup [list max $late_scenes $setup_margin] hold [list min $early_scenes $hold_margin]]
set targets {setup {} hold {}}
set out [open $::env(ECO_BEFORE) w]
foreach row $before {
  puts $out [join [concat figures $row] \t]
}
dict for {kind side} $sides {
  lassign $side delay kind_scenes margin
  dict for {name slack} [dict get $listed $kind] {
    set own [end_slack [object_of $name] $delay $kind_scenes]
    if {$own eq ""} {
      error "$name is listed for $kind but no path reaches it"
    }
    dict set targets $kind $name [expr {max($margin, $own + $margin - $slack)}]
    puts $out [join [list end $kind $name $slack $own] \t]
  }
}
close $out

# ends that this timing reads under a margin
# Ends at ports, and setup paths from ports, are left to the list: their budgets count from a
# reference pin, and this timer reads output paths up to 46 ps away from sign-off. Hold from the
# link and NIC inputs reads 1.5 ps better here than there, within the hold margin.
dict for {kind side} $sides {
  lassign $side delay kind_scenes margin
  foreach path [find_timing_paths -path_delay $delay -scenes $kind_scenes -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port] || ($kind eq "setup" && [get_property [get_property $path startpoint] is_port])} {
      continue
    }
    set name [get_full_name $end]
    if {![dict exists $targets $kind $name]} {
      dict set targets $kind $name $margin
    }
  }
}
puts "ends to mend: [dict size [dict get $targets setup]] setup ([dict size [dict get $listed setup]] listed),\
  [dict size [dict get $targets hold]] hold ([dict size [dict get $listed hold]] listed)"

# edits, with the fillers out and the global routes following them
remove_fillers

# supply grid: a script of the level's own, named in ECO_GRID_TCL, draws it again on the routed
# layout before any cell changes
if {[info exists ::env(ECO_GRID_TCL)] && $::env(ECO_GRID_TCL) ne ""} {
  source $::env(ECO_GRID_TCL)
}

global_route -start_incremental
set originals {}
foreach inst [$block getInsts] {
  dict set originals [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# scan: registers taken out of their chains
# A register named in ECO_SCAN_BYPASS leaves its scan chain on the routed layout. What its output
# fed in the chain (the next register's scan input, a lockup latch or the scan output's buffer,
# from the first buffer that serves the chain alone) takes the net of the register's own scan
# input, and its scan input takes its data input's net, so that it captures the same in both
# modes. Its scan enable takes a constant low from a tie cell (ECO_SCAN_TIE) beside it, so that
# no port path reaches it, as none reaches a register outside the chains. Each net that gains or
# loses a pin is routed again below.
set scan_nets {}
set scan_ties 0
proc chain_successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])
        || ($pin eq "A" && [string match scan_port_* [$inst getName]])} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[chain_successors $out]
      }
    }
  }
  return $found
}
# the pin to move for a successor: the input of the furthest buffer before it that drives
# nothing else
proc chain_branch {iterm} {
  while 1 {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]]
        || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $iterm
    }
    set loads 0
    foreach other [$net getITerms] {
      incr loads [$other isInputSignal]
    }
    if {$loads != 1} {
      return $iterm
    }
    set iterm [[$driver getInst] findITerm A]
  }
}
foreach name $::env(ECO_SCAN_BYPASS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
    error "ECO_SCAN_BYPASS names $name, which is no scan register of the design"
  }
  set chain_in [[$inst findITerm SI] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$chain_in eq "NULL" || $data eq "NULL" || $output eq "NULL"} {
    error "$name has no scan input, data input or output net"
  }
  set successors [chain_successors $output]
  if {[llength $successors] != 1} {
    error "$name has [llength $successors] successors in its chain, not one"
  }
  set successor [lindex $successors 0]
  set branch [chain_branch $successor]
  set old [$branch getNet]
  $branch disconnect
  $branch connect $chain_in
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $data
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL"} {
    error "$name has no scan enable net"
  }
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_SCAN_TIE)] eco_scan_tie[incr scan_ties]]
  set low [odb::dbNet_create $block "[$tie getName]_net"]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  [$inst findITerm SE] disconnect
  [$inst findITerm SE] connect $low
  lassign [$inst getLocation] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set readers 0
  foreach iterm [$enable getITerms] {
    incr readers [$iterm isInputSignal]
  }
  if {!$readers} {
    error "the scan enable net [$enable getName] of $name would drive nothing"
  }
  foreach net [list $old $chain_in $data $enable] {
    dict set scan_nets [$net getName] $net
  }
  puts [format "scan: %s leaves its chain; %s/%s now reads %s, its scan input reads %s, and its scan enable %s" \
    $name [[$branch getInst] getName] [[$branch getMTerm] getName] [$chain_in getName] [$data getName] [$tie getName]]
}

# setup: Vt swaps and sizes along the late paths
# Each round takes, for every end still under its aim, the one change on its worst path that
# gains it most: the SLVT twin of a cell, or a stronger cell of the same kind, the launching and
# the capturing register included where ECO_FLOP_CELLS names them. A change that costs other ends
# setup, or any end hold, is not taken.
proc drive_of {text} {
  regsub f$ $text {} text
  if {[string index $text 0] eq "p"} {
    set text 0$text
  }
  return [string map {p .} $text]
}

proc choices {inst} {
  set pattern {^(\w+?)x(p?\d+(?:p\d+)?f?)_ASAP7_75t_(L|R|SL)$}
  set master [[$inst getMaster] getName]
  if {![regexp $pattern $master -> base drive vt]} {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {$name eq $master || [barred $name] || ![regexp $pattern $name -> other_base other_drive other_vt]} {
        continue
      }
      if {$other_base ne $base || [drive_of $other_drive] < [drive_of $drive]
          || ($other_vt ne "SL" && $other_vt ne $vt) || ![llength [get_lib_cells -quiet */$name]]} {
        continue
      }
      lappend found $name
    }
  }
  return $found
}

proc changeable {path} {
  set block [ord::get_db_block]
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [$pin instance]]]
    set master [$inst getMaster]
    if {[$master isBlock] || ([regexp {^(SDF|DFF|DLL|DHL|ICG|ASYNC)} [$master getName]]
                              && ![flop_cell [$master getName]])
        || [$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    if {[lsearch -exact $names [$inst getName]] < 0} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc swap_to {name master} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}

# worst hold slack of the paths through a cell's outputs, or "" where none is timed
proc cell_hold {name scenes} {
  set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction==output"]
  if {![llength $outputs]} {
    return ""
  }
  set path [lindex [find_timing_paths -path_delay min -scenes $scenes -through $outputs -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

# A change may not take hold slack through the changed cell under the hold margin, where it was
# over it, nor lower it where it was under: total negative slack does not see a positive slack
# that shrinks, and this timing reads hold up to 2 ps away from sign-off.
proc hold_kept {before after} {
  if {$before eq "" || $after eq ""} {
    return 1
  }
  return [expr {$after >= min($before, $::hold_margin)}]
}

proc tns {delay scenes} {
  set sum 0.0
  foreach scene $scenes {
    set sum [expr {$sum + [total_negative_slack -$delay -scene $scene]}]
  }
  return $sum
}

set setup_moves 0
for {set round 0} {$round < $::env(ECO_SETUP_ROUNDS)} {incr round} {
  set unmet {}
  dict for {name aim} [dict get $targets setup] {
    set slack [end_slack [object_of $name] max $late_scenes]
    if {$slack ne "" && $slack < $aim} {
      lappend unmet [list $name $slack $aim]
    }
  }
  if {![llength $unmet]} {
    break
  }
  set progress 0
  foreach entry [lsort -real -index 1 $unmet] {
    lassign $entry name slack aim
    set object [object_of $name]
    set path [lindex [find_timing_paths -path_delay max -scenes $late_scenes -to $object -sort_by_slack] 0]
    set slack [get_property $path slack]
    if {$slack >= $aim} {
      continue
    }
    set late_tns [tns max $late_scenes]
    set early_tns [tns min $early_scenes]
    set best {}
    set best_gain 0.05
    foreach cell [changeable $path] {
      set master [[[$block findInst $cell] getMaster] getName]
      set hold_before [cell_hold $cell $early_scenes]
      foreach choice [choices [$block findInst $cell]] {
        set to_slvt [expr {[string match *_SL $choice] && ![string match *_SL $master]}]
        if {$to_slvt && $slvt_cells >= $slvt_allowed} {
          continue
        }
        swap_to $cell $choice
        set gain [expr {[end_slack $object max $late_scenes] - $slack}]
        set own_gain [expr {min($slack + $gain, 0.0) - min($slack, 0.0)}]
        set late_loss [expr {$own_gain - ([tns max $late_scenes] - $late_tns)}]
        set early_loss [expr {$early_tns - [tns min $early_scenes]}]
        set held [expr {$gain > $best_gain ? [hold_kept $hold_before [cell_hold $cell $early_scenes]] : 0}]
        swap_to $cell $master
        if {$gain > $best_gain && $late_loss < 0.05 && $early_loss < 0.05 && $held} {
          set best [list $cell $master $choice $to_slvt]
          set best_gain $gain
        }
      }
    }
    if {![llength $best]} {
      continue
    }
    lassign $best cell master choice to_slvt
    swap_to $cell $choice
    incr slvt_cells $to_slvt
    incr setup_moves
    set progress 1
    puts [format "setup: %s %s -> %s, %s %.2f -> %.2f ps (aim %.2f)" $cell $master $choice $name $slack \
      [expr {$slack + $best_gain}] $aim]
  }
  if {!$progress} {
    break
  }
}
dict for {name aim} [dict get $targets setup] {
  set slack [end_slack [object_of $name] max $late_scenes]
  if {$slack < $aim} {
    puts [format "setup: %s stays at %.2f ps (aim %.2f), no change gains" $name $slack $aim]
  }
}

# transition: the drivers of the nets that the list names
# A listed pin's net gets the first twin of its driver, weakest first and SLVT last, that brings
# this timing's transition at the pin under its aim: what this timing read before the ECO, less
# the list's excess over the limit and ECO_SLEW_ROOM ps more. A twin that costs setup or hold, as above,
# is not taken; where none reaches the aim, the one with the lowest transition is.
proc drive_key {name} {
  regexp {x(p?\d+(?:p\d+)?f?)_ASAP7_75t_(L|R|SL)$} $name -> drive vt
  return [list [drive_of $drive] [expr {$vt eq "SL"}]]
}

set slew_moves 0
dict for {name slack} [dict get $listed slew] {
  set pin [object_of $name]
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $drivers] != 1} {
    error "$name is listed for transition, but its net has [llength $drivers] drivers"
  }
  set cell [get_full_name [get_cells -of_objects $drivers]]
  set inst [$block findInst $cell]
  set master [[$inst getMaster] getName]
  set own [get_property $pin slew_max]
  set aim [expr {[dict get $slew_before $name] + $slack - $::env(ECO_SLEW_ROOM)}]
  if {$own <= $aim} {
    continue
  }
  # A driver that the flow keeps from repair (the test_mode tree's, sized once at placement) is
  # sized here all the same, since the list names its net, and stays kept.
  set kept [$inst isDoNotTouch]
  if {$kept} {
    $inst setDoNotTouch 0
  }
  set late_tns [tns max $late_scenes]
  set early_tns [tns min $early_scenes]
  set hold_before [cell_hold $cell $early_scenes]
  set ranked {}
  foreach choice [choices $inst] {
    lappend ranked [list $choice {*}[drive_key $choice]]
  }
  set best {}
  set best_slew $own
  foreach entry [lsort -integer -index 2 [lsort -real -index 1 $ranked]] {
    set choice [lindex $entry 0]
    set to_slvt [expr {[string match *_SL $choice] && ![string match *_SL $master]}]
    if {$to_slvt && $slvt_cells >= $slvt_allowed} {
      continue
    }
    swap_to $cell $choice
    set late_loss [expr {$late_tns - [tns max $late_scenes]}]
    set early_loss [expr {$early_tns - [tns min $early_scenes]}]
    set slew [get_property $pin slew_max]
    set held [hold_kept $hold_before [cell_hold $cell $early_scenes]]
    swap_to $cell $master
    if {$late_loss < 0.05 && $early_loss < 0.05 && $held && $slew < $best_slew} {
      set best [list $choice $to_slvt]
      set best_slew $slew
      if {$slew <= $aim} {
        break
      }
    }
  }
  if {![llength $best]} {
    $inst setDoNotTouch $kept
    puts [format "slew: %s stays at %.2f ps (aim %.2f), no change of %s gains" $name $own $aim $cell]
    continue
  }
  lassign $best choice to_slvt
  swap_to $cell $choice
  $inst setDoNotTouch $kept
  incr slvt_cells $to_slvt
  incr slew_moves
  puts [format "slew: %s %s -> %s, %s %.2f -> %.2f ps (aim %.2f)" $cell $master $choice $name $own $best_slew $aim]
}

# transition: buffers where sizing the driver is not enough
# A long net's transition is mostly its wire's, which a stronger driver hardly shortens. The
# listed pins of a net still over their aim are grouped, pins within ECO_SLEW_CLUSTER um of
# each other together, and each group gets a buffer of its own beside the driver, so that
# each branch of the wire has a driver of its own and the driver sees only the buffers.
set slew_nets {}
dict for {name slack} [dict get $listed slew] {
  set pin [object_of $name]
  set aim [expr {[dict get $slew_before $name] + $slack - $::env(ECO_SLEW_ROOM)}]
  if {[get_property $pin slew_max] > $aim} {
    dict lappend slew_nets [get_full_name [get_nets -of_objects $pin]] $name
  }
}
proc pin_place {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm eq "NULL"} {
    error "transition: no placed pin $name"
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(ECO_SLEW_CLUSTER) * $dbu)}]
dict for {net names} $slew_nets {
  set groups {}
  foreach name $names {
    lassign [pin_place $name] x y
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        lassign $member other_name other_x other_y
        if {abs($x - $other_x) + abs($y - $other_y) <= $reach} {
          set near 1
        }
      }
      if {$near} {
        lappend joined {*}$group
      } else {
        lappend rest $group
      }
    }
    set groups [concat $rest [list [concat $joined [list [list $name $x $y]]]]]
  }
  set driver [get_pins -of_objects [get_nets $net] -filter "direction==output"]
  lassign [pin_place [get_full_name $driver]] driver_x driver_y
  foreach group $groups {
    set pins [lmap member $group {object_of [lindex $member 0]}]
    set buffer [insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $pins \
      -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
      -buffer_name eco_slew -net_name eco_slew]
    incr slew_moves
    incr slvt_cells [string match *_SL $::env(ECO_SLEW_BUFFER)]
    puts [format "slew: %s before %d pins of %s (%s), beside its driver" [get_full_name $buffer] [llength $pins] $net \
      [join [lmap member $group {lindex $member 0}] " "]]
  }
}

# hold: buffers ahead of the early ends
# An end under its aim gets a buffer at its pin where the slow corner keeps ECO_HOLD_ROOM of
# setup slack there, and loses it again if that leaves less than the setup margin.
set hold_buffers {}
set no_room {}
for {set round 0} {$round < $::env(ECO_HOLD_ROUNDS)} {incr round} {
  set added 0
  dict for {name aim} [dict get $targets hold] {
    if {[dict exists $no_room $name]} {
      continue
    }
    set object [object_of $name]
    set slack [end_slack $object min $early_scenes]
    if {$slack eq "" || $slack >= $aim} {
      continue
    }
    set room [end_slack $object max $late_scenes]
    if {$room ne "" && $room < $::env(ECO_HOLD_ROOM)} {
      dict set no_room $name [format "setup %.2f ps" $room]
      continue
    }
    if {[string match *_SL $::env(ECO_HOLD_BUFFER)] && $slvt_cells >= $slvt_allowed} {
      dict set no_room $name "SLVT share"
      continue
    }
    if {[get_property $object is_port]} {
      # the port's own buffer stays as it is, so the delay goes ahead of it
      set driver [get_pins -of_objects [get_nets -of_objects $object] -filter "direction == output"]
      set port_buffer [get_cells -of_objects $driver]
      set inputs [get_pins -of_objects $port_buffer -filter "direction == input"]
      unset_dont_touch $port_buffer
      set buffer [insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $inputs \
        -buffer_name eco_hold -net_name eco_hold]
      set_dont_touch $port_buffer
    } else {
      set buffer [insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [list $object] \
        -buffer_name eco_hold -net_name eco_hold]
    }
    set buffer [get_full_name $buffer]
    set after [end_slack $object max $late_scenes]
    if {$after ne "" && $after < $setup_margin} {
      remove_buffers [list $buffer]
      dict set no_room $name [format "setup %.2f ps with it" $after]
      continue
    }
    dict set hold_buffers $buffer $name
    incr slvt_cells [string match *_SL $::env(ECO_HOLD_BUFFER)]
    incr added
    puts [format "hold: %s before %s, %.2f -> %.2f ps (aim %.2f), setup %.2f" $buffer $name $slack \
      [end_slack $object min $early_scenes] $aim $after]
  }
  if {!$added} {
    break
  }
}
dict for {name aim} [dict get $targets hold] {
  set slack [end_slack [object_of $name] min $early_scenes]
  if {$slack < $aim} {
    set reason [expr {[dict exists $no_room $name] ? [dict get $no_room $name] : "rounds spent"}]
    puts [format "hold: %s stays at %.2f ps (aim %.2f), %s" $name $slack $aim $reason]
  }
}

# slew and load: the drivers of nets over their limits
# Sign-off reads transitions from its own extraction, some percent above what the flow
# estimated, so the repair here keeps ECO_SLEW_MARGIN percent in hand.
if {$::env(ECO_SLEW_MARGIN) ne ""} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
}

show_figures "after the changes, before routing (changed nets keep their old parasitics)" [figures]
lassign [vt_count] logic_cells slvt_cells
set slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]
puts [format "ECO: %d setup changes, %d transition changes, %d hold buffers; SLVT %d of %d logic cells (%.2f%%, limit %s%%)" \
  $setup_moves $slew_moves [dict size $hold_buffers] $slvt_cells $logic_cells $slvt_share $::env(ECO_SLVT_LIMIT)]
if {$slvt_share >= $::env(ECO_SLVT_LIMIT)} {
  error "SLVT share $slvt_share% reaches the limit of $::env(ECO_SLVT_LIMIT)%"
}

# legal placement of the new and resized cells
# Every other cell is locked, so that only the changed ones move. A Vt twin has its cell's
# footprint and stays where it is.
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $originals $name]} {
    dict set moving $name new
  } elseif {[[$inst getMaster] getWidth] != [[[ord::get_db] findMaster [lindex [dict get $originals $name] 0]] getWidth]} {
    dict set moving $name resized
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

# new routes for every net on a new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $originals $name] && ![dict exists $moving $name]
      && [lindex [dict get $originals $name] 1] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set touched [dict merge $touched $scan_nets]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $moving] cells placed, [dict size $touched] nets to route again"
global_route -end_incremental

# detailed routing
# A routed design can stop the router on a pin without an access point (DRT-1231) on a net that
# the ECO did not touch. The wires of the nets on the pins that its message names are then taken
# out too, and the route is run once more.
set route_args [list -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set again 0
  foreach {- name} [regexp -all -inline {Pin (\S+) does not have access point} $message] {
    foreach net [get_nets -quiet -of_objects [object_of $name]] {
      set net [$block findNet [get_full_name $net]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr again
      }
    }
  }
  if {!$again} {
    error "no wires to take out for: $message"
  }
  puts "ECO: $again more nets to route again after DRT-1231"
  detailed_route {*}$route_args
}
set violations [detailed_route_num_drvs]

# fill, supplies and checks
filler_placement $::env(FILL_CELLS)
global_connect
set antennas [check_antennas]
check_placement -verbose
puts "ECO: detailed route leaves $violations violations, $antennas antenna violations"
if {$violations != 0 || $antennas != 0} {
  error "the ECO's routing is not clean: $violations violations, $antennas antenna violations"
}
if {![design_is_routed]} {
  error "the ECO leaves nets unrouted"
}

write_db $::env(ECO_OUTPUT).odb
write_sdc -no_timestamp $::env(ECO_OUTPUT).sdc

# whole layout, fill included, as the final DEF gives it
# The DEF goes out without the routing obstructions over the partitions, which the supply straps
# there would short, so they are taken out once the database is written.
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
drt::check_drc -output_file $::env(ECO_LAYOUT_REPORT)
set file [open $::env(ECO_LAYOUT_REPORT)]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
puts "ECO: layout check finds $markers violations"
if {$markers != 0} {
  error "the ECO's layout has $markers violations, see $::env(ECO_LAYOUT_REPORT)"
}
