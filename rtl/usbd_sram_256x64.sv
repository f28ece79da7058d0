module usbd_sram_256x64 (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // input registers beside the macro
  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;

  // write data follows we alone, which the users drive early, to keep the late
  // chip enable off the wide enable
  always_ff @(posedge clk) begin
    ce_q <= ce;
    if (ce) begin
      we_q <= we;
      addr_q <= addr;
    end
    if (we) begin
      wdata_q <= wdata;
    end
  end

  // macro clock gate
  // The macro draws its clock energy on every edge, whatever ce_in says, so
  // its clock runs only in the cycles of an access. The enable is ce_q, a
  // register beside the gate, so it is settled a whole cycle before the edge.
  logic ram_clk;

  usbd_macro_clock_gate u_ram_gate (
    .clk     (clk),
    .en      (ce_q),
    .test_en (test_en),
    .gclk    (ram_clk)
  );

  logic [63:0] ram_rdata;

  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (ram_rdata)
  );

  // read data register
  logic read_q;

  always_ff @(posedge clk) begin
    read_q <= ce_q & ~we_q;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= ram_rdata;
    end
  end

endmodule
