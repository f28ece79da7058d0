module usbd_link_tx
  import usbd_pkg::*;
(
  input  logic                   link_clk,
  input  logic                   link_srst,
  input  logic                   link_close,
  input  logic                   link_flush,
  output logic                   link_tx_valid,
  input  logic                   link_tx_ready,
  output logic [63:0]            link_tx_data,
  output logic [7:0]             link_tx_keep,
  output logic                   link_tx_last,
  output logic                   link_tx_abort,
  output logic                   link_quiet,

  input  logic                   clk,
  input  logic                   rst,
  input  logic                   flush,
  input  logic [NUM_REGIONS-1:0] region_en,
  output logic [NUM_REGIONS-1:0] wake,

  input  logic                   tx_cmd_valid,
  output logic                   tx_cmd_ready,
  input  tx_cmd_t                tx_cmd,

  output logic                   buf_rd_valid,
  input  logic                   buf_rd_ready,
  output logic [SLOT_W-1:0]      buf_rd_slot,
  output logic [WORD_W-1:0]      buf_rd_word,
  input  logic                   buf_rd_rvalid,
  input  logic [63:0]            buf_rd_rdata,

  output logic                   reissue_hdr_written,
  output logic                   retry_lane_idle,
  output logic [NUM_SLOTS-1:0]   held_slots
);

  // entry: last, byte count less one, data
  localparam int ENTRY_W = 68;
  localparam int MAIN = 0;
  localparam int RETRY = 1;
  localparam int LANES = 2;

  logic clear;
  logic en_link;
  logic en_txn;
  logic en_buf;

  // reset and flush arrive from far away with a wide fan-out, so they are
  // registered here and act one cycle later. The handshake outputs are also
  // gated by the flush itself, so nothing moves in the first cycle.
  always_ff @(posedge clk) begin
    clear <= rst | flush;
  end

  assign en_link = region_en[REG_LINK];
  assign en_txn = region_en[REG_TXN];
  assign en_buf = region_en[REG_BUF];

  // commands
  logic [LANES-1:0] room;
  logic [LANES-1:0] push;
  logic cmd_fire;

  // ready follows the lane of the offered command, so a reissue is never
  // held back by a full main queue. tx_cmd comes from a register in u_txn,
  // so this adds no loop.
  assign tx_cmd_ready = (tx_cmd.reissue ? room[RETRY] : room[MAIN]) & ~flush & ~clear;
  assign cmd_fire = tx_cmd_valid & tx_cmd_ready & en_txn & en_link;
  assign push[MAIN] = cmd_fire & ~tx_cmd.reissue;
  assign push[RETRY] = cmd_fire & tx_cmd.reissue;

  // read requests, shared by both lanes, retry first. Two registers: the
  // first is offered to the buffer and the second waits behind it, so a new
  // request is taken whenever the second is free and the buffer's ready only
  // moves data between the two.
  typedef struct packed {
    logic lane;
    logic [SLOT_W-1:0] slot;
    logic [WORD_W-1:0] word;
    logic last;
    logic [2:0] bytes_less_one;
  } request_t;

  request_t req;
  request_t req_next;
  request_t req_new;
  logic req_valid;
  logic next_valid;
  logic req_accept;
  logic load;
  logic [LANES-1:0] read_want;
  logic [LANES-1:0] read_load;
  logic [LANES-1:0] read_last;
  logic [SLOT_W-1:0] read_slot [LANES];
  logic [WORD_W-1:0] read_word [LANES];
  logic [2:0] read_bytes_less_one [LANES];

  // a flush clears every register behind the request, so the acceptance
  // needs no flush term of its own
  assign buf_rd_valid = req_valid & ~flush;
  assign buf_rd_slot = req.slot;
  assign buf_rd_word = req.word;
  assign req_accept = req_valid & buf_rd_ready & en_link & en_buf;

  assign load = ~next_valid & (|read_want);
  assign read_load[RETRY] = ~next_valid & read_want[RETRY];
  assign read_load[MAIN] = ~next_valid & read_want[MAIN] & ~read_want[RETRY];

  always_comb begin
    if (read_want[RETRY]) begin
      req_new = '{lane: 1'b1, slot: read_slot[RETRY], word: read_word[RETRY], last: read_last[RETRY],
                  bytes_less_one: read_bytes_less_one[RETRY]};
    end else begin
      req_new = '{lane: 1'b0, slot: read_slot[MAIN], word: read_word[MAIN], last: read_last[MAIN],
                  bytes_less_one: read_bytes_less_one[MAIN]};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      req_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (!req_valid || req_accept) begin
        req_valid <= next_valid | load;
        next_valid <= 1'b0;
      end else if (load) begin
        next_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!req_valid || req_accept) begin
      req <= next_valid ? req_next : req_new;
    end
    if (load && req_valid) begin
      req_next <= req_new;
    end
  end

  // read data register, at the lanes' last pipeline stage
  logic [63:0] read_data;

  always_ff @(posedge clk) begin
    if (buf_rd_rvalid) begin
      read_data <= buf_rd_rdata;
    end
  end

  // lanes
  logic [LANES-1:0] fifo_wr_valid;
  logic [LANES-1:0] fifo_wr_ready;
  logic [ENTRY_W-1:0] fifo_wr_data [LANES];
  logic [LANES-1:0] fifo_rd_valid;
  logic [LANES-1:0] fifo_rd_ready;
  logic [ENTRY_W-1:0] fifo_rd_data [LANES];
  logic [4:0] popped_gray_link [LANES];
  logic [4:0] popped_gray [LANES];
  logic [LANES-1:0] header_written;
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] reads_in_flight;
  logic [LANES-1:0] lane_nonempty;
  logic [LANES-1:0] start_allow;
  logic [NUM_SLOTS-1:0] lane_held [LANES];

  // order of the packets over both lanes: the lane of each header word 0, in
  // the order written, so the link side sends packets in that order. One
  // header a cycle, and the retry lane goes first when both are ready.
  // Main-lane headers wait while a taken reissue has not written its header,
  // which also covers the cycle in which it is written. Otherwise a packet
  // sent again after the reissue could pass it while the retry lane is still
  // busy with an earlier reissue.
  logic [LANES-1:0] lane_waiting;
  logic order_wr_ready;
  logic order_nonempty;
  logic order_valid;
  logic order_ready;
  logic order_lane;

  assign start_allow[RETRY] = order_wr_ready;
  assign start_allow[MAIN] = order_wr_ready & ~lane_waiting[RETRY];

  usbd_async_fifo #(
    .WIDTH      (1),
    .DEPTH_LOG2 (4)
  ) u_order_fifo (
    .wr_clk      (clk),
    .wr_rst      (clear),
    .wr_valid    (|header_written),
    .wr_ready    (order_wr_ready),
    .wr_data     (header_written[RETRY]),
    .wr_nonempty (order_nonempty),
    .rd_clk      (link_clk),
    .rd_rst      (link_flush),
    .rd_valid    (order_valid),
    .rd_ready    (order_ready),
    .rd_data     (order_lane)
  );

  // every header waiting in the lanes has its order entry, and the lanes
  // hold at most 14 headers, so the record never runs out of room
  order_never_full: assert property (@(posedge clk) disable iff (clear !== 1'b0)
    order_wr_ready);

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic request_held;
    logic lane_accept;

    assign request_held = (req_valid & (req.lane == 1'(l))) | (next_valid & (req_next.lane == 1'(l)));
    assign lane_accept = req_accept & (req.lane == 1'(l));

    usbd_link_tx_lane #(
      .QUEUE_DEPTH (l == RETRY ? 2 : 8),
      .ENTRY_W     (ENTRY_W)
    ) u_lane (
      .clk                   (clk),
      .clear                 (clear),
      .push                  (push[l]),
      .push_cmd              (tx_cmd),
      .room                  (room[l]),
      .cancel                (l == MAIN ? push[RETRY] : 1'b0),
      .cancel_ep             (tx_cmd.hdr.ep_num),
      .read_want             (read_want[l]),
      .read_slot             (read_slot[l]),
      .read_word             (read_word[l]),
      .read_last             (read_last[l]),
      .read_bytes_less_one   (read_bytes_less_one[l]),
      .read_load             (read_load[l]),
      .request_held          (request_held),
      .read_accept           (lane_accept),
      .accept_last           (req.last),
      .accept_bytes_less_one (req.bytes_less_one),
      .read_data             (read_data),
      .fifo_valid            (fifo_wr_valid[l]),
      .fifo_data             (fifo_wr_data[l]),
      .popped_gray           (popped_gray[l]),
      .start_allow           (start_allow[l]),
      .header_written        (header_written[l]),
      .waiting               (lane_waiting[l]),
      .idle                  (lane_idle[l]),
      .busy                  (lane_busy[l]),
      .reads_in_flight       (reads_in_flight[l]),
      .held_slots            (lane_held[l])
    );

    // the halves reset only on their flushes, which the reset controller
    // orders so that both start empty together
    usbd_async_fifo #(
      .WIDTH      (ENTRY_W),
      .DEPTH_LOG2 (4)
    ) u_fifo (
      .wr_clk      (clk),
      .wr_rst      (clear),
      .wr_valid    (fifo_wr_valid[l]),
      .wr_ready    (fifo_wr_ready[l]),
      .wr_data     (fifo_wr_data[l]),
      .wr_nonempty (lane_nonempty[l]),
      .rd_clk      (link_clk),
      .rd_rst      (link_flush),
      .rd_valid    (fifo_rd_valid[l]),
      .rd_ready    (fifo_rd_ready[l]),
      .rd_data     (fifo_rd_data[l])
    );

    for (genvar b = 0; b < 5; b++) begin : gen_credit
      usbd_sync_bit u_sync_popped (
        .clk (clk),
        .rst (clear),
        .d   (popped_gray_link[l][b]),
        .q   (popped_gray[l][b])
      );
    end

    lane_write_fits: assert property (@(posedge clk) disable iff (clear !== 1'b0)
      fifo_wr_valid[l] |-> fifo_wr_ready[l]);
  end

  // link side
  usbd_link_tx_port #(
    .ENTRY_W (ENTRY_W)
  ) u_port (
    .clk               (link_clk),
    .srst              (link_srst),
    .close             (link_close),
    .flush             (link_flush),
    .main_valid        (fifo_rd_valid[MAIN]),
    .main_ready        (fifo_rd_ready[MAIN]),
    .main_data         (fifo_rd_data[MAIN]),
    .retry_valid       (fifo_rd_valid[RETRY]),
    .retry_ready       (fifo_rd_ready[RETRY]),
    .retry_data        (fifo_rd_data[RETRY]),
    .main_popped_gray  (popped_gray_link[MAIN]),
    .retry_popped_gray (popped_gray_link[RETRY]),
    .order_valid       (order_valid),
    .order_ready       (order_ready),
    .order_lane        (order_lane),
    .tx_valid          (link_tx_valid),
    .tx_ready          (link_tx_ready),
    .tx_data           (link_tx_data),
    .tx_keep           (link_tx_keep),
    .tx_last           (link_tx_last),
    .tx_abort          (link_tx_abort),
    .quiet             (link_quiet)
  );

  assign reissue_hdr_written = header_written[RETRY];
  assign retry_lane_idle = lane_idle[RETRY];

  // slots still to be read, for the release of parked slots in u_txn. Taken
  // from registers only, so the transaction region samples a level that holds
  // while this region's clock is off.
  always_comb begin
    held_slots = lane_held[MAIN] | lane_held[RETRY];
    if (req_valid) begin
      held_slots = held_slots | (NUM_SLOTS'(1) << req.slot);
    end
    if (next_valid) begin
      held_slots = held_slots | (NUM_SLOTS'(1) << req_next.slot);
    end
  end

  // regions needed next cycle
  always_comb begin
    wake = '0;
    wake[REG_LINK] = (|lane_busy) | req_valid | next_valid;
    wake[REG_BUF] = req_valid | next_valid | (|reads_in_flight);
  end

  // read data returns exactly BUF_READ_LATENCY cycles after acceptance
  logic [BUF_READ_LATENCY-1:0] read_expected;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_expected <= '0;
    end else begin
      read_expected <= {read_expected[BUF_READ_LATENCY-2:0], req_accept};
    end
  end

  read_returns: assert property (@(posedge clk) disable iff (clear !== 1'b0)
    read_expected[BUF_READ_LATENCY-1] |-> buf_rd_rvalid);

endmodule
