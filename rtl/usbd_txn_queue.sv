module usbd_txn_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         clear,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  output logic                         valid,
  output logic [WIDTH-1:0]             head,
  output logic [$clog2(DEPTH+1)-1:0]   count,

  // entries by storage place, and marks that cancel them where they stand
  output logic [WIDTH-1:0]             stored [DEPTH],
  input  logic [DEPTH-1:0]             cancel,
  output logic                         head_cancelled
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [DEPTH-1:0] cancelled;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W-1:0] write_ptr;

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    if (ptr == PTR_W'(DEPTH - 1)) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= next_ptr(write_ptr);
      end
      if (pop) begin
        read_ptr <= next_ptr(read_ptr);
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < DEPTH; e++) begin
        entries[e] <= '0;
      end
    end else if (push) begin
      entries[write_ptr] <= push_data;
    end
  end

  // a mark on a free place is cleared by the push that fills it
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      cancelled <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (push && write_ptr == PTR_W'(e)) begin
          cancelled[e] <= 1'b0;
        end else if (cancel[e]) begin
          cancelled[e] <= 1'b1;
        end
      end
    end
  end

  assign valid = count != '0;
  assign head = entries[read_ptr];
  // Copy the places one by one. A whole-array assignment makes the storage
  // one flat vector in some readers, whose bit order is the reverse of the
  // place index, so a 1-bit queue's registers no longer match by name.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      stored[e] = entries[e];
    end
  end
  assign head_cancelled = cancelled[read_ptr];

  no_overflow: assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (clear !== 1'b0))
    push |-> (count != COUNT_W'(DEPTH)) || pop);

  no_underflow: assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (clear !== 1'b0))
    pop |-> valid);

endmodule
