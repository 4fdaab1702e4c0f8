# core clock
create_clock -name clk_core -period 800 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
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
# The spine outputs drive 15 to 20 fF of wire and buffers at the top, more than the specification's 4 fF.
set_load 20 [get_ports {req_* cr_count[*] cr_ready xo_* occ_avg[*] ev_*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# link side
# One view serves all eight copies, so the NIC budget of 400 ps, the larger of the
# two outside shares, binds the link copies too.
set link_inputs [get_ports {rx_valid rx_vc[*] rx_head rx_tail rx_poison rx_flit[*] rx_active tx_credit[*] tx_ready}]
set link_outputs [get_ports {rx_credit[*] rx_ready tx_valid tx_vc[*] tx_head tx_tail tx_poison tx_flit[*] tx_active}]
set_input_delay {*}$outside -max 400 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 400 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# switch allocator
set_output_delay {*}$outside -max 625 [get_ports {req_* cr_count[*] cr_ready}]
set_output_delay {*}$outside -min 0 [get_ports {req_* cr_count[*] cr_ready}]
set_input_delay {*}$outside -max 200 [get_ports {gnt_* hint_head[*] hint_idle[*] hint_body[*]}]
set_input_delay {*}$outside -min 0 [get_ports {gnt_* hint_head[*] hint_idle[*] hint_body[*]}]

# crossbar
set_output_delay {*}$outside -max 625 [get_ports xo_*]
set_output_delay {*}$outside -min 0 [get_ports xo_*]
# A crossbar input leaves the source partition's register, its port buffer and the 8:1
# selector, which take over 60 ps at the fast corner, so its minimum is 60 ps rather than 0.
set_input_delay {*}$outside -max 650 [get_ports xi_*]
set_input_delay {*}$outside -min 60 [get_ports xi_*]

# occupancy, events and throttle
set_output_delay {*}$outside -max 625 [get_ports {occ_avg[*] ev_*}]
set_output_delay {*}$outside -min 0 [get_ports {occ_avg[*] ev_*}]
set_input_delay {*}$outside -max 300 [get_ports throttle]
set_input_delay {*}$outside -min 0 [get_ports throttle]

# configuration and reset
set_input_delay {*}$outside -max 300 [get_ports {cfg_node[*] cfg_ring[*] port_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_node[*] cfg_ring[*] port_id[*]}]
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
