module usbd
  import usbd_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          link_clk,
  input  logic          link_rst_n,
  input  logic          fabric_clk,
  input  logic          fabric_rst_n,
  input  logic          scan_clk,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  input  logic          link_rx_valid,
  output logic          link_rx_ready,
  input  logic [63:0]   link_rx_data,
  input  logic [7:0]    link_rx_keep,
  input  logic          link_rx_last,
  input  logic          link_rx_error,

  output logic          link_tx_valid,
  input  logic          link_tx_ready,
  output logic [63:0]   link_tx_data,
  output logic [7:0]    link_tx_keep,
  output logic          link_tx_last,
  output logic          link_tx_abort,

  input  logic [1:0]    link_ustate,

  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [3:0]    axi_awid,
  output logic [63:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic [2:0]    axi_awsize,
  output logic [1:0]    axi_awburst,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [127:0]  axi_wdata,
  output logic [15:0]   axi_wstrb,
  output logic          axi_wlast,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [3:0]    axi_bid,
  input  logic [1:0]    axi_bresp,
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [3:0]    axi_arid,
  output logic [63:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  output logic [2:0]    axi_arsize,
  output logic [1:0]    axi_arburst,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [3:0]    axi_rid,
  input  logic [127:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,

  input  logic          cmd_tvalid,
  output logic          cmd_tready,
  input  logic [31:0]   cmd_tdata,
  input  logic          cmd_tlast,

  output logic          irq
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // clock roots
  logic core_clk_root;
  logic link_clk_root;
  logic fabric_clk_root;

  usbd_clock_mux u_core_clk_mux (
    .clk_func (core_clk),
    .clk_scan (scan_clk),
    .sel      (test_mode),
    .clk_out  (core_clk_root)
  );

  usbd_clock_mux u_link_clk_mux (
    .clk_func (link_clk),
    .clk_scan (scan_clk),
    .sel      (test_mode),
    .clk_out  (link_clk_root)
  );

  usbd_clock_mux u_fabric_clk_mux (
    .clk_func (fabric_clk),
    .clk_scan (scan_clk),
    .sel      (test_mode),
    .clk_out  (fabric_clk_root)
  );

  // resets and flushes
  logic core_srst;
  logic core_flush_link;
  logic core_flush_fabric;
  logic reset_busy;
  logic link_srst;
  logic link_close;
  logic link_flush;
  logic fabric_srst;
  logic fabric_close;
  logic fabric_flush;
  logic fabric_core_reset;
  logic fabric_drained;
  logic core_fabric_drained;
  logic link_quiet;
  logic link_rx_quiet;
  logic link_tx_quiet;
  logic fabric_quiet;
  logic fabric_axi_quiet;
  logic fabric_cmd_quiet;

  assign link_quiet = link_rx_quiet & link_tx_quiet;
  assign fabric_quiet = fabric_axi_quiet & fabric_cmd_quiet;

  usbd_reset_ctrl u_rst (
    .core_clk          (core_clk_root),
    .link_clk          (link_clk_root),
    .fabric_clk        (fabric_clk_root),
    .core_rst_n        (core_rst_n),
    .link_rst_n        (link_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .test_mode         (test_mode),
    .link_quiet        (link_quiet),
    .fabric_quiet      (fabric_quiet),
    .fabric_drained    (fabric_drained),
    .core_fabric_drained (core_fabric_drained),
    .core_srst         (core_srst),
    .core_flush_link   (core_flush_link),
    .core_flush_fabric (core_flush_fabric),
    .reset_busy        (reset_busy),
    .link_srst         (link_srst),
    .link_close        (link_close),
    .link_flush        (link_flush),
    .fabric_srst       (fabric_srst),
    .fabric_close      (fabric_close),
    .fabric_flush      (fabric_flush),
    .fabric_core_reset (fabric_core_reset)
  );

  // regional clock gates at the hub
  logic [NUM_REGIONS-1:0] region_en;
  logic clk_link;
  logic clk_buf;
  logic clk_txn;
  logic clk_dma;

  usbd_clock_gate u_gate_link (
    .clk     (core_clk_root),
    .en      (region_en[REG_LINK]),
    .test_en (scan_en),
    .gclk    (clk_link)
  );

  usbd_clock_gate u_gate_buf (
    .clk     (core_clk_root),
    .en      (region_en[REG_BUF]),
    .test_en (scan_en),
    .gclk    (clk_buf)
  );

  usbd_clock_gate u_gate_txn (
    .clk     (core_clk_root),
    .en      (region_en[REG_TXN]),
    .test_en (scan_en),
    .gclk    (clk_txn)
  );

  usbd_clock_gate u_gate_dma (
    .clk     (core_clk_root),
    .en      (region_en[REG_DMA]),
    .test_en (scan_en),
    .gclk    (clk_dma)
  );

  // wake requests
  logic [NUM_REGIONS-1:0] wake_link_rx;
  logic [NUM_REGIONS-1:0] wake_link_tx;
  logic [NUM_REGIONS-1:0] wake_txn;
  logic [NUM_REGIONS-1:0] wake_trb;
  logic [NUM_REGIONS-1:0] wake_buf;
  logic [NUM_REGIONS-1:0] wake_dma;
  logic [NUM_REGIONS-1:0] wake_cfg;
  logic rx_nonempty;
  logic [1:0] link_ustate_q;
  logic [1:0] link_ustate_sync;

  usbd_pm u_pm (
    .clk              (core_clk_root),
    .rst              (core_srst),
    .reset_busy       (reset_busy),
    .wake_link_rx     (wake_link_rx),
    .wake_link_tx     (wake_link_tx),
    .wake_txn         (wake_txn),
    .wake_trb         (wake_trb),
    .wake_buf         (wake_buf),
    .wake_dma         (wake_dma),
    .wake_cfg         (wake_cfg),
    .rx_nonempty      (rx_nonempty),
    .link_ustate_q    (link_ustate_q),
    .link_ustate_sync (link_ustate_sync),
    .region_en        (region_en)
  );

  // receive link to transaction engine
  logic rx_hdr_valid;
  logic rx_hdr_ready;
  link_hdr_t rx_hdr;
  logic rx_grant_valid;
  logic rx_grant_ready;
  rx_grant_t rx_grant;
  logic rx_done_valid;
  logic rx_done_ready;
  rx_done_t rx_done;
  logic ack_retry_seen;

  // buffer ports
  logic rxw_valid;
  logic rxw_ready;
  logic [SLOT_W-1:0] rxw_slot;
  logic [WORD_W-1:0] rxw_word;
  logic [63:0] rxw_data;
  logic txr_valid;
  logic txr_ready;
  logic [SLOT_W-1:0] txr_slot;
  logic [WORD_W-1:0] txr_word;
  logic txr_rvalid;
  logic [63:0] txr_rdata;
  logic dmr_valid;
  logic dmr_ready;
  logic [SLOT_W-1:0] dmr_slot;
  logic [WORD_W-1:0] dmr_word;
  logic dmr_rvalid;
  logic [63:0] dmr_rdata;
  logic dmw_valid;
  logic dmw_ready;
  logic [SLOT_W-1:0] dmw_slot;
  logic [WORD_W-1:0] dmw_word;
  logic [63:0] dmw_data;

  usbd_link_rx u_link_rx (
    .link_clk        (link_clk_root),
    .link_srst       (link_srst),
    .link_close      (link_close),
    .link_flush      (link_flush),
    .link_rx_valid   (link_rx_valid),
    .link_rx_ready   (link_rx_ready),
    .link_rx_data    (link_rx_data),
    .link_rx_keep    (link_rx_keep),
    .link_rx_last    (link_rx_last),
    .link_rx_error   (link_rx_error),
    .link_ustate     (link_ustate),
    .link_ustate_q   (link_ustate_q),
    .rx_nonempty     (rx_nonempty),
    .link_quiet      (link_rx_quiet),
    .clk             (clk_link),
    .rst             (core_srst),
    .flush           (core_flush_link),
    .region_en       (region_en),
    .wake            (wake_link_rx),
    .rx_hdr_valid    (rx_hdr_valid),
    .rx_hdr_ready    (rx_hdr_ready),
    .rx_hdr          (rx_hdr),
    .rx_grant_valid  (rx_grant_valid),
    .rx_grant_ready  (rx_grant_ready),
    .rx_grant        (rx_grant),
    .rx_done_valid   (rx_done_valid),
    .rx_done_ready   (rx_done_ready),
    .rx_done         (rx_done),
    .buf_wr_valid    (rxw_valid),
    .buf_wr_ready    (rxw_ready),
    .buf_wr_slot     (rxw_slot),
    .buf_wr_word     (rxw_word),
    .buf_wr_data     (rxw_data),
    .ack_retry_seen  (ack_retry_seen)
  );

  // transaction engine to transmit link
  logic tx_cmd_valid;
  logic tx_cmd_ready;
  tx_cmd_t tx_cmd;
  logic reissue_hdr_written;
  logic retry_lane_idle;
  logic [NUM_SLOTS-1:0] tx_held_slots;

  usbd_link_tx u_link_tx (
    .link_clk            (link_clk_root),
    .link_srst           (link_srst),
    .link_close          (link_close),
    .link_flush          (link_flush),
    .link_tx_valid       (link_tx_valid),
    .link_tx_ready       (link_tx_ready),
    .link_tx_data        (link_tx_data),
    .link_tx_keep        (link_tx_keep),
    .link_tx_last        (link_tx_last),
    .link_tx_abort       (link_tx_abort),
    .link_quiet          (link_tx_quiet),
    .clk                 (clk_link),
    .rst                 (core_srst),
    .flush               (core_flush_link),
    .region_en           (region_en),
    .wake                (wake_link_tx),
    .tx_cmd_valid        (tx_cmd_valid),
    .tx_cmd_ready        (tx_cmd_ready),
    .tx_cmd              (tx_cmd),
    .buf_rd_valid        (txr_valid),
    .buf_rd_ready        (txr_ready),
    .buf_rd_slot         (txr_slot),
    .buf_rd_word         (txr_word),
    .buf_rd_rvalid       (txr_rvalid),
    .buf_rd_rdata        (txr_rdata),
    .reissue_hdr_written (reissue_hdr_written),
    .retry_lane_idle     (retry_lane_idle),
    .held_slots          (tx_held_slots)
  );

  // slot free list
  logic alloc_valid;
  logic alloc_ready;
  logic [SLOT_W-1:0] alloc_slot;
  logic free_valid;
  logic free_ready;
  logic [SLOT_W-1:0] free_slot;

  // transaction engine and TRB fetcher
  logic pf_cmd_valid;
  logic pf_cmd_ready;
  pf_cmd_t pf_cmd;
  logic in_pkt_valid;
  logic in_pkt_ready;
  in_pkt_t in_pkt;
  in_note_t in_note;
  logic out_pkt_valid;
  logic out_pkt_ready;
  out_pkt_t out_pkt;
  logic out_done_valid;
  logic out_done_ready;
  out_done_t out_done;
  logic [NUM_EP-1:0] trb_avail;
  logic [NUM_EP-1:0][4:0] trb_cached;
  logic [NUM_EP-1:0][5:0] trb_room;
  logic evt_txn_valid;
  logic evt_txn_ready;
  evt_t evt_txn;
  logic evt_cfg_valid;
  logic evt_cfg_ready;
  evt_t evt_cfg;
  logic ep_cfg_valid;
  logic ep_cfg_ready;
  ep_cfg_t ep_cfg;
  logic ring_cfg_valid;
  logic ring_cfg_ready;
  ring_cfg_t ring_cfg;
  logic [6:0] dev_addr;
  logic [63:4] evt_base;
  logic [3:0] evt_size_log2;
  logic [15:0] evt_deq;
  logic [15:0] evt_enq;
  logic retry_accepted;
  logic [15:0] drop_count;

  usbd_txn u_txn (
    .clk              (clk_txn),
    .rst              (core_srst),
    .link_reset       (core_flush_link),
    .region_en        (region_en),
    .wake             (wake_txn),
    .rx_hdr_valid     (rx_hdr_valid),
    .rx_hdr_ready     (rx_hdr_ready),
    .rx_hdr           (rx_hdr),
    .rx_grant_valid   (rx_grant_valid),
    .rx_grant_ready   (rx_grant_ready),
    .rx_grant         (rx_grant),
    .rx_done_valid    (rx_done_valid),
    .rx_done_ready    (rx_done_ready),
    .rx_done          (rx_done),
    .tx_cmd_valid     (tx_cmd_valid),
    .tx_cmd_ready     (tx_cmd_ready),
    .tx_cmd           (tx_cmd),
    .tx_held_slots    (tx_held_slots),
    .alloc_valid      (alloc_valid),
    .alloc_ready      (alloc_ready),
    .alloc_slot       (alloc_slot),
    .free_valid       (free_valid),
    .free_ready       (free_ready),
    .free_slot        (free_slot),
    .pf_cmd_valid     (pf_cmd_valid),
    .pf_cmd_ready     (pf_cmd_ready),
    .pf_cmd           (pf_cmd),
    .in_pkt_valid     (in_pkt_valid),
    .in_pkt_ready     (in_pkt_ready),
    .in_pkt           (in_pkt),
    .in_note          (in_note),
    .out_pkt_valid    (out_pkt_valid),
    .out_pkt_ready    (out_pkt_ready),
    .out_pkt          (out_pkt),
    .out_done_valid   (out_done_valid),
    .out_done_ready   (out_done_ready),
    .out_done         (out_done),
    .trb_avail        (trb_avail),
    .trb_cached       (trb_cached),
    .trb_room         (trb_room),
    .evt_valid        (evt_txn_valid),
    .evt_ready        (evt_txn_ready),
    .evt              (evt_txn),
    .ep_cfg_valid     (ep_cfg_valid),
    .ep_cfg_ready     (ep_cfg_ready),
    .ep_cfg           (ep_cfg),
    .dev_addr         (dev_addr),
    .link_ustate      (link_ustate_sync),
    .retry_accepted   (retry_accepted),
    .drop_count       (drop_count)
  );

  // dma requests
  logic dma_req_valid;
  logic dma_req_ready;
  dma_req_t dma_req;
  logic dma_cpl_valid;
  logic dma_cpl_ready;
  dma_cpl_t dma_cpl;
  logic dma_trb_valid;
  logic [127:0] dma_trb_data;

  usbd_trb u_trb (
    .clk             (clk_txn),
    .test_en         (scan_en),
    .rst             (core_srst),
    .region_en       (region_en),
    .wake            (wake_trb),
    .pf_cmd_valid    (pf_cmd_valid),
    .pf_cmd_ready    (pf_cmd_ready),
    .pf_cmd          (pf_cmd),
    .in_pkt_valid    (in_pkt_valid),
    .in_pkt_ready    (in_pkt_ready),
    .in_pkt          (in_pkt),
    .in_note         (in_note),
    .out_pkt_valid   (out_pkt_valid),
    .out_pkt_ready   (out_pkt_ready),
    .out_pkt         (out_pkt),
    .out_done_valid  (out_done_valid),
    .out_done_ready  (out_done_ready),
    .out_done        (out_done),
    .trb_avail       (trb_avail),
    .trb_cached      (trb_cached),
    .trb_room        (trb_room),
    .evt_txn_valid   (evt_txn_valid),
    .evt_txn_ready   (evt_txn_ready),
    .evt_txn         (evt_txn),
    .evt_cfg_valid   (evt_cfg_valid),
    .evt_cfg_ready   (evt_cfg_ready),
    .evt_cfg         (evt_cfg),
    .ring_cfg_valid  (ring_cfg_valid),
    .ring_cfg_ready  (ring_cfg_ready),
    .ring_cfg        (ring_cfg),
    .evt_base        (evt_base),
    .evt_size_log2   (evt_size_log2),
    .evt_deq         (evt_deq),
    .evt_enq         (evt_enq),
    .dma_req_valid   (dma_req_valid),
    .dma_req_ready   (dma_req_ready),
    .dma_req         (dma_req),
    .dma_cpl_valid   (dma_cpl_valid),
    .dma_cpl_ready   (dma_cpl_ready),
    .dma_cpl         (dma_cpl),
    .dma_trb_valid   (dma_trb_valid),
    .dma_trb_data    (dma_trb_data)
  );

  usbd_buf u_buf (
    .clk          (clk_buf),
    .test_en      (scan_en),
    .rst          (core_srst),
    .region_en    (region_en),
    .wake         (wake_buf),
    .rxw_valid    (rxw_valid),
    .rxw_ready    (rxw_ready),
    .rxw_slot     (rxw_slot),
    .rxw_word     (rxw_word),
    .rxw_data     (rxw_data),
    .txr_valid    (txr_valid),
    .txr_ready    (txr_ready),
    .txr_slot     (txr_slot),
    .txr_word     (txr_word),
    .txr_rvalid   (txr_rvalid),
    .txr_rdata    (txr_rdata),
    .dmr_valid    (dmr_valid),
    .dmr_ready    (dmr_ready),
    .dmr_slot     (dmr_slot),
    .dmr_word     (dmr_word),
    .dmr_rvalid   (dmr_rvalid),
    .dmr_rdata    (dmr_rdata),
    .dmw_valid    (dmw_valid),
    .dmw_ready    (dmw_ready),
    .dmw_slot     (dmw_slot),
    .dmw_word     (dmw_word),
    .dmw_data     (dmw_data),
    .alloc_valid  (alloc_valid),
    .alloc_ready  (alloc_ready),
    .alloc_slot   (alloc_slot),
    .free_valid   (free_valid),
    .free_ready   (free_ready),
    .free_slot    (free_slot)
  );

  usbd_dma u_dma (
    .clk            (clk_dma),
    .rst            (core_srst),
    .cut_off        (core_flush_fabric),
    .region_en      (region_en),
    .wake           (wake_dma),
    .drained        (core_fabric_drained),
    .dma_req_valid  (dma_req_valid),
    .dma_req_ready  (dma_req_ready),
    .dma_req        (dma_req),
    .dma_cpl_valid  (dma_cpl_valid),
    .dma_cpl_ready  (dma_cpl_ready),
    .dma_cpl        (dma_cpl),
    .dma_trb_valid  (dma_trb_valid),
    .dma_trb_data   (dma_trb_data),
    .dmr_valid      (dmr_valid),
    .dmr_ready      (dmr_ready),
    .dmr_slot       (dmr_slot),
    .dmr_word       (dmr_word),
    .dmr_rvalid     (dmr_rvalid),
    .dmr_rdata      (dmr_rdata),
    .dmw_valid      (dmw_valid),
    .dmw_ready      (dmw_ready),
    .dmw_slot       (dmw_slot),
    .dmw_word       (dmw_word),
    .dmw_data       (dmw_data),
    .fabric_clk     (fabric_clk_root),
    .fabric_srst    (fabric_srst),
    .fabric_close   (fabric_close),
    .fabric_flush   (fabric_flush),
    .fabric_quiet   (fabric_axi_quiet),
    .fabric_drained (fabric_drained),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast)
  );

  usbd_cfg u_cfg (
    .clk              (core_clk_root),
    .rst              (core_srst),
    .region_en        (region_en),
    .wake             (wake_cfg),
    .ep_cfg_valid     (ep_cfg_valid),
    .ep_cfg_ready     (ep_cfg_ready),
    .ep_cfg           (ep_cfg),
    .ring_cfg_valid   (ring_cfg_valid),
    .ring_cfg_ready   (ring_cfg_ready),
    .ring_cfg         (ring_cfg),
    .evt_valid        (evt_cfg_valid),
    .evt_ready        (evt_cfg_ready),
    .evt              (evt_cfg),
    .dev_addr         (dev_addr),
    .evt_base         (evt_base),
    .evt_size_log2    (evt_size_log2),
    .evt_deq          (evt_deq),
    .evt_enq          (evt_enq),
    .drop_count       (drop_count),
    .link_ustate      (link_ustate_sync),
    .fabric_clk       (fabric_clk_root),
    .fabric_srst      (fabric_srst),
    .fabric_close     (fabric_close),
    .fabric_core_reset (fabric_core_reset),
    .fabric_quiet     (fabric_cmd_quiet),
    .cmd_tvalid       (cmd_tvalid),
    .cmd_tready       (cmd_tready),
    .cmd_tdata        (cmd_tdata),
    .cmd_tlast        (cmd_tlast),
    .irq              (irq)
  );

  // retry window: an accepted retry's reissued header enters the retry lane
  // within 12 core cycles of the ACK leaving the receive FIFO, when the lane
  // holds no earlier reissue
  logic [3:0] retry_age;
  logic retry_pending;
  logic retry_confirmed;
  logic retry_lane_was_idle;

  always_ff @(posedge core_clk_root) begin
    if (core_srst) begin
      retry_pending <= 1'b0;
      retry_confirmed <= 1'b0;
      retry_lane_was_idle <= 1'b0;
      retry_age <= '0;
    end else if (ack_retry_seen) begin
      retry_pending <= 1'b1;
      retry_confirmed <= 1'b0;
      retry_lane_was_idle <= retry_lane_idle;
      retry_age <= '0;
    end else if (retry_pending) begin
      if (reissue_hdr_written) begin
        retry_pending <= 1'b0;
      end
      if (retry_accepted) begin
        retry_confirmed <= 1'b1;
      end
      if (retry_age != 4'hf) begin
        retry_age <= retry_age + 4'd1;
      end
    end
  end

  retry_window_12: assert property (@(posedge core_clk_root) disable iff (core_srst)
    (retry_pending && retry_confirmed && retry_lane_was_idle) |-> (retry_age < 4'd12));

endmodule
