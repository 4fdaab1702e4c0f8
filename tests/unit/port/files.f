rtl/rtr_pkg.sv
tb/rtr_sram_inject_pkg.sv
views/fakeregfile_128x64_model.v
rtl/rtr_route.sv
rtl/rtr_secded_enc.sv
rtl/rtr_secded_dec.sv
rtl/rtr_sram_2p.sv
rtl/rtr_port_rx.sv
rtl/rtr_port_buf.sv
rtl/rtr_port_vcsel.sv
rtl/rtr_port_read.sv
rtl/rtr_port_credit.sv
rtl/rtr_port_out.sv
rtl/rtr_port.sv
tests/unit/port/tb_port.sv
