read_db $::env(RESULTS_DIR)/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 950 "outline: no master $name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# synthesized area
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
    set twin [master_area SDF${edge}x${drive}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + $twin - $area}]
    incr flops
  } elseif {[regexp {^DFF([HL])Qx4_ASAP7_75t_(\w+)$} $name -> edge vt]} {
    set twin [expr {[master_area SDF${edge}x4_ASAP7_75t_$vt] + [master_area INVx1_ASAP7_75t_$vt]}]
    set scan_area [expr {$scan_area + $twin - $area}]
    incr flops
  }
}

# additions before the placed layout
# Each port gets a buffer, and repair of slew and fanout takes about 3% of the cell area.
set ports [llength [$block getBTerms]]
set buffer_area [expr {$ports * [master_area BUFx2_ASAP7_75t_L]}]
set repair_area [expr {0.03 * $cell_area}]
set tap_area [master_area TAPCELL_ASAP7_75t_L]

# width for the target utilization
set height $::env(PORT_HEIGHT)
set margin $::env(PORT_MARGIN)
set target $::env(PORT_UTILIZATION)
set core_h [expr {$height - 2 * $margin}]
set rows [expr {int(floor($core_h / 0.27 + 1e-6))}]
set width 50.0
for {set pass 0} {$pass < 4} {incr pass} {
  set core_w [expr {$width - 2 * $margin}]
  set taps [expr {$rows * (2 + int($core_w / 25))}]
  set total [expr {$cell_area + $scan_area + $buffer_area + $repair_area + $taps * $tap_area + $macro_area}]
  set core_w [expr {$total / $target / $core_h}]
  set width [expr {ceil(($core_w + 2 * $margin) / 0.432 - 1e-6) * 0.432}]
}
set core_w [expr {$width - 2 * $margin}]
set utilization [expr {$total / ($core_w * $core_h)}]

set netlist [lindex $::env(SYNTH_NETLIST_FILES) 0]
set out [open $::env(PORT_OUTLINE_FILE) w]
puts $out "# Written by flow/rtr_port/outline.tcl from the synthesized netlist [file tail [file dirname $netlist]]/[file tail $netlist]."
puts $out [format "# cells %.1f um2, scan %.1f, port buffers %.1f, repair %.1f, taps %.1f, macros %.1f: %.1f um2 at %.1f%%" \
  $cell_area $scan_area $buffer_area $repair_area [expr {$taps * $tap_area}] $macro_area $total [expr {100 * $utilization}]]
puts $out [format "export PORT_WIDTH = %.3f" $width]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $width $height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
close $out
puts [format "outline %.3f x %.3f um, %d flops, utilization %.1f%%" $width $height $flops [expr {100 * $utilization}]]
