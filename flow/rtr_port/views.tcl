source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(CORNERS)
set tag $::env(PORT_VIEW_TAG)
set out $::env(PORT_VIEWS)

# one corner, the routed layout and the constraints without drivers
# A driving cell on the clock port would be counted into every arc of the model.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(PORT_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/rtr_port_$tag.spef
read_spef $out/rtr_port_$tag.spef

# timing view with the tree's latency inside
report_clock_latency -digits 1
write_timing_model -library_name rtr_port_$tag -cell_name rtr_port $out/rtr_port_$tag.lib

# abstract and netlist, once
if {[info exists ::env(PORT_VIEW_ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $out/rtr_port.lef
  write_verilog -remove_cells [find_physical_only_masters] $out/rtr_port.v
}
