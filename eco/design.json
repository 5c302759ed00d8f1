{
  "top": "chinaberry_fhi",
  "files": [
    "build/eco/src/rtl/cell_sync.sv",
    "build/eco/src/rtl/cell_clock_gate.sv",
    "build/eco/src/rtl/cell_clock_mux.sv",
    "build/eco/src/rtl/cell_clock_latch.sv",
    "build/eco/src/rtl/cell_clock_select.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/occ.sv",
    "build/eco/src/rtl/test_clock_mux.sv",
    "build/eco/src/rtl/sram_512x32.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/rx_async_fifo.sv",
    "build/eco/src/rtl/rx_parser.sv",
    "build/eco/src/rtl/match_table.sv",
    "build/eco/src/rtl/rx_writer.sv",
    "build/eco/src/rtl/packet_buffer.sv",
    "build/eco/src/rtl/descriptor_store.sv",
    "build/eco/src/rtl/deadline_check.sv",
    "build/eco/src/rtl/scheduler.sv",
    "build/eco/src/rtl/tx_output.sv",
    "build/eco/src/rtl/reg_frontend.sv",
    "build/eco/src/rtl/reg_file.sv",
    "build/eco/src/rtl/chinaberry_fhi.sv"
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
      "build/eco/src/tb/fhi_bench_pkg.sv",
      "build/eco/src/tb/fhi_port_checks.sv",
      "build/eco/src/tb/chinaberry_fhi_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tb/cases.list",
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
  "model": "build/eco/src/model/chinaberry_model.py",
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
