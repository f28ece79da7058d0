{
  "top": "usbd",
  "files": [
    "build/usbd-1.1/src/rtl/usbd_pkg.sv",
    "build/usbd-1.1/src/rtl/usbd.sv",
    "build/usbd-1.1/src/rtl/usbd_async_fifo.sv",
    "build/usbd-1.1/src/rtl/usbd_axi_bridge.sv",
    "build/usbd-1.1/src/rtl/usbd_axi_bridge_fabric.sv",
    "build/usbd-1.1/src/rtl/usbd_axi_bridge_in.sv",
    "build/usbd-1.1/src/rtl/usbd_axi_bridge_out.sv",
    "build/usbd-1.1/src/rtl/usbd_buf.sv",
    "build/usbd-1.1/src/rtl/usbd_buf_free.sv",
    "build/usbd-1.1/src/rtl/usbd_cfg.sv",
    "build/usbd-1.1/src/rtl/usbd_cfg_port.sv",
    "build/usbd-1.1/src/rtl/usbd_clock_gate.sv",
    "build/usbd-1.1/src/rtl/usbd_clock_mux.sv",
    "build/usbd-1.1/src/rtl/usbd_dma.sv",
    "build/usbd-1.1/src/rtl/usbd_dma_burst.sv",
    "build/usbd-1.1/src/rtl/usbd_dma_rd.sv",
    "build/usbd-1.1/src/rtl/usbd_dma_wr.sv",
    "build/usbd-1.1/src/rtl/usbd_link_rx.sv",
    "build/usbd-1.1/src/rtl/usbd_link_rx_parse.sv",
    "build/usbd-1.1/src/rtl/usbd_link_rx_port.sv",
    "build/usbd-1.1/src/rtl/usbd_link_tx.sv",
    "build/usbd-1.1/src/rtl/usbd_link_tx_lane.sv",
    "build/usbd-1.1/src/rtl/usbd_link_tx_port.sv",
    "build/usbd-1.1/src/rtl/usbd_pm.sv",
    "build/usbd-1.1/src/rtl/usbd_reset_ctrl.sv",
    "build/usbd-1.1/src/rtl/usbd_reset_sync.sv",
    "build/usbd-1.1/src/rtl/usbd_sram_256x128.sv",
    "build/usbd-1.1/src/rtl/usbd_sram_256x64.sv",
    "build/usbd-1.1/src/rtl/usbd_sync_bit.sv",
    "build/usbd-1.1/src/rtl/usbd_trb.sv",
    "build/usbd-1.1/src/rtl/usbd_trb_ack.sv",
    "build/usbd-1.1/src/rtl/usbd_trb_event.sv",
    "build/usbd-1.1/src/rtl/usbd_trb_load.sv",
    "build/usbd-1.1/src/rtl/usbd_trb_park.sv",
    "build/usbd-1.1/src/rtl/usbd_trb_queue.sv",
    "build/usbd-1.1/src/rtl/usbd_txn.sv",
    "build/usbd-1.1/src/rtl/usbd_txn_pick.sv",
    "build/usbd-1.1/src/rtl/usbd_txn_queue.sv",
    "build/usbd-1.1/src/rtl/usbd_txn_slots.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "link_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "usbd_tb",
    "files": [
      "build/usbd-1.1/src/tb/usbd_tb_pkg.sv",
      "build/usbd-1.1/src/tb/usbd_tb_link.sv",
      "build/usbd-1.1/src/tb/usbd_tb_host.sv",
      "build/usbd-1.1/src/tb/usbd_tb_axi.sv",
      "build/usbd-1.1/src/tb/usbd_tb_fw.sv",
      "build/usbd-1.1/src/tb/usbd_tb_model.sv",
      "build/usbd-1.1/src/tb/usbd_tb_ports.sv",
      "build/usbd-1.1/src/tb/usbd_tb_tests.sv",
      "build/usbd-1.1/src/tb/usbd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=retries",
      "+test=slots",
      "+test=reuse",
      "+test=gating",
      "+test=reset_link",
      "+test=reset_fabric",
      "+test=reset_core",
      "+test=commands,in_ack",
      "+test=protocol",
      "+test=park"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/usbd-1.1/src/tb/usbd_tb_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packet_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
