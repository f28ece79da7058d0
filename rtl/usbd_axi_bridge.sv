module usbd_axi_bridge #(
  parameter int ADDR_W = 67,
  parameter int WDATA_W = 144,
  parameter int RDATA_W = 130,
  parameter int BRESP_W = 2
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               aw_valid,
  output logic               aw_ready,
  input  logic [ADDR_W-1:0]  aw_data,
  input  logic               w_valid,
  output logic               w_ready,
  input  logic [WDATA_W-1:0] w_data,
  output logic               b_valid,
  input  logic               b_ready,
  output logic [BRESP_W-1:0] b_data,
  input  logic               ar_valid,
  output logic               ar_ready,
  input  logic [ADDR_W-1:0]  ar_data,
  output logic               r_valid,
  input  logic               r_ready,
  output logic [RDATA_W-1:0] r_data,

  input  logic               fabric_clk,
  input  logic               fabric_srst,
  input  logic               fabric_close,
  input  logic               fabric_flush,
  output logic               fabric_quiet,
  output logic               fabric_drained,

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

  // clock crossings
  logic               aw_cross_valid;
  logic               aw_cross_ready;
  logic [ADDR_W-1:0]  aw_cross_data;
  logic               w_cross_valid;
  logic               w_cross_ready;
  logic [WDATA_W-1:0] w_cross_data;
  logic               b_cross_valid;
  logic               b_cross_ready;
  logic [BRESP_W-1:0] b_cross_data;
  logic               ar_cross_valid;
  logic               ar_cross_ready;
  logic [ADDR_W-1:0]  ar_cross_data;
  logic               r_cross_valid;
  logic               r_cross_ready;
  logic [RDATA_W-1:0] r_cross_data;
  logic [4:0]         nonempty;

  // The fabric halves reset on the flush alone, which the reset controller
  // raises only after the core halves are cleared, so the two halves never
  // hold pointers from different resets. The fabric reset leaves them as
  // they are.
  usbd_async_fifo #(.WIDTH(ADDR_W), .DEPTH_LOG2(2)) u_aw_fifo (
    .wr_clk      (clk),
    .wr_rst      (rst),
    .wr_valid    (aw_valid),
    .wr_ready    (aw_ready),
    .wr_data     (aw_data),
    .wr_nonempty (nonempty[0]),
    .rd_clk      (fabric_clk),
    .rd_rst      (fabric_flush),
    .rd_valid    (aw_cross_valid),
    .rd_ready    (aw_cross_ready),
    .rd_data     (aw_cross_data)
  );

  // four beats here, four in the landing queue before it and two at the port
  // carry writes at the buffer port's rate down to a fabric clock of 571 MHz
  usbd_async_fifo #(.WIDTH(WDATA_W), .DEPTH_LOG2(2)) u_w_fifo (
    .wr_clk      (clk),
    .wr_rst      (rst),
    .wr_valid    (w_valid),
    .wr_ready    (w_ready),
    .wr_data     (w_data),
    .wr_nonempty (nonempty[1]),
    .rd_clk      (fabric_clk),
    .rd_rst      (fabric_flush),
    .rd_valid    (w_cross_valid),
    .rd_ready    (w_cross_ready),
    .rd_data     (w_cross_data)
  );

  usbd_async_fifo #(.WIDTH(BRESP_W), .DEPTH_LOG2(2)) u_b_fifo (
    .wr_clk      (fabric_clk),
    .wr_rst      (fabric_flush),
    .wr_valid    (b_cross_valid),
    .wr_ready    (b_cross_ready),
    .wr_data     (b_cross_data),
    .wr_nonempty (nonempty[2]),
    .rd_clk      (clk),
    .rd_rst      (rst),
    .rd_valid    (b_valid),
    .rd_ready    (b_ready),
    .rd_data     (b_data)
  );

  usbd_async_fifo #(.WIDTH(ADDR_W), .DEPTH_LOG2(2)) u_ar_fifo (
    .wr_clk      (clk),
    .wr_rst      (rst),
    .wr_valid    (ar_valid),
    .wr_ready    (ar_ready),
    .wr_data     (ar_data),
    .wr_nonempty (nonempty[3]),
    .rd_clk      (fabric_clk),
    .rd_rst      (fabric_flush),
    .rd_valid    (ar_cross_valid),
    .rd_ready    (ar_cross_ready),
    .rd_data     (ar_cross_data)
  );

  // four beats here, three at the port and two before the buffer port keep reads
  // streaming at the buffer port's rate down to a fabric clock of 571 MHz
  usbd_async_fifo #(.WIDTH(RDATA_W), .DEPTH_LOG2(2)) u_r_fifo (
    .wr_clk      (fabric_clk),
    .wr_rst      (fabric_flush),
    .wr_valid    (r_cross_valid),
    .wr_ready    (r_cross_ready),
    .wr_data     (r_cross_data),
    .wr_nonempty (nonempty[4]),
    .rd_clk      (clk),
    .rd_rst      (rst),
    .rd_valid    (r_valid),
    .rd_ready    (r_ready),
    .rd_data     (r_data)
  );

  usbd_axi_bridge_fabric #(
    .ADDR_W  (ADDR_W),
    .WDATA_W (WDATA_W),
    .RDATA_W (RDATA_W),
    .BRESP_W (BRESP_W)
  ) u_fabric (
    .clk         (fabric_clk),
    .srst        (fabric_srst),
    .close       (fabric_close),
    .flush       (fabric_flush),
    .quiet       (fabric_quiet),
    .drained     (fabric_drained),
    .aw_in_valid (aw_cross_valid),
    .aw_in_ready (aw_cross_ready),
    .aw_in_data  (aw_cross_data),
    .w_in_valid  (w_cross_valid),
    .w_in_ready  (w_cross_ready),
    .w_in_data   (w_cross_data),
    .b_out_valid (b_cross_valid),
    .b_out_ready (b_cross_ready),
    .b_out_data  (b_cross_data),
    .ar_in_valid (ar_cross_valid),
    .ar_in_ready (ar_cross_ready),
    .ar_in_data  (ar_cross_data),
    .r_out_valid (r_cross_valid),
    .r_out_ready (r_cross_ready),
    .r_out_data  (r_cross_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

endmodule
