module usbd_axi_bridge_fabric #(
  parameter int ADDR_W = 67,
  parameter int WDATA_W = 144,
  parameter int RDATA_W = 130,
  parameter int BRESP_W = 2
) (
  input  logic               clk,
  input  logic               srst,
  input  logic               close,
  input  logic               flush,
  output logic               quiet,
  output logic               drained,

  input  logic               aw_in_valid,
  output logic               aw_in_ready,
  input  logic [ADDR_W-1:0]  aw_in_data,
  input  logic               w_in_valid,
  output logic               w_in_ready,
  input  logic [WDATA_W-1:0] w_in_data,
  output logic               b_out_valid,
  input  logic               b_out_ready,
  output logic [BRESP_W-1:0] b_out_data,
  input  logic               ar_in_valid,
  output logic               ar_in_ready,
  input  logic [ADDR_W-1:0]  ar_in_data,
  output logic               r_out_valid,
  input  logic               r_out_ready,
  output logic [RDATA_W-1:0] r_out_data,

  output logic               axi_awvalid,
  input  logic               axi_awready,
  output logic [3:0]         axi_awid,
  output logic [63:0]        axi_awaddr,
  output logic [7:0]         axi_awlen,
  output logic [2:0]         axi_awsize,
  output logic [1:0]         axi_awburst,
  output logic               axi_wvalid,
  input  logic               axi_wready,
  output logic [127:0]       axi_wdata,
  output logic [15:0]        axi_wstrb,
  output logic               axi_wlast,
  input  logic               axi_bvalid,
  output logic               axi_bready,
  input  logic [3:0]         axi_bid,
  input  logic [1:0]         axi_bresp,
  output logic               axi_arvalid,
  input  logic               axi_arready,
  output logic [3:0]         axi_arid,
  output logic [63:0]        axi_araddr,
  output logic [7:0]         axi_arlen,
  output logic [2:0]         axi_arsize,
  output logic [1:0]         axi_arburst,
  input  logic               axi_rvalid,
  output logic               axi_rready,
  input  logic [3:0]         axi_rid,
  input  logic [127:0]       axi_rdata,
  input  logic [1:0]         axi_rresp,
  input  logic               axi_rlast
);

  localparam int LEN_W = 6;
  localparam int BURSTS_W = 5;
  localparam int WB_DEPTH = 4;

  // a closed bridge presents no new address, answers every issued burst and
  // takes responses without passing them on
  logic aw_allow;
  logic aw_load;
  logic ar_load;
  logic [ADDR_W-1:0] aw_port;
  logic [ADDR_W-1:0] ar_port;
  logic [ADDR_W-1:0] aw_next;
  logic [ADDR_W-1:0] ar_next;
  logic [2:0] wb_count_q;

  assign aw_allow = ~close & (wb_count_q != 3'(WB_DEPTH));

  usbd_axi_bridge_out #(.WIDTH(ADDR_W)) u_aw (
    .clk       (clk),
    .rst       (srst),
    .flush     (flush),
    .allow     (aw_allow),
    .in_valid  (aw_in_valid),
    .in_ready  (aw_in_ready),
    .in_data   (aw_in_data),
    .out_valid (axi_awvalid),
    .out_ready (axi_awready),
    .out_data  (aw_port),
    .out_load  (aw_load),
    .load_data (aw_next)
  );

  usbd_axi_bridge_out #(.WIDTH(ADDR_W)) u_ar (
    .clk       (clk),
    .rst       (srst),
    .flush     (flush),
    .allow     (~close),
    .in_valid  (ar_in_valid),
    .in_ready  (ar_in_ready),
    .in_data   (ar_in_data),
    .out_valid (axi_arvalid),
    .out_ready (axi_arready),
    .out_data  (ar_port),
    .out_load  (ar_load),
    .load_data (ar_next)
  );

  // address fields: {id, address [63:4], beats - 1}
  assign axi_awid = {2'b00, 1'b1, aw_port[ADDR_W-1]};
  assign axi_awaddr = {aw_port[ADDR_W-2:LEN_W], 4'h0};
  assign axi_awlen = {2'b00, aw_port[LEN_W-1:0]};
  assign axi_awsize = 3'd4;
  assign axi_awburst = 2'b01;
  assign axi_arid = {3'b000, ar_port[ADDR_W-1]};
  assign axi_araddr = {ar_port[ADDR_W-2:LEN_W], 4'h0};
  assign axi_arlen = {2'b00, ar_port[LEN_W-1:0]};
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'b01;

  // lengths of the bursts whose address has been presented, for their data beats
  logic [LEN_W-1:0] wb_len_q [WB_DEPTH];
  logic [1:0]       wb_head_q;
  logic [1:0]       wb_tail_q;
  logic [LEN_W-1:0] w_beat_q;
  logic             wb_pop;

  always_ff @(posedge clk) begin
    if (aw_load) begin
      wb_len_q[wb_tail_q] <= aw_next[LEN_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      wb_head_q <= '0;
      wb_tail_q <= '0;
      wb_count_q <= '0;
    end else begin
      if (aw_load) begin
        wb_tail_q <= wb_tail_q + 1'b1;
      end
      if (wb_pop) begin
        wb_head_q <= wb_head_q + 1'b1;
      end
      wb_count_q <= wb_count_q + 3'(aw_load) - 3'(wb_pop);
    end
  end

  // write data, from the FIFO through the port register and one spare; under
  // close the remaining beats of issued bursts go out with strobes low, and
  // the FIFO is left for the flush
  logic               w_spare_valid_q;
  logic [WDATA_W-1:0] w_spare_q;
  logic               w_take;
  logic               w_can_load;
  logic               w_from_spare;
  logic               w_from_fifo;
  logic               w_dummy;
  logic               w_load;
  logic               w_last_beat;
  logic               wvalid_q;
  logic [127:0]       wdata_q;
  logic [15:0]        wstrb_q;
  logic               wlast_q;

  assign w_in_ready = ~w_spare_valid_q & ~close;
  assign w_take = w_in_valid & w_in_ready;
  assign w_can_load = (wb_count_q != 3'd0) & (~wvalid_q | axi_wready);
  assign w_from_spare = w_can_load & w_spare_valid_q & ~close;
  assign w_from_fifo = w_can_load & ~w_spare_valid_q & w_take;
  assign w_dummy = w_can_load & close;
  assign w_load = w_from_spare | w_from_fifo | w_dummy;
  assign w_last_beat = w_beat_q == wb_len_q[wb_head_q];
  assign wb_pop = w_load & w_last_beat;

  always_ff @(posedge clk) begin
    if (srst) begin
      w_spare_valid_q <= 1'b0;
      w_beat_q <= '0;
      wvalid_q <= 1'b0;
      wlast_q <= 1'b0;
    end else begin
      if (flush) begin
        w_spare_valid_q <= 1'b0;
      end else begin
        if (w_from_spare) begin
          w_spare_valid_q <= 1'b0;
        end else if (w_take && !w_from_fifo) begin
          w_spare_valid_q <= 1'b1;
        end
      end
      if (w_load) begin
        w_beat_q <= w_last_beat ? '0 : w_beat_q + 1'b1;
        wvalid_q <= 1'b1;
        wlast_q <= w_last_beat;
      end else if (axi_wready) begin
        wvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_take && !w_from_fifo) begin
      w_spare_q <= w_in_data;
    end
    if (w_load) begin
      if (w_from_spare) begin
        {wstrb_q, wdata_q} <= w_spare_q;
      end else if (w_from_fifo) begin
        {wstrb_q, wdata_q} <= w_in_data;
      end else begin
        wstrb_q <= '0;
        wdata_q <= '0;
      end
    end
  end

  assign axi_wvalid = wvalid_q;
  assign axi_wdata = wdata_q;
  assign axi_wstrb = wstrb_q;
  assign axi_wlast = wlast_q;

  // responses: {id, error}
  // Under a close without the fabric's own reset they are taken and dropped.
  // In the fabric's own reset those taken before it go on to the core, and
  // the flush clears the rest.
  logic b_taken;
  logic b_taken_last;
  logic b_empty;
  logic r_taken;
  logic r_taken_last;
  logic r_empty;
  logic drop;

  assign drop = close & ~srst;

  usbd_axi_bridge_in #(.WIDTH(BRESP_W)) u_b (
    .clk        (clk),
    .rst        (flush),
    .stop       (srst),
    .drain      (drop),
    .in_valid   (axi_bvalid),
    .in_ready   (axi_bready),
    .in_data    ({axi_bid[0], axi_bresp[1]}),
    .in_last    (1'b1),
    .taken      (b_taken),
    .taken_last (b_taken_last),
    .empty      (b_empty),
    .out_valid  (b_out_valid),
    .out_ready  (b_out_ready),
    .out_data   (b_out_data)
  );

  usbd_axi_bridge_in #(.WIDTH(RDATA_W)) u_r (
    .clk        (clk),
    .rst        (flush),
    .stop       (srst),
    .drain      (drop),
    .in_valid   (axi_rvalid),
    .in_ready   (axi_rready),
    .in_data    ({axi_rid[0], axi_rresp[1], axi_rdata}),
    .in_last    (axi_rlast),
    .taken      (r_taken),
    .taken_last (r_taken_last),
    .empty      (r_empty),
    .out_valid  (r_out_valid),
    .out_ready  (r_out_ready),
    .out_data   (r_out_data)
  );

  assign drained = b_empty & r_empty;

  // bursts issued and not yet answered
  logic [BURSTS_W-1:0] reads_open_q;
  logic [BURSTS_W-1:0] writes_open_q;

  always_ff @(posedge clk) begin
    if (srst) begin
      reads_open_q <= '0;
      writes_open_q <= '0;
      quiet <= 1'b0;
    end else begin
      reads_open_q <= reads_open_q + BURSTS_W'(axi_arvalid & axi_arready) - BURSTS_W'(r_taken_last);
      writes_open_q <= writes_open_q + BURSTS_W'(axi_awvalid & axi_awready) - BURSTS_W'(b_taken);
      quiet <= close & ~axi_awvalid & ~axi_arvalid & ~wvalid_q & (wb_count_q == 3'd0)
             & (reads_open_q == '0) & (writes_open_q == '0);
    end
  end

endmodule
