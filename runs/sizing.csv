level,num_vc,cells,logic_cells,flops,area_um2,slvt_pct,wns_ps_estimate
rtr_port,4,23843,23839,6476,3959.8,12.6,-81
rtr_port,6,24118,24114,6628,4008.9,17.2,-82
rtr_port,8,26842,26838,6892,4378.5,17.0,-82
rtr_top,4,19502,19494,1234,2503.3,9.0,1
rtr_top,6,22152,22144,1426,2797.4,14.6,-30
rtr_top,8,23965,23957,1618,3087.1,19.9,2
