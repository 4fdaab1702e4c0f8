# test clock
create_clock -name clk_test -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# forwarded clocks
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name clk_net_out -source [get_ports test_clk] -divide_by 1 [get_ports clk_net_out]
  create_generated_clock -name clk_axi_out -source [get_ports test_clk] -divide_by 1 [get_ports clk_axi_out]
  set_propagated_clock [get_clocks {clk_net_out clk_axi_out}]
}

# mode
# test_mode is held high while shifting: the mux selects the test clock, the AXI clock
# gate is held open and the synchronized resets are overridden, so every register of
# both domains shifts at the test clock.
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_test]

# scan
# scan_en stays free, so that shift and capture are both timed at the test clock.
set_input_delay {*}$outside -max 4000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# links, NIC and AXI4-Lite
# Their registers shift with the rest, so each port keeps a share of the test period.
set data_inputs [get_ports {lnk_* nic* axi_*} -filter "direction == input"]
set data_outputs [get_ports {lnk_* nic* axi_*} -filter "direction == output"]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# resets and PLL
# The reset pins and the PLL's lock are asynchronous, and each enters a synchronizer.
# Their paths keep a bound of one core period without a hold check.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
set_max_delay 800 -ignore_clock_latency -from [get_pins u_pll/LOCK]
set_false_path -hold -from [get_pins u_pll/LOCK]

# The PLL configuration pins are static while the PLL runs. They keep the same bound.
set_max_delay 800 -ignore_clock_latency -to [get_pins {u_pll/CFG[*]}]
set_false_path -hold -to [get_pins {u_pll/CFG[*]}]
