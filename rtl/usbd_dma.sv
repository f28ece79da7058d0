module usbd_dma
  import usbd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   cut_off,
  input  logic [NUM_REGIONS-1:0] region_en,
  output logic [NUM_REGIONS-1:0] wake,
  output logic                   drained,

  input  logic                   dma_req_valid,
  output logic                   dma_req_ready,
  input  dma_req_t               dma_req,
  output logic                   dma_cpl_valid,
  input  logic                   dma_cpl_ready,
  output dma_cpl_t               dma_cpl,
  output logic                   dma_trb_valid,
  output logic [127:0]           dma_trb_data,

  output logic                   dmr_valid,
  input  logic                   dmr_ready,
  output logic [SLOT_W-1:0]      dmr_slot,
  output logic [WORD_W-1:0]      dmr_word,
  input  logic                   dmr_rvalid,
  input  logic [63:0]            dmr_rdata,
  output logic                   dmw_valid,
  input  logic                   dmw_ready,
  output logic [SLOT_W-1:0]      dmw_slot,
  output logic [WORD_W-1:0]      dmw_word,
  output logic [63:0]            dmw_data,

  input  logic                   fabric_clk,
  input  logic                   fabric_srst,
  input  logic                   fabric_close,
  input  logic                   fabric_flush,
  output logic                   fabric_quiet,
  output logic                   fabric_drained,

  output logic                   axi_awvalid,
  input  logic                   axi_awready,
  output logic [3:0]             axi_awid,
  output logic [63:0]            axi_awaddr,
  output logic [7:0]             axi_awlen,
  output logic [2:0]             axi_awsize,
  output logic [1:0]             axi_awburst,
  output logic                   axi_wvalid,
  input  logic                   axi_wready,
  output logic [127:0]           axi_wdata,
  output logic [15:0]            axi_wstrb,
  output logic                   axi_wlast,
  input  logic                   axi_bvalid,
  output logic                   axi_bready,
  input  logic [3:0]             axi_bid,
  input  logic [1:0]             axi_bresp,
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [3:0]             axi_arid,
  output logic [63:0]            axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [3:0]             axi_rid,
  input  logic [127:0]           axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast
);

  localparam int ADDR_W = 67;
  localparam int WDATA_W = 144;
  localparam int RDATA_W = 130;
  localparam int BRESP_W = 2;

  // cut off: every request not yet done ends with an error, and no new one is taken until all have
  logic cancel_q;
  logic cancel;
  logic rd_idle;
  logic wr_idle;

  assign cancel = cancel_q | cut_off;

  always_ff @(posedge clk) begin
    if (rst) begin
      cancel_q <= 1'b0;
    end else if (cut_off) begin
      cancel_q <= 1'b1;
    end else if (rd_idle && wr_idle) begin
      cancel_q <= 1'b0;
    end
  end

  // requests
  logic ready_q;
  logic req_take;
  logic req_read;
  logic rd_room_next;
  logic wr_room_next;

  assign req_take = dma_req_valid & dma_req_ready & region_en[REG_TXN] & region_en[REG_DMA];
  assign req_read = (dma_req.op == DMA_PAYLOAD_READ) | (dma_req.op == DMA_TRB_READ);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~cut_off & ~cancel_q & rd_room_next & wr_room_next;
    end
  end

  assign dma_req_ready = ready_q & ~cut_off & ~rst;

  // completion sources, indexed by operation
  localparam int NUM_OPS = 4;

  logic [NUM_OPS-1:0] cpl_valid;
  logic [NUM_OPS-1:0] cpl_take;
  logic [CTX_W-1:0]   cpl_ctx [NUM_OPS];
  logic [SLOT_W-1:0]  cpl_slot [NUM_OPS];
  logic [NUM_OPS-1:0] cpl_error;
  logic [NUM_OPS-1:0] cpl_cut;

  assign cpl_slot[DMA_TRB_READ] = '0;
  assign cpl_slot[DMA_EVENT_WRITE] = '0;

  // bridge ports on the core side
  logic               aw_valid;
  logic               aw_ready;
  logic [ADDR_W-1:0]  aw_data;
  logic               w_valid;
  logic               w_ready;
  logic [WDATA_W-1:0] w_data;
  logic               b_valid;
  logic               b_ready;
  logic [BRESP_W-1:0] b_data;
  logic               ar_valid;
  logic               ar_ready;
  logic [ADDR_W-1:0]  ar_data;
  logic               r_valid;
  logic               r_ready;
  logic [RDATA_W-1:0] r_data;
  logic               wr_reads_in_flight;
  logic               rd_drained;

  usbd_dma_rd #(.ADDR_W(ADDR_W), .RDATA_W(RDATA_W)) u_rd (
    .clk               (clk),
    .rst               (rst),
    .cancel            (cancel),
    .region_en         (region_en),
    .push              (req_take & req_read),
    .push_trb          (dma_req.op == DMA_TRB_READ),
    .push_ctx          (dma_req.ctx),
    .push_slot         (dma_req.slot),
    .push_addr         (dma_req.addr[63:4]),
    .push_len          (dma_req.len),
    .room_next         (rd_room_next),
    .idle              (rd_idle),
    .drained           (rd_drained),
    .payload_cpl_valid (cpl_valid[DMA_PAYLOAD_READ]),
    .payload_cpl_take  (cpl_take[DMA_PAYLOAD_READ]),
    .payload_cpl_ctx   (cpl_ctx[DMA_PAYLOAD_READ]),
    .payload_cpl_slot  (cpl_slot[DMA_PAYLOAD_READ]),
    .payload_cpl_error (cpl_error[DMA_PAYLOAD_READ]),
    .payload_cpl_cut   (cpl_cut[DMA_PAYLOAD_READ]),
    .trb_cpl_valid     (cpl_valid[DMA_TRB_READ]),
    .trb_cpl_take      (cpl_take[DMA_TRB_READ]),
    .trb_cpl_ctx       (cpl_ctx[DMA_TRB_READ]),
    .trb_cpl_error     (cpl_error[DMA_TRB_READ]),
    .trb_cpl_cut       (cpl_cut[DMA_TRB_READ]),
    .trb_valid         (dma_trb_valid),
    .trb_data          (dma_trb_data),
    .dmw_valid         (dmw_valid),
    .dmw_ready         (dmw_ready),
    .dmw_slot          (dmw_slot),
    .dmw_word          (dmw_word),
    .dmw_data          (dmw_data),
    .ar_valid          (ar_valid),
    .ar_ready          (ar_ready),
    .ar_data           (ar_data),
    .r_valid           (r_valid),
    .r_ready           (r_ready),
    .r_data            (r_data)
  );

  usbd_dma_wr #(.ADDR_W(ADDR_W), .WDATA_W(WDATA_W)) u_wr (
    .clk               (clk),
    .rst               (rst),
    .cancel            (cancel),
    .region_en         (region_en),
    .push              (req_take & ~req_read),
    .push_event        (dma_req.op == DMA_EVENT_WRITE),
    .push_ctx          (dma_req.ctx),
    .push_slot         (dma_req.slot),
    .push_addr         (dma_req.addr[63:4]),
    .push_len          (dma_req.len),
    .push_data         (dma_req.data),
    .room_next         (wr_room_next),
    .idle              (wr_idle),
    .reads_in_flight   (wr_reads_in_flight),
    .payload_cpl_valid (cpl_valid[DMA_PAYLOAD_WRITE]),
    .payload_cpl_take  (cpl_take[DMA_PAYLOAD_WRITE]),
    .payload_cpl_ctx   (cpl_ctx[DMA_PAYLOAD_WRITE]),
    .payload_cpl_slot  (cpl_slot[DMA_PAYLOAD_WRITE]),
    .payload_cpl_error (cpl_error[DMA_PAYLOAD_WRITE]),
    .payload_cpl_cut   (cpl_cut[DMA_PAYLOAD_WRITE]),
    .event_cpl_valid   (cpl_valid[DMA_EVENT_WRITE]),
    .event_cpl_take    (cpl_take[DMA_EVENT_WRITE]),
    .event_cpl_ctx     (cpl_ctx[DMA_EVENT_WRITE]),
    .event_cpl_error   (cpl_error[DMA_EVENT_WRITE]),
    .event_cpl_cut     (cpl_cut[DMA_EVENT_WRITE]),
    .dmr_valid         (dmr_valid),
    .dmr_ready         (dmr_ready),
    .dmr_slot          (dmr_slot),
    .dmr_word          (dmr_word),
    .dmr_rvalid        (dmr_rvalid),
    .dmr_rdata         (dmr_rdata),
    .aw_valid          (aw_valid),
    .aw_ready          (aw_ready),
    .aw_data           (aw_data),
    .w_valid           (w_valid),
    .w_ready           (w_ready),
    .w_data            (w_data),
    .b_valid           (b_valid),
    .b_ready           (b_ready),
    .b_data            (b_data)
  );

  // completions, taken in turn from the four operations
  logic       out_valid_q;
  dma_cpl_t   out_q;
  logic [1:0] turn_q;
  logic       out_fire;
  logic       out_open;
  logic       pick_any;
  logic [1:0] pick;

  assign out_fire = out_valid_q & dma_cpl_ready & region_en[REG_DMA] & region_en[REG_TXN];
  assign out_open = ~out_valid_q | out_fire;

  always_comb begin
    pick_any = 1'b0;
    pick = turn_q;
    for (int k = NUM_OPS - 1; k >= 0; k--) begin
      if (cpl_valid[2'(turn_q + 2'(k))]) begin
        pick_any = 1'b1;
        pick = 2'(turn_q + 2'(k));
      end
    end
    cpl_take = '0;
    if (out_open && pick_any) begin
      cpl_take[pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      turn_q <= '0;
    end else if (out_open) begin
      out_valid_q <= pick_any;
      if (pick_any) begin
        turn_q <= pick + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_open && pick_any) begin
      out_q.op <= pick;
      out_q.ctx <= cpl_ctx[pick];
      out_q.slot <= cpl_slot[pick];
      out_q.error <= cpl_error[pick];
      out_q.cut <= cpl_cut[pick];
    end
  end

  assign dma_cpl_valid = out_valid_q;
  assign dma_cpl = out_q;

  // clock crossing to the fabric
  usbd_axi_bridge #(
    .ADDR_W  (ADDR_W),
    .WDATA_W (WDATA_W),
    .RDATA_W (RDATA_W),
    .BRESP_W (BRESP_W)
  ) u_bridge (
    .clk          (clk),
    .rst          (rst | cut_off),
    .aw_valid     (aw_valid),
    .aw_ready     (aw_ready),
    .aw_data      (aw_data),
    .w_valid      (w_valid),
    .w_ready      (w_ready),
    .w_data       (w_data),
    .b_valid      (b_valid),
    .b_ready      (b_ready),
    .b_data       (b_data),
    .ar_valid     (ar_valid),
    .ar_ready     (ar_ready),
    .ar_data      (ar_data),
    .r_valid      (r_valid),
    .r_ready      (r_ready),
    .r_data       (r_data),
    .fabric_clk   (fabric_clk),
    .fabric_srst  (fabric_srst),
    .fabric_close (fabric_close),
    .fabric_flush (fabric_flush),
    .fabric_quiet (fabric_quiet),
    .fabric_drained (fabric_drained),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast)
  );

  // responses that reached the core side are used before a fabric reset's
  // cut-off begins
  assign drained = rd_drained & ~b_valid;

  // regions to keep clocked: this one while any request is held, the transaction
  // region while a completion or TRB beat waits for it, the buffer while a port is busy
  always_comb begin
    wake = '0;
    wake[REG_DMA] = ~rd_idle | ~wr_idle | cancel | out_valid_q;
    wake[REG_TXN] = out_valid_q | dma_trb_valid;
    wake[REG_BUF] = dmr_valid | dmw_valid | wr_reads_in_flight;
  end

endmodule
