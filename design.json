{
  "top": "tl_port",
  "files": [
    "rtl/ecc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/credit_grant.sv",
    "rtl/crc32_partial.sv",
    "rtl/ecc_encode.sv",
    "rtl/ecc_decode.sv",
    "rtl/sram_window_data.sv",
    "rtl/sram_window_tag.sv",
    "rtl/window.sv",
    "rtl/tx_fifo.sv",
    "rtl/tx_link.sv",
    "rtl/replay.sv",
    "rtl/rx_link.sv",
    "rtl/rx_fifo.sv",
    "rtl/link_init.sv",
    "rtl/ring_node.sv",
    "rtl/link_regs.sv",
    "rtl/tl_link.sv",
    "rtl/tx_ingress.sv",
    "rtl/credit_table.sv",
    "rtl/sequencer.sv",
    "rtl/spray.sv",
    "rtl/row_decoder.sv",
    "rtl/reorder_bitmap.sv",
    "rtl/reorder_crossbar.sv",
    "rtl/sram_reorder.sv",
    "rtl/reorder.sv",
    "rtl/rx_buffer.sv",
    "rtl/rx_egress.sv",
    "rtl/rx_datapath.sv",
    "rtl/port_regs.sv",
    "rtl/ring_pipe.sv",
    "rtl/tl_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tl_port_tb",
    "files": [
      "tb/tl_bench_pkg.sv",
      "tb/fabric_source.sv",
      "tb/fabric_sink.sv",
      "tb/ring_master.sv",
      "tb/switch_layer.sv",
      "tb/link_peer.sv",
      "tb/scoreboard.sv",
      "tb/tl_port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=crc_errors",
      "+test=rx_backpressure,rx_stall_totals",
      "+test=credits,stale_total,credit_limit_floor",
      "+test=link_disable",
      "+test=ecc",
      "+test=core_reset,core_reset_adapter_live,ring_reset_response",
      "+test=ring_reset,ring_reset_mid_write,ring_read_point",
      "+test=ring",
      "+test=single_dest,reset_full_dest,total_before_init",
      "+test=peer_restart,adapter_reset",
      "+test=reset_in_init"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tl_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeregfile_128x64",
    "tl_link"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tl_port_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_flits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
