# core clock
# The PLL output is the root. The test clock mux passes it while test_mode is low.
create_clock -name clk_core -period 800 [get_pins u_pll/CLKOUT]

# AXI clock
# The clock gate passes every second core pulse, so the AXI clock keeps the core clock's
# high phase and repeats every 1600 ps. It is created on the gate's output, because one on
# the divider flop's output crashes the tree builder, and it counts from the PLL output,
# because OpenSTA does not finish its check of a clock whose source is the gate's input.
create_generated_clock -name clk_axi -source [get_pins u_pll/CLKOUT] -edges {1 2 5} \
  [get_pins u_clkrst.u_clkgate.u_icg/GCLK]

# reference clock
# Its only load is the PLL's REFCLK pin, so no path starts or ends on it.
create_clock -name clk_ref -period 6400 [get_ports ref_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# forwarded clocks
# The link adapters and the AXI master are clocked from these ports. They are created
# once the tree is built, so that the tree builder works on the core and AXI clocks alone.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name clk_net_out -source [get_pins u_pll/CLKOUT] -divide_by 1 [get_ports clk_net_out]
  create_generated_clock -name clk_axi_out -source [get_pins u_clkrst.u_clkgate.u_icg/GCLK] -master_clock clk_axi \
    -divide_by 1 [get_ports clk_axi_out]
  set_propagated_clock [get_clocks {clk_net_out clk_axi_out}]
}

# mode
# test_mode is held low in functional operation: the mux selects the PLL, the clock
# gate's test enable is off and the synchronized resets are not overridden.
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set axi_outside [at_mean_arrival clk_axi]

# links
set link_inputs [get_ports {lnk_*_rx_valid lnk_*_rx_vc[*] lnk_*_rx_head lnk_*_rx_tail lnk_*_rx_poison lnk_*_rx_flit[*]
  lnk_*_rx_active lnk_*_tx_credit[*] lnk_*_tx_ready}]
set link_outputs [get_ports {lnk_*_rx_credit[*] lnk_*_rx_ready lnk_*_tx_valid lnk_*_tx_vc[*] lnk_*_tx_head lnk_*_tx_tail
  lnk_*_tx_poison lnk_*_tx_flit[*] lnk_*_tx_active}]
set_input_delay {*}$core_outside -max 320 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 320 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# NIC
set nic_inputs [get_ports {nic*_rx_valid nic*_rx_vc[*] nic*_rx_head nic*_rx_tail nic*_rx_poison nic*_rx_flit[*]
  nic*_rx_active nic*_tx_credit[*] nic*_tx_ready}]
set nic_outputs [get_ports {nic*_rx_credit[*] nic*_rx_ready nic*_tx_valid nic*_tx_vc[*] nic*_tx_head nic*_tx_tail
  nic*_tx_poison nic*_tx_flit[*] nic*_tx_active}]
set_input_delay {*}$core_outside -max 400 $nic_inputs
set_input_delay {*}$core_outside -min 0 $nic_inputs
set_output_delay {*}$core_outside -max 400 $nic_outputs
set_output_delay {*}$core_outside -min 0 $nic_outputs

# AXI4-Lite
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready
  axi_arvalid axi_araddr[*] axi_arprot[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*]
  axi_rresp[*]}]
set_input_delay {*}$axi_outside -max 880 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 880 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# resets and PLL
# The reset pins and the PLL's lock are asynchronous, and each enters a synchronizer. Their
# paths keep a bound of one core period without a hold check.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
set_max_delay 800 -ignore_clock_latency -from [get_pins u_pll/LOCK]
set_false_path -hold -from [get_pins u_pll/LOCK]

# The PLL configuration pins are static while the PLL runs. They keep the same bound.
set_max_delay 800 -ignore_clock_latency -to [get_pins {u_pll/CFG[*]}]
set_false_path -hold -to [get_pins {u_pll/CFG[*]}]

# scan
# scan_en stays low in functional operation, and the scan data ports carry nothing then.
# Their setup is timed in the shift constraints at the test clock, and their hold here.
set_input_delay {*}$core_outside -max 400 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out[*]]
set_false_path -setup -from [get_ports {scan_en scan_in[*]}]
set_false_path -setup -to [get_ports scan_out[*]]
