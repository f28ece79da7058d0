module usbd_cfg_port (
  input  logic        fabric_clk,
  input  logic        fabric_srst,
  input  logic        fabric_close,
  input  logic        fabric_core_reset,
  output logic        fabric_quiet,

  input  logic        cmd_tvalid,
  output logic        cmd_tready,
  input  logic [31:0] cmd_tdata,
  input  logic        cmd_tlast,

  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [33:0] fifo_data,

  input  logic        irq_core,
  output logic        irq
);

  // Words taken before a fabric reset go on to the core, and only the core
  // reset clears this path. A command cut short by the fabric reset is
  // followed by a cut word {1, 0, 0}, which drops it in stream order.
  logic        closed;
  logic        ready_q;
  logic        port_valid;
  logic [33:0] port_data;
  logic        word_load;
  logic        open_command;
  logic        cut_owed;
  logic        cut_wanted;
  logic        cut_load;

  // two-word skid in front of the crossing
  logic [33:0] skid_data [2];
  logic        skid_head;
  logic        skid_tail;
  logic [1:0]  skid_count;
  logic        skid_push;
  logic        skid_pop;
  logic [1:0]  skid_count_next;

  assign closed = fabric_srst | fabric_close | fabric_core_reset;

  // port register
  // A word taken at the first edge inside the fabric reset is dropped.
  assign word_load = cmd_tvalid & ready_q & ~fabric_srst;
  assign cut_wanted = open_command & (fabric_srst | cut_owed);
  assign cut_load = cut_wanted & (skid_count_next <= 2'd1);

  always_ff @(posedge fabric_clk) begin
    if (fabric_core_reset) begin
      port_valid <= 1'b0;
      open_command <= 1'b0;
      cut_owed <= 1'b0;
    end else begin
      port_valid <= word_load | cut_load;
      if (cut_load) begin
        open_command <= 1'b0;
      end else if (word_load) begin
        open_command <= ~cmd_tlast;
      end
      cut_owed <= cut_wanted & ~cut_load;
    end
  end

  always_ff @(posedge fabric_clk) begin
    port_data <= cut_load ? {2'b10, 32'd0} : {1'b0, cmd_tlast, cmd_tdata};
  end

  assign skid_push = port_valid;
  assign skid_pop = (skid_count != 2'd0) & fifo_ready;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge fabric_clk) begin
    if (fabric_core_reset) begin
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (skid_push) begin
        skid_tail <= ~skid_tail;
      end
      if (skid_pop) begin
        skid_head <= ~skid_head;
      end
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (skid_push) begin
      skid_data[skid_tail] <= port_data;
    end
  end

  assign fifo_valid = skid_count != 2'd0;
  assign fifo_data = skid_data[skid_head];

  // a word accepted now lands in the skid two edges later, so ready
  // counts the word still in the port register
  always_ff @(posedge fabric_clk) begin
    if (closed || cut_wanted) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (skid_count_next + 2'(cmd_tvalid & ready_q)) <= 2'd1;
    end
  end

  assign cmd_tready = ready_q;

  always_ff @(posedge fabric_clk) begin
    if (fabric_srst) begin
      fabric_quiet <= 1'b1;
    end else begin
      fabric_quiet <= fabric_close & ~ready_q & ~port_valid;
    end
  end

  // interrupt
  logic irq_sync;
  logic irq_q;

  usbd_sync_bit u_sync_irq (
    .clk (fabric_clk),
    .rst (fabric_srst),
    .d   (irq_core),
    .q   (irq_sync)
  );

  always_ff @(posedge fabric_clk) begin
    if (fabric_srst) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_sync;
    end
  end

  assign irq = irq_q;

endmodule
