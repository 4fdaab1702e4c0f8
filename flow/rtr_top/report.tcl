source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname $::env(TOP_STAGE_DB)]
load_design $stage.odb $stage.sdc
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
# The routed layout goes out without the keep-out's routing blockages, as the flow's own
# final DEF does. The placed one keeps them for the floorplan check.
if {[info exists ::env(TOP_DEF)]} {
  if {$stage eq "6_final"} {
    source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
    deleteRoutingObstructions
  }
  write_def $::env(TOP_DEF)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    incr flops
  }
}

set out [open $::env(TOP_TIMING) w]
puts $out [format "$stage: cells %d (%d flops, %.1f%% SLVT), cell area %.1f um2" \
  $cells $flops [expr {100.0 * $slvt / $cells}] $cell_area]
puts $out "setup at the slow corner (wns, tns in ps)"
puts $out [format "%.1f %.1f" [worst_slack -max -corner slow] \
  [total_negative_slack -max -corner slow]]
close $out
report_worst_slack -max -digits 1 >> $::env(TOP_TIMING)
report_tns -max -digits 1 >> $::env(TOP_TIMING)
report_worst_slack -min -digits 1 >> $::env(TOP_TIMING)
report_tns -min -digits 1 >> $::env(TOP_TIMING)
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  -corner slow >> $::env(TOP_TIMING)
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast >> $::env(TOP_TIMING)
