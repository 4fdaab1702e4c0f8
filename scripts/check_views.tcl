set check_name views
proc check_fail {message} {
  puts "FAIL $::check_name: $message"
  exit 1
}

foreach variable {VIEW_DB VIEW_LIBS VIEW_NETLIST VIEW_SPEF VIEW_RC VIEW_RULES} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    check_fail "$variable is not set"
  }
}
foreach file [concat $::env(VIEW_DB) $::env(VIEW_LIBS) $::env(VIEW_RC) $::env(VIEW_RULES)] {
  if {![file isfile $file]} {
    check_fail "missing input $file"
  }
}

# Liberty first, so that the parasitics are written in its units
foreach file $::env(VIEW_LIBS) {
  read_liberty $file
}
read_db $::env(VIEW_DB)

# netlist without the physical-only cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VIEW_NETLIST)

# parasitics: extracted once routed, estimated from the placement before
# Clock wires are priced as M5, as the clock tree step prices them.
if {[design_is_routed]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEW_RULES)
  write_spef $::env(VIEW_SPEF)
  puts "views: [file tail $::env(VIEW_DB)] routed, parasitics extracted"
} else {
  source $::env(VIEW_RC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
  puts "views: [file tail $::env(VIEW_DB)] not routed, parasitics estimated from the placement"
}
