module usbd_axi_bridge_in #(
  parameter int WIDTH = 130
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             stop,
  input  logic             drain,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_last,

  output logic             taken,
  output logic             taken_last,
  output logic             empty,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // port capture
  logic             ready_q;
  logic             capture_q;
  logic             last_q;
  logic [WIDTH-1:0] data_q;
  logic             capture_next;

  // Under stop the port takes nothing more, and what it took before still
  // goes on to the FIFO. Only the flush clears it.
  assign capture_next = in_valid & ready_q & ~stop;

  always_ff @(posedge clk) begin
    if (capture_next) begin
      data_q <= in_data;
    end
  end

  // two entries behind the capture register take what the FIFO refuses
  logic [WIDTH-1:0] held_q [2];
  logic             head_q;
  logic [1:0]       count_q;
  logic             bypass;
  logic             push;
  logic             pop;
  logic [1:0]       count_next;

  assign bypass = (count_q == 2'd0) & out_ready;
  assign push = capture_q & ~drain & ~bypass;
  assign pop = (count_q != 2'd0) & out_ready & ~drain;
  assign count_next = drain ? 2'd0 : count_q + 2'(push) - 2'(pop);

  assign out_valid = ~drain & ((count_q != 2'd0) | capture_q);
  assign out_data = (count_q != 2'd0) ? held_q[head_q] : data_q;

  // ready is raised only when a beat taken now and one already captured both find room
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      capture_q <= 1'b0;
      last_q <= 1'b0;
      head_q <= 1'b0;
      count_q <= '0;
    end else begin
      capture_q <= capture_next;
      last_q <= capture_next & in_last;
      count_q <= count_next;
      if (drain) begin
        head_q <= 1'b0;
      end else if (pop) begin
        head_q <= ~head_q;
      end
      ready_q <= ~stop & (drain | ((count_next == 2'd0) | ((count_next == 2'd1) & ~capture_next)));
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      held_q[head_q ^ count_q[0]] <= data_q;
    end
  end

  assign in_ready = ready_q;
  assign taken = capture_q;
  assign taken_last = last_q;
  assign empty = ~capture_q & (count_q == 2'd0);

  // checks start with the first reset, so that power-up values do not trip them
  logic reset_seen_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen_q && !rst) begin
      assert (!(push && count_q == 2'd2 && !pop));
    end
  end

endmodule
