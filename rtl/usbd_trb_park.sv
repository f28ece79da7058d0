module usbd_trb_park
  import usbd_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     push_valid,
  input  logic [CTX_W-1:0]         push_ctx,
  input  logic [SLOT_W-1:0]        push_slot,
  input  logic [LEN_W-1:0]         push_len,
  input  logic                     push_stale,
  output logic                     push_ready,

  // packets of a context that go stale where they stand
  input  logic                     drop_valid,
  input  logic [CTX_W-1:0]         drop_ctx,
  input  logic                     flush_valid,
  input  logic [CTX_W-1:0]         flush_ctx,

  // contexts whose packets must wait for a TRB
  input  logic [NUM_EP-1:0]        hold,

  output logic                     pick_valid,
  output logic [$clog2(DEPTH)-1:0] pick_index,
  output logic [CTX_W-1:0]         pick_ctx,
  output logic [SLOT_W-1:0]        pick_slot,
  output logic [LEN_W-1:0]         pick_len,
  output logic [DEPTH-1:0]         stale,
  input  logic                     take_valid,
  input  logic [$clog2(DEPTH)-1:0] take_index,

  output logic                     busy
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // entries in arrival order from index 0, closing up on a removal
  logic [CTX_W-1:0]   entry_ctx  [DEPTH];
  logic [SLOT_W-1:0]  entry_slot [DEPTH];
  logic [LEN_W-1:0]   entry_len  [DEPTH];
  logic [DEPTH-1:0]   entry_stale;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic [INDEX_W-1:0] push_index;
  logic [DEPTH-1:0]   stale_next;
  logic [DEPTH-1:0]   stale_up;
  logic [DEPTH-1:0]   free_to_go;
  logic               ready_q;

  // a stale packet goes at once, because it is answered without a TRB
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      free_to_go[i] = (COUNT_W'(i) < count) & (entry_stale[i] | ~hold[entry_ctx[i]]);
      stale_next[i] = entry_stale[i]
                    | (drop_valid & (entry_ctx[i] == drop_ctx))
                    | (flush_valid & (entry_ctx[i] == flush_ctx));
    end
  end

  assign stale_up = {1'b0, stale_next[DEPTH-1:1]};

  // the oldest packet whose context may go keeps each context's order
  always_comb begin
    pick_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (free_to_go[i]) begin
        pick_index = INDEX_W'(i);
      end
    end
  end

  assign pick_valid = free_to_go != '0;
  assign pick_ctx = entry_ctx[pick_index];
  assign pick_slot = entry_slot[pick_index];
  assign pick_len = entry_len[pick_index];
  assign stale = entry_stale;

  assign count_next = count + COUNT_W'(push_valid) - COUNT_W'(take_valid);
  assign push_index = INDEX_W'(count - COUNT_W'(take_valid));

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      if (take_valid && INDEX_W'(i) >= take_index) begin
        entry_ctx[i] <= entry_ctx[i + 1];
        entry_slot[i] <= entry_slot[i + 1];
        entry_len[i] <= entry_len[i + 1];
      end
    end
    if (push_valid) begin
      entry_ctx[push_index] <= push_ctx;
      entry_slot[push_index] <= push_slot;
      entry_len[push_index] <= push_len;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      ready_q <= 1'b0;
      entry_stale <= '0;
    end else begin
      count <= count_next;
      ready_q <= count_next < COUNT_W'(DEPTH);
      for (int i = 0; i < DEPTH; i++) begin
        if (push_valid && push_index == INDEX_W'(i)) begin
          entry_stale[i] <= push_stale;
        end else if (take_valid && INDEX_W'(i) >= take_index) begin
          entry_stale[i] <= stale_up[i];
        end else begin
          entry_stale[i] <= stale_next[i];
        end
      end
    end
  end

  assign push_ready = ready_q;
  assign busy = pick_valid;

  no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    push_valid |-> (count < COUNT_W'(DEPTH) || take_valid));

endmodule
