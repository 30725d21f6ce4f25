{
  "top": "natore_chip",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_buffer.sv",
    "rtl/scan_output_select.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/memory_wheel.sv",
    "rtl/reset_control.sv",
    "rtl/tdm_timing.sv",
    "rtl/tdm_ingress.sv",
    "rtl/packetizer.sv",
    "rtl/rx_fifo.sv",
    "rtl/pkt_rx.sv",
    "rtl/tx_fifo.sv",
    "rtl/pkt_tx.sv",
    "rtl/parser.sv",
    "rtl/reorder_table.sv",
    "rtl/write_engine.sv",
    "rtl/bank_arbiter.sv",
    "rtl/playout.sv",
    "rtl/counters.sv",
    "rtl/spi_slave.sv",
    "rtl/registers.sv",
    "rtl/bist.sv",
    "rtl/bist_collar.sv",
    "rtl/fifo_storage.sv",
    "rtl/pkt_buffer_select.sv",
    "rtl/natore_core.sv",
    "rtl/natore_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.5734,
      "target_ns": 8.5734
    },
    {
      "port": "pkt_rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pkt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "natore_tb",
    "files": [
      "model/natore_model.sv",
      "tb/natore_stimulus.sv",
      "tb/natore_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=loopback",
      "+test=ds1",
      "+test=resets",
      "+test=spi",
      "+test=playout",
      "+test=silent",
      "+test=reset_edges",
      "+test=stopped_clock",
      "+test=bist_fault +sram_fault=templates,bank_6:300:12:1,bundle_state:130:63,pkt_buffer_1:77:50:1+counters:200:20"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/natore_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
