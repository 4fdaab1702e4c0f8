# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps
# The M6 straps are the partition's supply pins, which the top joins from M7.
set pitch $::env(PORT_STRAP_PITCH)
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PORT_M5_STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $::env(PORT_M6_STRAP_WIDTH) -spacing $::env(PORT_M6_STRAP_SPACING) \
  -pitch $pitch -offset $::env(PORT_M6_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their supply pins are M4 stripes across the body, met by the M5 straps above.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
