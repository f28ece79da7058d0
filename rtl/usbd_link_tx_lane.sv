module usbd_link_tx_lane
  import usbd_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8,
  parameter int ENTRY_W = 68
) (
  input  logic                 clk,
  input  logic                 clear,

  input  logic                 push,
  input  tx_cmd_t              push_cmd,
  output logic                 room,
  input  logic                 cancel,
  input  logic [3:0]           cancel_ep,

  output logic                 read_want,
  output logic [SLOT_W-1:0]    read_slot,
  output logic [WORD_W-1:0]    read_word,
  output logic                 read_last,
  output logic [2:0]           read_bytes_less_one,
  input  logic                 read_load,
  input  logic                 request_held,
  input  logic                 read_accept,
  input  logic                 accept_last,
  input  logic [2:0]           accept_bytes_less_one,
  input  logic [63:0]          read_data,

  output logic                 fifo_valid,
  output logic [ENTRY_W-1:0]   fifo_data,
  input  logic [4:0]           popped_gray,
  input  logic                 start_allow,

  output logic                 header_written,
  output logic                 waiting,
  output logic                 idle,
  output logic                 busy,
  output logic                 reads_in_flight,
  output logic [NUM_SLOTS-1:0] held_slots
);

  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int STAGES = BUF_READ_LATENCY + 1;

  // command queue, entry 0 is the packet in progress; entries move down when
  // it is done, so the head needs no read multiplexer
  tx_cmd_t entries [QUEUE_DEPTH];
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] tail;
  tx_cmd_t head;
  logic job_valid;
  logic job_done;

  assign head = entries[0];
  assign job_valid = count != '0;
  assign room = count != COUNT_W'(QUEUE_DEPTH);
  assign tail = job_done ? count - 1'b1 : count;

  always_ff @(posedge clk) begin
    if (clear) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(job_done);
    end
  end

  // the free entry at the tail takes every offered command, so the write
  // enables do not wait for the handshake, only the count does
  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (room && tail == COUNT_W'(e)) begin
        entries[e] <= push_cmd;
      end else if (job_done && e < QUEUE_DEPTH - 1) begin
        entries[e] <= entries[e + 1];
      end
    end
  end

  // A reissue cancels the data packets of its endpoint that wait here and
  // have not started, because the retry sends them again behind it. A
  // cancelled packet at the head is dropped without a word.
  logic [QUEUE_DEPTH-1:0] cancelled;
  logic [QUEUE_DEPTH-1:0] stale;
  logic started;
  logic skip;

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      stale[e] = cancel & (entries[e].hdr.ptype == PT_DP) & entries[e].hdr.dir
               & (entries[e].hdr.ep_num == cancel_ep) & ~entries[e].reissue;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      cancelled <= '0;
    end else begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (push && tail == COUNT_W'(e)) begin
          cancelled[e] <= 1'b0;
        end else if (job_done && e < QUEUE_DEPTH - 1) begin
          cancelled[e] <= cancelled[e + 1] | stale[e + 1];
        end else if (e != 0 || !(started || start)) begin
          cancelled[e] <= cancelled[e] | stale[e];
        end
      end
    end
  end

  // header word 0 of the head packet
  logic is_dp;
  logic [63:0] word0;
  logic [7:0] words_total;
  logic [2:0] last_bytes_less_one;

  assign is_dp = head.hdr.ptype == PT_DP;
  assign words_total = is_dp ? 8'((12'(head.hdr.length) + 12'd7) >> 3) : 8'd0;
  assign last_bytes_less_one = 3'(head.hdr.length - 1'b1);

  always_comb begin
    word0 = '0;
    word0[4:0] = head.hdr.ptype;
    word0[31:25] = head.hdr.dev_addr;
    word0[39] = head.hdr.dir;
    word0[43:40] = head.hdr.ep_num;
    if (is_dp) begin
      word0[36:32] = head.hdr.seq;
      word0[38] = head.hdr.eob;
      word0[47] = head.hdr.setup;
      word0[63:48] = 16'(head.hdr.length);
    end else begin
      word0[35:32] = head.hdr.subtype;
      word0[38] = head.hdr.rty;
      word0[52:48] = head.hdr.nump;
      word0[57:53] = head.hdr.seq;
    end
  end

  // lane credits: entries reserved here less words the link has taken
  logic [4:0] reserved;
  logic [4:0] popped;
  logic [4:0] used;
  logic header_credit;
  logic read_credit;

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      popped[b] = ^(popped_gray >> b);
    end
  end

  // a packet starts only with room for both header words and its first
  // read, so its header never waits behind its own payload
  assign used = reserved - popped;
  assign header_credit = used <= 5'd13;
  assign read_credit = used <= 5'd15;

  // steps of the head packet: header word 0, header word 1, payload reads.
  // Header words go straight into the lane; reads come back through the
  // return pipeline.
  typedef enum logic [1:0] {
    STEP_HDR0,
    STEP_HDR1,
    STEP_READ
  } step_t;

  typedef struct packed {
    logic valid;
    logic last;
    logic [2:0] bytes_less_one;
  } tag_t;

  tag_t stage [STAGES];
  step_t step;
  logic [7:0] read_index;
  logic reads_left;
  logic lane_empty;
  logic start;
  logic write_hdr1;
  logic reads_done;

  // a packet starts only when every read of the one before has returned,
  // so its header cannot overtake that packet's payload
  always_comb begin
    lane_empty = ~request_held;
    for (int st = 0; st < STAGES; st++) begin
      lane_empty = lane_empty & ~stage[st].valid;
    end
  end

  assign started = step != STEP_HDR0;
  assign skip = job_valid & ~started & cancelled[0];
  assign reads_left = read_index != words_total;
  assign start = job_valid & ~started & ~cancelled[0] & start_allow & header_credit & lane_empty;
  assign write_hdr1 = job_valid & (step == STEP_HDR1);
  assign read_want = job_valid & reads_left & (start | (step != STEP_HDR0)) & (start | read_credit);
  assign read_slot = head.slot;
  assign read_word = read_index[WORD_W-1:0];
  assign read_last = read_index == (words_total - 1'b1);
  assign read_bytes_less_one = read_last ? last_bytes_less_one : 3'd7;
  assign reads_done = ~reads_left | (read_load & read_last);
  assign job_done = (job_valid & started & reads_done) | skip;

  always_ff @(posedge clk) begin
    if (clear) begin
      step <= STEP_HDR0;
      read_index <= '0;
      reserved <= '0;
    end else begin
      reserved <= reserved + (start ? 5'd2 : 5'd0) + 5'(read_load);
      if (read_load) begin
        read_index <= read_index + 1'b1;
      end
      if (start) begin
        step <= STEP_HDR1;
      end else if (write_hdr1) begin
        step <= STEP_READ;
      end
      if (job_done) begin
        step <= STEP_HDR0;
        read_index <= '0;
      end
    end
  end

  // return pipeline of payload reads
  tag_t tag_in;

  always_comb begin
    tag_in = '0;
    if (read_accept) begin
      tag_in.valid = 1'b1;
      tag_in.last = accept_last;
      tag_in.bytes_less_one = accept_bytes_less_one;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int st = 0; st < STAGES; st++) begin
        stage[st] <= '0;
      end
    end else begin
      stage[0] <= tag_in;
      for (int st = 1; st < STAGES; st++) begin
        stage[st] <= stage[st - 1];
      end
    end
  end

  // lane write: a header word, or payload at the end of the pipeline
  tag_t out;

  assign out = stage[STAGES-1];
  assign fifo_valid = start | write_hdr1 | out.valid;

  always_comb begin
    if (start) begin
      fifo_data = {1'b0, 3'd7, word0};
    end else if (write_hdr1) begin
      fifo_data = {words_total == '0, 3'd7, 64'h0};
    end else begin
      fifo_data = {out.last, out.bytes_less_one, read_data};
    end
  end

  assign header_written = start;

  // a taken command whose header is not yet written, from registers only
  assign waiting = count > COUNT_W'(started);

  logic any_stage;

  always_comb begin
    any_stage = 1'b0;
    for (int st = 0; st < STAGES; st++) begin
      any_stage = any_stage | stage[st].valid;
    end
  end

  // slots that the lane may still read: its queued data packets, and the
  // packet started last while its reads return. Every read in flight belongs
  // to that packet, because a packet starts only with the pipeline empty.
  logic [SLOT_W-1:0] reading_slot;

  always_ff @(posedge clk) begin
    if (clear) begin
      reading_slot <= '0;
    end else if (start) begin
      reading_slot <= head.slot;
    end
  end

  always_comb begin
    held_slots = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (COUNT_W'(e) < count && entries[e].hdr.ptype == PT_DP) begin
        held_slots = held_slots | (NUM_SLOTS'(1) << entries[e].slot);
      end
    end
    if (any_stage) begin
      held_slots = held_slots | (NUM_SLOTS'(1) << reading_slot);
    end
  end

  assign idle = ~job_valid & ~any_stage & ~request_held & (used == '0);
  assign busy = job_valid | any_stage;
  assign reads_in_flight = any_stage;

  no_lane_overflow: assert property (@(posedge clk) disable iff (clear !== 1'b0) used <= 5'd16);

  one_write: assert property (@(posedge clk) disable iff (clear !== 1'b0) (start | write_hdr1) |-> !out.valid);

endmodule
