{
  "top": "usbd",
  "files": [
    "rtl/usbd_pkg.sv",
    "rtl/usbd.sv",
    "rtl/usbd_async_fifo.sv",
    "rtl/usbd_axi_bridge.sv",
    "rtl/usbd_axi_bridge_fabric.sv",
    "rtl/usbd_axi_bridge_in.sv",
    "rtl/usbd_axi_bridge_out.sv",
    "rtl/usbd_buf.sv",
    "rtl/usbd_buf_free.sv",
    "rtl/usbd_cfg.sv",
    "rtl/usbd_cfg_port.sv",
    "rtl/usbd_clock_gate.sv",
    "rtl/usbd_clock_mux.sv",
    "rtl/usbd_dma.sv",
    "rtl/usbd_dma_burst.sv",
    "rtl/usbd_dma_rd.sv",
    "rtl/usbd_dma_wr.sv",
    "rtl/usbd_link_rx.sv",
    "rtl/usbd_link_rx_parse.sv",
    "rtl/usbd_link_rx_port.sv",
    "rtl/usbd_link_tx.sv",
    "rtl/usbd_link_tx_lane.sv",
    "rtl/usbd_link_tx_port.sv",
    "rtl/usbd_macro_clock_gate.sv",
    "rtl/usbd_pm.sv",
    "rtl/usbd_reset_ctrl.sv",
    "rtl/usbd_reset_sync.sv",
    "rtl/usbd_sram_256x128.sv",
    "rtl/usbd_sram_256x64.sv",
    "rtl/usbd_sync_bit.sv",
    "rtl/usbd_trb.sv",
    "rtl/usbd_trb_ack.sv",
    "rtl/usbd_trb_event.sv",
    "rtl/usbd_trb_load.sv",
    "rtl/usbd_trb_park.sv",
    "rtl/usbd_trb_queue.sv",
    "rtl/usbd_txn.sv",
    "rtl/usbd_txn_pick.sv",
    "rtl/usbd_txn_queue.sv",
    "rtl/usbd_txn_slots.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "build/usbd-1.5/bench/tb/usbd_tb_pkg.sv",
      "build/usbd-1.5/bench/tb/usbd_tb_link.sv",
      "build/usbd-1.5/bench/tb/usbd_tb_host.sv",
      "build/usbd-1.5/bench/tb/usbd_tb_axi.sv",
      "build/usbd-1.5/bench/tb/usbd_tb_fw.sv",
      "build/usbd-1.5/bench/tb/usbd_tb_model.sv",
      "build/usbd-1.5/bench/tb/usbd_tb_ports.sv",
      "build/usbd-1.5/bench/tb/usbd_tb_tests.sv",
      "build/usbd-1.5/bench/tb/usbd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic,flush_setup,owed_config,owed_rebind_halt",
      "+test=workload",
      "+test=retries,erdy_after_copy,erdy_after_zero_copy,retry_full,retry_behind",
      "+test=slots,in_control_slot,out_control_slot,park_drain_class,drain_beside_waiting",
      "+test=reuse,zero_beside_parked,drain_large_trb",
      "+test=gating,park_zero_length,owed_several_halted",
      "+test=reset_link",
      "+test=reset_fabric,fabric_taken,cut_event,cut_write",
      "+test=reset_core,core_close",
      "+test=commands,in_ack,flush_config,flush_disable_config,owed_halt",
      "+test=protocol,flush_config_control,flush_disable_control,park_control,owed_clear_halt,owed_setup",
      "+test=park,park_control_alone,zero_reserve,owed_disable"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/usbd-1.5/bench/tb/usbd_tb_model.sv",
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
