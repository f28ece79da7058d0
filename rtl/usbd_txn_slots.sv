module usbd_txn_slots
  import usbd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   link_reset,
  input  logic [NUM_REGIONS-1:0] region_en,

  output logic                   alloc_valid,
  input  logic                   alloc_ready,
  input  logic [SLOT_W-1:0]      alloc_slot,
  output logic                   free_valid,
  input  logic                   free_ready,
  output logic [SLOT_W-1:0]      free_slot,

  input  logic                   take,
  input  logic [2:0]             take_class,
  input  logic [NUM_SLOTS-1:0]   release_mask,
  input  logic [NUM_SLOTS-1:0]   park_mask,
  input  logic                   park_last,
  input  logic [NUM_SLOTS-1:0]   lane_held,
  input  logic                   queue_drained,

  output logic                   stock_valid,
  output logic [SLOT_W-1:0]      stock_slot,
  output logic [5:0]             may_take,
  output logic [2:0][4:0]        out_headroom,
  output logic                   alloc_pending,
  output logic                   free_pending,
  output logic                   busy
);

  // classes: 0 OUT control, 1 OUT with a TRB, 2 OUT without a TRB,
  // 3 IN control, 4 IN being read, 5 IN ahead of a request
  localparam int NUM_CLASSES = 6;

  // stock of free slots taken ahead from the free list
  logic [SLOT_W-1:0] stock [2];
  logic [1:0] stock_count;
  logic alloc_done;

  assign alloc_valid = stock_count != 2'd2;
  assign alloc_done = alloc_valid & alloc_ready & region_en[REG_TXN] & region_en[REG_BUF];
  assign stock_valid = stock_count != 2'd0;
  assign stock_slot = stock[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      stock_count <= '0;
      stock[0] <= '0;
      stock[1] <= '0;
    end else begin
      stock_count <= stock_count + 2'(alloc_done) - 2'(take);
      if (take && alloc_done) begin
        stock[0] <= alloc_slot;
      end else if (take) begin
        stock[0] <= stock[1];
      end else if (alloc_done) begin
        stock[stock_count[0]] <= alloc_slot;
      end
    end
  end

  // returns: slots to free now, and slots parked until the link is done with them
  logic [NUM_SLOTS-1:0] pending;
  logic [NUM_SLOTS-1:0] parked;
  logic [NUM_SLOTS-1:0] held;
  logic [NUM_SLOTS-1:0] unparked;
  logic free_done;
  logic free_load;
  logic [SLOT_W-1:0] pick;
  logic pick_valid;

  // A parked slot returns once neither the transmit queues in front of the
  // lanes nor the lanes hold a packet that reads it. The view is registered
  // and so one cycle old, which is safe because a parked slot is never named
  // by a new command. Slots parked in the cycle of the view wait for the next.
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '1;
    end else begin
      held <= lane_held | {NUM_SLOTS{~queue_drained}};
    end
  end

  assign unparked = link_reset ? parked : parked & ~held & {NUM_SLOTS{~park_last}};
  assign free_done = free_valid & free_ready & region_en[REG_TXN] & region_en[REG_BUF];
  assign free_load = (~free_valid | free_done) & pick_valid;

  always_comb begin
    pick = '0;
    pick_valid = 1'b0;
    for (int s = NUM_SLOTS - 1; s >= 0; s--) begin
      if (pending[s]) begin
        pick = SLOT_W'(s);
        pick_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      parked <= '0;
      free_valid <= 1'b0;
      free_slot <= '0;
    end else begin
      pending <= (pending & ~(free_load ? NUM_SLOTS'(1) << pick : '0)) | release_mask | unparked;
      parked <= (parked & ~unparked) | park_mask;
      if (free_load) begin
        free_valid <= 1'b1;
        free_slot <= pick;
      end else if (free_done) begin
        free_valid <= 1'b0;
      end
    end
  end

  // class of each slot in use, and the count of each class
  logic [2:0] slot_class [NUM_SLOTS];
  logic [4:0] count [NUM_CLASSES];
  logic [2:0] free_class;

  assign free_class = slot_class[free_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        slot_class[s] <= '0;
      end
      for (int k = 0; k < NUM_CLASSES; k++) begin
        count[k] <= '0;
      end
    end else begin
      if (take) begin
        slot_class[stock_slot] <= take_class;
      end
      for (int k = 0; k < NUM_CLASSES; k++) begin
        count[k] <= count[k] + 5'(take && take_class == 3'(k))
                  - 5'(free_done && free_class == 3'(k));
      end
    end
  end

  // room left under each limit, kept as counts so that the room of a class
  // is a subtraction and two minimums. A direction can hold 13 slots, so its
  // count goes down to -1 and carries a sign bit.
  logic [4:0] total_left;
  logic [4:0] out_left;
  logic [4:0] in_left;
  logic [2:0] notrb_left;
  logic [2:0] ahead_left;
  logic take_out;
  logic take_in;
  logic free_out;
  logic free_in;

  assign take_out = take & (take_class < 3'd3);
  assign take_in = take & (take_class >= 3'd3);
  assign free_out = free_done & (free_class < 3'd3);
  assign free_in = free_done & (free_class >= 3'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      total_left <= 5'(NUM_SLOTS);
      out_left <= 5'd12;
      in_left <= 5'd12;
      notrb_left <= 3'd6;
      ahead_left <= 3'd6;
    end else begin
      total_left <= total_left - 5'(take) + 5'(free_done);
      out_left <= out_left - 5'(take_out) + 5'(free_out);
      in_left <= in_left - 5'(take_in) + 5'(free_in);
      notrb_left <= notrb_left - 3'(take && take_class == 3'd2) + 3'(free_done && free_class == 3'd2);
      ahead_left <= ahead_left - 3'(take && take_class == 3'd5) + 3'(free_done && free_class == 3'd5);
    end
  end

  // room of each class after the caps and the four reserved slots; taken
  // from the counts of the cycle before, which is exact because no two
  // takes are ever one cycle apart
  logic [3:0] reserved_empty;
  logic [4:0] room [NUM_CLASSES];

  assign reserved_empty = {count[4] == '0, count[3] == '0, count[1] == '0, count[0] == '0};

  function automatic logic [4:0] least(input logic [4:0] a, input logic [4:0] b);
    return (a < b) ? a : b;
  endfunction

  // A reserved class that holds no slot gets one past the direction limit,
  // or the other reserved class and the capped class of its direction
  // could keep it out for good.
  always_comb begin
    for (int k = 0; k < NUM_CLASSES; k++) begin
      logic [2:0] others;
      logic [4:0] total_room;
      logic [4:0] direction_left;
      logic [4:0] direction_room;
      logic first_slot;
      others = 3'(reserved_empty[0] && k != 0) + 3'(reserved_empty[1] && k != 1)
             + 3'(reserved_empty[2] && k != 3) + 3'(reserved_empty[3] && k != 4);
      total_room = (total_left > 5'(others)) ? total_left - 5'(others) : '0;
      direction_left = (k < 3) ? out_left : in_left;
      direction_room = direction_left[4] ? '0 : direction_left;
      first_slot = (k == 0 && reserved_empty[0]) || (k == 1 && reserved_empty[1])
                 || (k == 3 && reserved_empty[2]) || (k == 4 && reserved_empty[3]);
      if (first_slot && direction_room == '0) begin
        direction_room = 5'd1;
      end
      room[k] = least(total_room, direction_room);
      if (k == 2) begin
        room[k] = least(room[k], 5'(notrb_left));
      end
      if (k == 5) begin
        room[k] = least(room[k], 5'(ahead_left));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      may_take <= '0;
      out_headroom <= '0;
    end else begin
      for (int k = 0; k < NUM_CLASSES; k++) begin
        may_take[k] <= room[k] != '0;
      end
      for (int k = 0; k < 3; k++) begin
        out_headroom[k] <= room[k];
      end
    end
  end

  assign alloc_pending = alloc_valid;
  assign free_pending = free_valid | (pending != '0);
  assign busy = alloc_valid | free_valid | (pending != '0) | (parked != '0);

  take_from_stock: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    take |-> stock_valid);

  // the return masks are unknown until the first core reset, which comes
  // only after the partner ports have closed
  no_double_return: assert property (@(posedge clk)
    disable iff ((rst !== 1'b0) || $isunknown({release_mask, park_mask, pending, parked}))
    ((release_mask | park_mask) & (pending | parked)) == '0);

  // lane_held is sampled one cycle late, which is safe only while a parked
  // slot never returns to a lane
  unparked_unread: assert property (@(posedge clk)
    disable iff ((rst !== 1'b0) || (link_reset !== 1'b0) || $isunknown({parked, lane_held}))
    (unparked & lane_held) == '0);

  // one capped class of 6 a direction leaves at most one reserved class
  // empty at 12, so a direction never holds more than 13
  direction_bound: assert property (@(posedge clk)
    disable iff ((rst !== 1'b0) || $isunknown({out_left, in_left}))
    (!out_left[4] || out_left == 5'h1f) && (!in_left[4] || in_left == 5'h1f));

  return_once: assert property (@(posedge clk)
    disable iff ((rst !== 1'b0) || $isunknown({release_mask, park_mask}))
    (release_mask & park_mask) == '0);

endmodule
