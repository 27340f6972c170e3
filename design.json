{
  "top": "prut_rcg",
  "files": [
    "rtl/prut_pkg.sv",
    "rtl/prut_tables_pkg.sv",
    "rtl/prut_tx_pkg.sv",
    "rtl/prut_rx_pkg.sv",
    "rtl/prut_bank_gate.sv",
    "rtl/prut_clock_gate.sv",
    "rtl/prut_clock_mux.sv",
    "rtl/prut_occ.sv",
    "rtl/prut_rcg.sv",
    "rtl/prut_reset_sync.sv",
    "rtl/prut_revision.sv",
    "rtl/prut_ring.sv",
    "rtl/prut_ring_command.sv",
    "rtl/prut_ring_sender.sv",
    "rtl/prut_ring_snapshot.sv",
    "rtl/prut_rx.sv",
    "rtl/prut_rx_accumulate.sv",
    "rtl/prut_rx_channel_ring.sv",
    "rtl/prut_rx_code_fetch.sv",
    "rtl/prut_rx_dump_store.sv",
    "rtl/prut_rx_dump_writer.sv",
    "rtl/prut_rx_head.sv",
    "rtl/prut_rx_loop_filter.sv",
    "rtl/prut_rx_nco.sv",
    "rtl/prut_rx_range.sv",
    "rtl/prut_rx_replica.sv",
    "rtl/prut_rx_sequencer.sv",
    "rtl/prut_rx_status.sv",
    "rtl/prut_rx_wipeoff.sv",
    "rtl/prut_rx_write.sv",
    "rtl/prut_scan_out.sv",
    "rtl/prut_sram_256x32.sv",
    "rtl/prut_sram_512x32.sv",
    "rtl/prut_sync2.sv",
    "rtl/prut_tx.sv",
    "rtl/prut_tx_channel.sv",
    "rtl/prut_tx_control.sv",
    "rtl/prut_tx_fetch.sv",
    "rtl/prut_tx_multiplier.sv",
    "rtl/prut_tx_pipeline.sv",
    "rtl/prut_tx_reference.sv",
    "rtl/prut_tx_status.sv",
    "rtl/prut_tx_write.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tx_clk",
      "period_ns": 12.218,
      "target_ns": 12.218
    },
    {
      "port": "rx_clk",
      "period_ns": 13.02,
      "target_ns": 13.02
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "tx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prut_rcg_tb",
    "files": [
      "model/prut_rcg_model_pkg.sv",
      "tb/prut_rcg_tb_pkg.sv",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "tb/prut_rcg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tx_reset",
      "+test=rx_reset",
      "+test=ring_reset",
      "+test=enable",
      "+test=errors",
      "+test=dump_burst",
      "+test=epoch",
      "+test=overrun",
      "+test=loop",
      "+test=command",
      "+test=fetch"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prut_rcg_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/prut_rcg_func.sdc",
      "constraints/prut_rcg_shift.sdc",
      "constraints/prut_rcg_capture.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_msps_per_channel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
