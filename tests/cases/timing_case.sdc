create_clock -name clk_core -period 800 [get_pins u_pll/CLKOUT]
create_clock -name clk_ref -period 6400 [get_ports ref_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# link port
# The data path into the partition has no input buffer here, so the hold bound keeps a
# share that the real port's buffer would give.
set_input_delay {*}$outside -max 320 [get_ports lnk_xp_rx_valid]
set_input_delay {*}$outside -min 50 [get_ports lnk_xp_rx_valid]
set_output_delay {*}$outside -max 320 [get_ports lnk_xp_tx_valid]
set_output_delay {*}$outside -min 0 [get_ports lnk_xp_tx_valid]
