# requests into the allocator
# Synthesis reads the partitions' outputs as ready early in the cycle, while the routed top
# sees them about 175 ps after the mean clock arrival and spends another 100 ps on wire from
# the far rows. The allocator's logic is therefore built to a limit of its own.
set_max_delay 390 -from [get_pins {u_port_*/req_* u_port_*/cr_count[*] u_port_*/cr_ready}]
