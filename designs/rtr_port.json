{
  "top": "rtr_port",
  "files": [
    "rtl/rtr_pkg.sv",
    "rtl/rtr_route.sv",
    "rtl/rtr_secded_enc.sv",
    "rtl/rtr_secded_dec.sv",
    "rtl/rtr_sram_2p.sv",
    "rtl/rtr_port_rx.sv",
    "rtl/rtr_port_buf.sv",
    "rtl/rtr_port_vcsel.sv",
    "rtl/rtr_port_read.sv",
    "rtl/rtr_port_credit.sv",
    "rtl/rtr_port_out.sv",
    "rtl/rtr_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rtr_tb",
    "files": [
      "rtl/rtr_pkg.sv",
      "rtl/rtr_sync.sv",
      "rtl/rtr_sync_rst.sv",
      "rtl/rtr_clkgate.sv",
      "rtl/rtr_clkmux.sv",
      "rtl/rtr_clkrst.sv",
      "rtl/rtr_swalloc.sv",
      "rtl/rtr_xbar.sv",
      "rtl/rtr_starve.sv",
      "rtl/rtr_regs.sv",
      "rtl/netpll.sv",
      "rtl/rtr_top.sv",
      "tb/rtr_sram_inject_pkg.sv",
      "tb/rtr_pll_record_pkg.sv",
      "tb/rtr_tb_pkg.sv",
      "tb/rtr_tb_source.sv",
      "tb/rtr_tb_sink.sv",
      "tb/rtr_tb_axi.sv",
      "tb/rtr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/routing.hex",
      "tests/cases/registers.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_port_xp",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=order",
      "+test=stream",
      "+test=throttle",
      "+test=passover",
      "+test=resets",
      "+test=ecc",
      "+test=discard",
      "+test=routing",
      "+test=review",
      "+test=age"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rtr_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtr_port/config.mk",
    "sdc": [
      "constraints/rtr_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Implementation of a hot-potato Switch in a Network on Chip (E. Nilsson, KTH, 2002), sections 4.2.1, 4.5 and 6.2"
    ]
  }
}
