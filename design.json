{
  "top": "chinaberry_fhi",
  "files": [
    "rtl/cell_sync.sv",
    "rtl/cell_clock_gate.sv",
    "rtl/cell_clock_mux.sv",
    "rtl/cell_clock_latch.sv",
    "rtl/cell_clock_select.sv",
    "rtl/reset_sync.sv",
    "rtl/occ.sv",
    "rtl/test_clock_mux.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/rx_async_fifo.sv",
    "rtl/rx_parser.sv",
    "rtl/match_table.sv",
    "rtl/rx_writer.sv",
    "rtl/packet_buffer.sv",
    "rtl/descriptor_store.sv",
    "rtl/deadline_check.sv",
    "rtl/scheduler.sv",
    "rtl/tx_output.sv",
    "rtl/reg_frontend.sv",
    "rtl/reg_file.sv",
    "rtl/chinaberry_fhi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.207,
      "target_ns": 12.207
    },
    {
      "port": "clk_eth",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "clk_reg",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_eth_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chinaberry_fhi_tb",
    "files": [
      "tb/fhi_bench_pkg.sv",
      "tb/fhi_port_checks.sv",
      "tb/chinaberry_fhi_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tb/cases.list",
      "tests/cases"
    ],
    "seconds": 26,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=preempt",
      "+test=late",
      "+test=full",
      "+test=lengths",
      "+test=registers",
      "+test=tready",
      "+test=resets",
      "+test=occ",
      "+test=cases",
      "+test=overflow",
      "+test=bounds"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chinaberry_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
