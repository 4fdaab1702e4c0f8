# test clock
create_clock -name clk_test -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk_test]
set_clock_uncertainty -hold 8 [get_clocks clk_test]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
# The SRAM has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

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

# link side
set link_inputs [get_ports {rx_valid rx_vc[*] rx_head rx_tail rx_poison rx_flit[*] rx_active tx_credit[*] tx_ready}]
set link_outputs [get_ports {rx_credit[*] rx_ready tx_valid tx_vc[*] tx_head tx_tail tx_poison tx_flit[*] tx_active}]
set_input_delay {*}$outside -max 4000 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 4000 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# spine side
# The crossbar inputs keep the functional minimum of 60 ps, from the source partition's
# register and the selector.
set spine_inputs [get_ports {gnt_* hint_head[*] hint_idle[*] hint_body[*] throttle cfg_node[*] cfg_ring[*] port_id[*] rst_n}]
set_input_delay {*}$outside -max 4000 [get_ports xi_*]
set_input_delay {*}$outside -min 60 [get_ports xi_*]
set spine_outputs [get_ports {req_* cr_count[*] cr_ready xo_* occ_avg[*] ev_*}]
set_input_delay {*}$outside -max 4000 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 4000 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
