module usbd_trb
  import usbd_pkg::*;
(
  input  logic                   clk,
  input  logic                   test_en,
  input  logic                   rst,
  input  logic [NUM_REGIONS-1:0] region_en,
  output logic [NUM_REGIONS-1:0] wake,

  input  logic                   pf_cmd_valid,
  output logic                   pf_cmd_ready,
  input  pf_cmd_t                pf_cmd,
  output logic                   in_pkt_valid,
  input  logic                   in_pkt_ready,
  output in_pkt_t                in_pkt,
  input  in_note_t               in_note,
  input  logic                   out_pkt_valid,
  output logic                   out_pkt_ready,
  input  out_pkt_t               out_pkt,
  output logic                   out_done_valid,
  input  logic                   out_done_ready,
  output out_done_t              out_done,
  output logic [NUM_EP-1:0]      trb_avail,
  output logic [NUM_EP-1:0][4:0] trb_cached,
  output logic [NUM_EP-1:0][5:0] trb_room,

  input  logic                   evt_txn_valid,
  output logic                   evt_txn_ready,
  input  evt_t                   evt_txn,
  input  logic                   evt_cfg_valid,
  output logic                   evt_cfg_ready,
  input  evt_t                   evt_cfg,

  input  logic                   ring_cfg_valid,
  output logic                   ring_cfg_ready,
  input  ring_cfg_t              ring_cfg,
  input  logic [63:4]            evt_base,
  input  logic [3:0]             evt_size_log2,
  input  logic [15:0]            evt_deq,
  output logic [15:0]            evt_enq,

  output logic                   dma_req_valid,
  input  logic                   dma_req_ready,
  output dma_req_t               dma_req,
  input  logic                   dma_cpl_valid,
  output logic                   dma_cpl_ready,
  input  dma_cpl_t               dma_cpl,
  input  logic                   dma_trb_valid,
  input  logic [127:0]           dma_trb_data
);

  localparam int NUM_OPS = 5;
  localparam logic [2:0] OP_IN = 3'd0;
  localparam logic [2:0] OP_OUT = 3'd1;
  localparam logic [2:0] OP_RING = 3'd2;
  localparam logic [2:0] OP_FETCH = 3'd3;
  localparam logic [2:0] OP_EVENT = 3'd4;

  localparam logic [3:0] SEQ_IDLE = 4'd0;
  localparam logic [3:0] SEQ_READ = 4'd1;
  localparam logic [3:0] SEQ_DECIDE = 4'd2;
  localparam logic [3:0] SEQ_WAIT1 = 4'd3;
  localparam logic [3:0] SEQ_WAIT2 = 4'd4;
  localparam logic [3:0] SEQ_TRB = 4'd5;
  localparam logic [3:0] SEQ_CALC = 4'd6;
  localparam logic [3:0] SEQ_WRITE = 4'd7;
  localparam logic [3:0] SEQ_FETCH = 4'd8;

  localparam logic [10:0] MAX_PACKET = 11'd1024;

  logic txn_on;
  logic dma_on;

  assign txn_on = region_en[REG_TXN];
  assign dma_on = region_en[REG_DMA];

  // input registers
  // A ring command is read at the port and answered with a one-cycle ready
  // once the sequencer has applied it. OUT packets wait in a parking area
  // for their contexts' TRBs, behind a register of their own. A flush on the
  // OUT packet port takes no place there, so it leaves the register even
  // when the area is full.

  logic                pf_full;
  logic [CTX_W-1:0]    pf_ctx;
  logic [SLOT_W-1:0]   pf_slot;
  logic                pf_take;
  logic                out_take;
  logic                ring_ready_q;
  logic                ring_pop;
  logic                pf_accept;
  logic                out_accept;
  logic                opk_valid;
  out_pkt_t            opk_q;
  logic                opk_done;
  logic                opk_stale;
  logic                ring_accept;
  logic                park_ready;

  logic slot_held;

  assign pf_accept = pf_cmd_valid & ~pf_full & ~slot_held & txn_on;
  assign out_accept = out_pkt_valid & out_pkt_ready & txn_on;
  assign opk_done = opk_valid & (park_ready | opk_q.flush);
  assign out_pkt_ready = ~opk_valid | opk_done;
  assign ring_accept = ring_cfg_valid & ring_ready_q & txn_on;

  always_ff @(posedge clk) begin
    if (rst) begin
      pf_full <= 1'b0;
      ring_ready_q <= 1'b0;
      opk_valid <= 1'b0;
    end else begin
      if (out_accept) begin
        opk_valid <= 1'b1;
      end else if (opk_done) begin
        opk_valid <= 1'b0;
      end
      if (pf_accept) begin
        pf_full <= 1'b1;
      end else if (pf_take) begin
        pf_full <= 1'b0;
      end
      if (ring_pop) begin
        ring_ready_q <= 1'b1;
      end else if (ring_accept) begin
        ring_ready_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pf_accept) begin
      pf_ctx <= pf_cmd.ctx;
      pf_slot <= pf_cmd.slot;
    end
  end

  // a slot comes back for a prefetch only once its last packet's record has
  // left the acknowledgement lists
  assign pf_cmd_ready = ~pf_full & ~slot_held;
  assign ring_cfg_ready = ring_ready_q;

  // context state

  logic [NUM_EP-1:0] ring_en;
  logic [63:4]       ring_base     [NUM_EP];
  logic [3:0]        ring_size     [NUM_EP];
  logic [11:0]       ring_enq      [NUM_EP];
  logic [11:0]       ring_fetch    [NUM_EP];
  logic [11:0]       ring_deq      [NUM_EP];
  logic [23:0]       ring_progress [NUM_EP];
  logic [4:0]        ring_cached   [NUM_EP];
  logic [5:0]        head_packets  [NUM_EP];
  logic [2:0]        out_queued    [NUM_EP];
  logic [NUM_EP-1:0] fetch_busy;
  logic [NUM_EP-1:0] fetch_error;
  logic [NUM_EP-1:0] disable_pending;
  logic [NUM_EP-1:0] error_pending;

  // sequencer registers

  logic [3:0]        seq_state;
  logic [2:0]        seq_op;
  logic [2:0]        seq_last_op;
  logic [CTX_W-1:0]  seq_ctx;
  logic [SLOT_W-1:0] seq_slot;
  logic [LEN_W-1:0]  seq_len;
  logic              seq_stale;
  logic              seq_no_trb;

  logic              read_en;
  logic [63:4]       read_base;
  logic [11:0]       read_mask;
  logic [11:0]       read_enq;
  logic [11:0]       read_fetch;
  logic [11:0]       read_deq;
  logic [23:0]       read_progress;
  logic [4:0]        read_cached;
  logic              read_fetch_busy;
  logic              read_fetch_error;
  logic              read_disable_pending;
  logic              read_error_pending;

  logic [63:0]       trb_addr;
  logic [23:0]       trb_remain;
  logic              trb_ioc;

  logic [LEN_W-1:0]  calc_len;
  logic              calc_last;
  logic              calc_partial;
  logic [23:0]       calc_progress;
  logic [11:0]       calc_deq_next;

  logic              fetch_ok;
  logic [63:4]       fetch_addr;
  logic [4:0]        fetch_room;
  logic [4:0]        fetch_avail;
  logic [4:0]        fetch_to_end;
  logic [4:0]        fetch_to_line;
  logic [4:0]        fetch_count;

  // parking area for OUT packets
  // The area holds every OUT packet that has a slot and is not yet bound to
  // a TRB (at most 13, the most that one direction's classes can hold) and
  // every zero-length one, of which u_txn admits at most 3, so it is never
  // full when a packet comes.
  localparam int PARK_DEPTH = 16;
  localparam int PARK_INDEX_W = $clog2(PARK_DEPTH);

  logic                    park_valid;
  logic [PARK_INDEX_W-1:0] park_index;
  logic [CTX_W-1:0]        park_ctx;
  logic [SLOT_W-1:0]       park_slot;
  logic [LEN_W-1:0]        park_len;
  logic [PARK_DEPTH-1:0]   park_stale_bits;
  logic                    park_busy;
  logic [PARK_INDEX_W-1:0] seq_park_index;
  logic [NUM_EP-1:0]       trb_wait;
  logic                    out_flush;
  logic                    push_stale;
  logic                    ring_disable_now;

  // A packet that reaches a disabled ring is stale, and so is every packet
  // of a context that its ring's disable or a flush finds parked. A stale
  // packet is answered with an error and no DMA, even once a new ring has
  // TRBs.
  always_ff @(posedge clk) begin
    if (out_accept) begin
      opk_q <= out_pkt;
      opk_stale <= ~ring_en[out_pkt.ctx] | (ring_disable_now & (seq_ctx == out_pkt.ctx));
    end else if (push_stale) begin
      opk_stale <= 1'b1;
    end
  end

  assign out_flush = opk_done & opk_q.flush;
  assign push_stale = opk_stale | (ring_disable_now & (seq_ctx == opk_q.ctx));

  usbd_trb_park #(
    .DEPTH (PARK_DEPTH)
  ) u_park (
    .clk         (clk),
    .rst         (rst),
    .push_valid  (opk_done & ~opk_q.flush),
    .push_ctx    (opk_q.ctx),
    .push_slot   (opk_q.slot),
    .push_len    (opk_q.len),
    .push_stale  (push_stale),
    .push_ready  (park_ready),
    .drop_valid  (ring_disable_now),
    .drop_ctx    (seq_ctx),
    .flush_valid (out_flush),
    .flush_ctx   (opk_q.ctx),
    .hold        (trb_wait),
    .pick_valid  (park_valid),
    .pick_index  (park_index),
    .pick_ctx    (park_ctx),
    .pick_slot   (park_slot),
    .pick_len    (park_len),
    .stale       (park_stale_bits),
    .take_valid  (out_take),
    .take_index  (seq_park_index),
    .busy        (park_busy)
  );

  // candidates for the next operation

  logic              in_push_room;
  logic              out_push_room;
  logic              load_room;
  logic [NUM_EP-1:0] fetch_need;
  logic [CTX_W-1:0]  fetch_last;
  logic [CTX_W-1:0]  fetch_pick;
  logic [CTX_W-1:0]  event_pick;
  logic [NUM_OPS-1:0] op_cand;
  logic [NUM_EP-1:0] inflight;
  logic [NUM_EP-1:0] event_ready;
  logic [NUM_EP-1:0] in_inflight;
  logic [NUM_EP-1:0] out_inflight;

  assign inflight = in_inflight | out_inflight;

  // a disable event waits until the context's issued work has completed
  assign event_ready = (disable_pending & ~inflight) | error_pending;
  logic [2:0]        op_pick;
  logic              op_found;

  assign op_cand[OP_IN] = pf_full & in_push_room;
  assign op_cand[OP_OUT] = park_valid & out_push_room;
  assign op_cand[OP_RING] = ring_cfg_valid & ~ring_ready_q;
  assign op_cand[OP_FETCH] = (fetch_need != '0) & load_room;
  assign op_cand[OP_EVENT] = event_ready != '0;

  // round robin, lowest candidate above the last one served first
  logic [NUM_OPS-1:0] op_above;
  logic [NUM_OPS-1:0] op_choice;
  logic [NUM_EP-1:0]  fetch_above;
  logic [NUM_EP-1:0]  fetch_choice;

  assign op_above = op_cand & ~((NUM_OPS'(2) << seq_last_op) - NUM_OPS'(1));
  assign op_choice = (op_above != '0) ? op_above : op_cand;
  assign op_found = op_cand != '0;

  always_comb begin
    op_pick = OP_IN;
    for (int i = NUM_OPS - 1; i >= 0; i--) begin
      if (op_choice[i]) begin
        op_pick = 3'(i);
      end
    end
  end

  assign fetch_above = fetch_need & ~((NUM_EP'(2) << fetch_last) - NUM_EP'(1));
  assign fetch_choice = (fetch_above != '0) ? fetch_above : fetch_need;

  always_comb begin
    fetch_pick = '0;
    for (int i = NUM_EP - 1; i >= 0; i--) begin
      if (fetch_choice[i]) begin
        fetch_pick = CTX_W'(i);
      end
    end
  end

  always_comb begin
    logic found;
    found = 1'b0;
    event_pick = '0;
    for (int c = 0; c < NUM_EP; c++) begin
      if (!found && event_ready[c]) begin
        found = 1'b1;
        event_pick = CTX_W'(c);
      end
    end
  end


  // decisions of the decide stage

  logic seq_decide;
  logic io_op;
  logic have_trb;
  logic use_trb;
  logic cache_busy;
  logic cache_read;
  logic ring_config_now;
  logic ring_doorbell_now;
  logic seq_dma_want;
  logic seq_dma_grant;
  logic io_dma;
  logic seq_event_req;
  logic seq_event_grant;
  logic io_write;
  logic io_push;
  logic out_parked;
  logic fetch_write;

  assign seq_decide = seq_state == SEQ_DECIDE;
  assign io_op = (seq_op == OP_IN) | (seq_op == OP_OUT);
  assign have_trb = read_en & (read_cached != '0);
  assign use_trb = have_trb & ~((seq_op == OP_OUT) & seq_stale);
  assign cache_read = seq_decide & io_op & use_trb & ~cache_busy;

  // a configuration over a live ring first disables it, and a
  // configuration waits until the context's disable event is written
  assign ring_disable_now = seq_decide & (seq_op == OP_RING) & read_en
                          & ((ring_cfg.op == RINGOP_DISABLE) | (ring_cfg.op == RINGOP_CONFIG));
  assign ring_config_now = seq_decide & (seq_op == OP_RING) & ~read_en
                         & (ring_cfg.op == RINGOP_CONFIG) & ~read_disable_pending;
  assign ring_doorbell_now = seq_decide & (seq_op == OP_RING) & read_en
                           & (ring_cfg.op == RINGOP_DOORBELL);
  assign ring_pop = seq_decide & (seq_op == OP_RING)
                  & ((ring_cfg.op != RINGOP_CONFIG) | ring_config_now);

  logic ack_ctx_busy;

  assign seq_event_req = seq_decide & (seq_op == OP_EVENT)
                       & ((read_disable_pending & ~ack_ctx_busy) | read_error_pending);
  // a packet or TRB read leaves in the cycle that it takes the dma port
  assign io_dma = ~seq_no_trb & (calc_len != '0);
  assign seq_dma_want = ((seq_state == SEQ_WRITE) & io_op & io_dma)
                      | ((seq_state == SEQ_FETCH) & fetch_ok);
  assign io_push = (seq_state == SEQ_WRITE) & io_op & (~io_dma | seq_dma_grant);
  assign io_write = io_push & ~seq_no_trb;
  assign pf_take = io_push & (seq_op == OP_IN);
  assign out_take = io_push & (seq_op == OP_OUT);

  // an OUT packet goes back to waiting when its live ring has no TRB, and
  // an IN prefetch without a TRB or a stale OUT packet is answered at once
  // with an error
  assign out_parked = seq_decide & (seq_op == OP_OUT) & read_en & ~have_trb & ~seq_stale;
  assign fetch_write = (seq_state == SEQ_FETCH) & fetch_ok & seq_dma_grant;

  // sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_state <= SEQ_IDLE;
      seq_op <= OP_IN;
      seq_last_op <= OP_EVENT;
      seq_ctx <= '0;
      seq_slot <= '0;
      seq_len <= '0;
      seq_stale <= 1'b0;
      seq_no_trb <= 1'b0;
      seq_park_index <= '0;
      fetch_last <= '0;
    end else begin
      case (seq_state)
        SEQ_IDLE: begin
          if (op_found) begin
            seq_state <= SEQ_READ;
            seq_op <= op_pick;
            seq_last_op <= op_pick;
            case (op_pick)
              OP_IN: begin
                seq_ctx <= pf_ctx;
                seq_slot <= pf_slot;
                seq_len <= '0;
              end
              OP_OUT: begin
                seq_ctx <= park_ctx;
                seq_slot <= park_slot;
                seq_len <= park_len;
                seq_park_index <= park_index;
              end
              OP_RING: begin
                seq_ctx <= ring_cfg.ctx;
              end
              OP_FETCH: begin
                seq_ctx <= fetch_pick;
                fetch_last <= fetch_pick;
              end
              default: begin
                seq_ctx <= event_pick;
              end
            endcase
          end
        end
        // the packet in hand is read as stale one cycle after its pick, so
        // that a flush up to the decision still reaches it
        SEQ_READ: begin
          seq_state <= SEQ_DECIDE;
          seq_stale <= park_stale_bits[seq_park_index] | (out_flush & (opk_q.ctx == seq_ctx));
        end
        SEQ_DECIDE: begin
          if (io_op) begin
            seq_no_trb <= ~use_trb;
            if (out_parked) begin
              seq_state <= SEQ_IDLE;
            end else if (!use_trb) begin
              seq_state <= SEQ_WRITE;
            end else if (cache_read) begin
              seq_state <= SEQ_WAIT1;
            end
          end else if (seq_op == OP_FETCH) begin
            seq_state <= SEQ_FETCH;
          end else begin
            seq_state <= SEQ_IDLE;
          end
        end
        SEQ_WAIT1: begin
          seq_state <= SEQ_WAIT2;
        end
        SEQ_WAIT2: begin
          seq_state <= SEQ_TRB;
        end
        SEQ_TRB: begin
          seq_state <= SEQ_CALC;
        end
        SEQ_CALC: begin
          seq_state <= SEQ_WRITE;
        end
        SEQ_WRITE: begin
          if (io_push) begin
            seq_state <= SEQ_IDLE;
          end
        end
        SEQ_FETCH: begin
          if (fetch_write || !fetch_ok) begin
            seq_state <= SEQ_IDLE;
          end
        end
        default: begin
          seq_state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // context read
  always_ff @(posedge clk) begin
    if (seq_state == SEQ_READ) begin
      read_en <= ring_en[seq_ctx];
      read_base <= ring_base[seq_ctx];
      read_mask <= ~(12'hfff << ring_size[seq_ctx]);
      read_enq <= ring_enq[seq_ctx];
      read_fetch <= ring_fetch[seq_ctx];
      read_deq <= ring_deq[seq_ctx];
      read_progress <= ring_progress[seq_ctx];
      read_cached <= ring_cached[seq_ctx];
      read_fetch_busy <= fetch_busy[seq_ctx];
      read_fetch_error <= fetch_error[seq_ctx];
      read_disable_pending <= disable_pending[seq_ctx];
      read_error_pending <= error_pending[seq_ctx];
    end
  end

  // TRB cache, one port shared by read data beats and sequencer reads

  logic         load_write;
  logic [7:0]   load_row;
  logic         beat_valid;
  logic [127:0] cache_rdata;

  assign beat_valid = dma_trb_valid & dma_on & txn_on;
  assign cache_busy = load_write;

  usbd_sram_256x128 u_cache (
    .clk     (clk),
    .test_en (test_en),
    .ce      (load_write | cache_read),
    .we      (load_write),
    .addr    (load_write ? load_row : {seq_ctx, read_deq[3:0]}),
    .wdata   (dma_trb_data),
    .rdata   (cache_rdata)
  );

  // packet arithmetic
  always_ff @(posedge clk) begin
    if (seq_state == SEQ_TRB) begin
      trb_addr <= cache_rdata[63:0] + {40'd0, read_progress};
      trb_remain <= cache_rdata[87:64] - read_progress;
      trb_ioc <= cache_rdata[96];
    end
  end

  logic remain_small;
  logic remain_over;
  logic out_clip;
  logic out_equal;
  logic out_short;
  logic [LEN_W-1:0] next_len;

  assign remain_small = trb_remain[23:11] == '0;
  assign remain_over = ~remain_small | (trb_remain[10:0] > MAX_PACKET);
  assign out_clip = remain_small & (seq_len > trb_remain[10:0]);
  assign out_equal = remain_small & (seq_len == trb_remain[10:0]);
  assign out_short = seq_len < MAX_PACKET;

  always_comb begin
    if (seq_op == OP_IN) begin
      next_len = remain_over ? MAX_PACKET : trb_remain[10:0];
    end else begin
      next_len = out_clip ? trb_remain[10:0] : seq_len;
    end
  end

  always_ff @(posedge clk) begin
    if (seq_state == SEQ_CALC) begin
      calc_len <= next_len;
      calc_progress <= read_progress + {13'd0, next_len};
      calc_deq_next <= (read_deq + 12'd1) & read_mask;
      if (seq_op == OP_IN) begin
        calc_last <= ~remain_over;
        calc_partial <= 1'b0;
      end else begin
        calc_last <= out_clip | out_short | out_equal;
        calc_partial <= out_short & ~out_clip & ~out_equal;
      end
    end
  end

  // TRB read sizing: free cache rows, TRBs posted, ring end, 256-byte line
  logic [11:0] fetch_posted;
  logic [11:0] fetch_left;
  logic [3:0]  fetch_line;

  assign fetch_posted = (read_enq - read_fetch) & read_mask;
  assign fetch_left = read_mask - read_fetch;
  assign fetch_line = read_base[7:4] + read_fetch[3:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_ok <= 1'b0;
    end else if (seq_decide) begin
      fetch_ok <= (seq_op == OP_FETCH) & read_en & ~read_fetch_busy & ~read_fetch_error
                & (read_fetch != read_enq) & (read_cached != 5'd16);
    end
  end

  always_ff @(posedge clk) begin
    if (seq_decide) begin
      fetch_addr <= read_base + {48'd0, read_fetch};
      fetch_room <= 5'd16 - read_cached;
      fetch_avail <= (fetch_posted[11:4] != '0) ? 5'd16 : {1'b0, fetch_posted[3:0]};
      fetch_to_end <= ((fetch_left[11:4] != '0) || (fetch_left[3:0] == 4'hf))
                    ? 5'd16 : {1'b0, fetch_left[3:0]} + 5'd1;
      fetch_to_line <= 5'd16 - {1'b0, fetch_line};
    end
  end

  logic [4:0] count_a;
  logic [4:0] count_b;

  assign count_a = (fetch_room < fetch_avail) ? fetch_room : fetch_avail;
  assign count_b = (fetch_to_end < fetch_to_line) ? fetch_to_end : fetch_to_line;
  assign fetch_count = (count_a < count_b) ? count_a : count_b;

  // completions, taken every cycle

  logic       cpl_ready_q;
  logic       cpl_valid_q;
  logic [1:0] cpl_op_q;
  logic       cpl_error_q;
  logic       cpl_cut_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_ready_q <= 1'b0;
      cpl_valid_q <= 1'b0;
      cpl_op_q <= '0;
      cpl_error_q <= 1'b0;
      cpl_cut_q <= 1'b0;
    end else begin
      cpl_ready_q <= 1'b1;
      cpl_valid_q <= dma_cpl_valid & cpl_ready_q & dma_on & txn_on;
      cpl_op_q <= dma_cpl.op;
      cpl_error_q <= dma_cpl.error;
      cpl_cut_q <= dma_cpl.cut;
    end
  end

  assign dma_cpl_ready = cpl_ready_q;

  // TRB reads in flight

  logic             done_valid;
  logic [CTX_W-1:0] done_ctx;
  logic [4:0]       done_count;
  logic [11:0]      done_fetch_next;
  logic             done_error;
  logic             load_busy;

  usbd_trb_load u_load (
    .clk             (clk),
    .rst             (rst),
    .push_valid      (fetch_write),
    .push_ctx        (seq_ctx),
    .push_entry      (read_fetch[3:0]),
    .push_count      (fetch_count),
    .push_fetch_next ((read_fetch + {7'd0, fetch_count}) & read_mask),
    .push_room       (load_room),
    .beat_valid      (beat_valid),
    .cache_write     (load_write),
    .cache_row       (load_row),
    .cpl_valid       (cpl_valid_q && cpl_op_q == DMA_TRB_READ),
    .cpl_error       (cpl_error_q),
    .done_valid      (done_valid),
    .done_ctx        (done_ctx),
    .done_count      (done_count),
    .done_fetch_next (done_fetch_next),
    .done_error      (done_error),
    .drop_valid      (ring_disable_now),
    .drop_ctx        (seq_ctx),
    .busy            (load_busy)
  );

  // context updates
  always_ff @(posedge clk) begin
    if (seq_state == SEQ_DECIDE && ring_config_now) begin
      ring_base[seq_ctx] <= ring_cfg.base;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_en <= '0;
      fetch_busy <= '0;
      fetch_error <= '0;
      disable_pending <= '0;
      error_pending <= '0;
      for (int c = 0; c < NUM_EP; c++) begin
        ring_size[c] <= 4'd4;
        ring_enq[c] <= '0;
        ring_fetch[c] <= '0;
        ring_deq[c] <= '0;
        ring_progress[c] <= '0;
        ring_cached[c] <= '0;
      end
    end else begin
      // sequencer writes
      if (ring_disable_now) begin
        ring_en[seq_ctx] <= 1'b0;
        fetch_busy[seq_ctx] <= 1'b0;
        fetch_error[seq_ctx] <= 1'b0;
        error_pending[seq_ctx] <= 1'b0;
        disable_pending[seq_ctx] <= 1'b1;
      end
      if (ring_config_now) begin
        ring_en[seq_ctx] <= 1'b1;
        ring_size[seq_ctx] <= ring_cfg.size_log2;
        ring_enq[seq_ctx] <= '0;
        ring_fetch[seq_ctx] <= '0;
        ring_deq[seq_ctx] <= '0;
        ring_progress[seq_ctx] <= '0;
        fetch_busy[seq_ctx] <= 1'b0;
        fetch_error[seq_ctx] <= 1'b0;
        error_pending[seq_ctx] <= 1'b0;
        disable_pending[seq_ctx] <= 1'b0;
      end
      if (ring_doorbell_now) begin
        ring_enq[seq_ctx] <= ring_cfg.enq[11:0] & read_mask;
        fetch_error[seq_ctx] <= 1'b0;
      end
      if (seq_event_grant) begin
        if (read_disable_pending) begin
          disable_pending[seq_ctx] <= 1'b0;
        end else begin
          error_pending[seq_ctx] <= 1'b0;
        end
      end
      if (fetch_write) begin
        fetch_busy[seq_ctx] <= 1'b1;
      end
      if (io_write) begin
        if (calc_last) begin
          ring_progress[seq_ctx] <= '0;
          ring_deq[seq_ctx] <= calc_deq_next;
        end else begin
          ring_progress[seq_ctx] <= calc_progress;
        end
      end

      // TRB read completions
      if (done_valid) begin
        fetch_busy[done_ctx] <= 1'b0;
        if (done_error) begin
          fetch_error[done_ctx] <= 1'b1;
          error_pending[done_ctx] <= 1'b1;
        end else begin
          ring_fetch[done_ctx] <= done_fetch_next;
        end
      end

      // cached TRB counts
      for (int c = 0; c < NUM_EP; c++) begin
        if ((ring_disable_now || ring_config_now) && seq_ctx == CTX_W'(c)) begin
          ring_cached[c] <= '0;
        end else begin
          ring_cached[c] <= ring_cached[c]
                          + ((done_valid && !done_error && done_ctx == CTX_W'(c)) ? done_count : 5'd0)
                          - 5'((io_write && calc_last && seq_ctx == CTX_W'(c)) ? 1 : 0);
        end
      end
    end
  end

  // Full-size OUT packets that the head TRB takes from its progress on. The
  // figure is known once the TRB is loaded into an empty cache or a packet
  // has been written into it; until then the TRB counts for one packet.
  function automatic logic [5:0] packets_in(input logic [23:0] bytes);
    logic [14:0] whole;
    whole = {1'b0, bytes[23:10]} + 15'(bytes[9:0] != '0);
    return (whole == '0) ? 6'd1 : (whole > 15'd63) ? 6'd63 : 6'(whole);
  endfunction

  logic [23:0] remain_after;

  assign remain_after = trb_remain - {13'd0, calc_len};

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < NUM_EP; c++) begin
        head_packets[c] <= 6'd1;
      end
    end else begin
      for (int c = 0; c < NUM_EP; c++) begin
        if ((ring_disable_now || ring_config_now) && seq_ctx == CTX_W'(c)) begin
          head_packets[c] <= 6'd1;
        end else if (io_write && seq_ctx == CTX_W'(c)) begin
          head_packets[c] <= calc_last ? 6'd1 : packets_in(remain_after);
        end else if (load_write && load_row[7:4] == CTX_W'(c) && ring_cached[c] == '0
                     && load_row[3:0] == ring_deq[c][3:0]) begin
          head_packets[c] <= packets_in(dma_trb_data[87:64]);
        end
      end
    end
  end

  // OUT packets from the sequencer to their answer's handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < NUM_EP; c++) begin
        out_queued[c] <= '0;
      end
    end else begin
      for (int c = 0; c < NUM_EP; c++) begin
        out_queued[c] <= out_queued[c]
                       + 3'(io_push && seq_op == OP_OUT && seq_ctx == CTX_W'(c))
                       - 3'(out_ans_taken && out_done.ctx == CTX_W'(c));
      end
    end
  end

  // fetch candidates and rings without a TRB, one cycle behind the state
  // and checked again on read
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_need <= '0;
      trb_wait <= '0;
    end else begin
      for (int c = 0; c < NUM_EP; c++) begin
        fetch_need[c] <= ring_en[c] & ~fetch_busy[c] & ~fetch_error[c]
                       & (ring_fetch[c] != ring_enq[c]) & (ring_cached[c] != 5'd16);
        trb_wait[c] <= ring_en[c] & (ring_cached[c] == '0);
      end
    end
  end

  // IN and OUT packet queues

  logic             in_evt_valid;
  logic             in_evt_grant;
  logic [CTX_W-1:0] in_evt_ctx;
  logic [3:0]       in_evt_status;
  logic [11:0]      in_evt_index;
  logic [23:0]      in_evt_bytes;
  logic             in_busy;
  logic             in_ans_error;
  logic             in_ans_taken;

  logic             out_evt_valid;
  logic             out_evt_grant;
  logic [CTX_W-1:0] out_evt_ctx;
  logic [3:0]       out_evt_status;
  logic [11:0]      out_evt_index;
  logic [23:0]      out_evt_bytes;
  logic             out_busy;
  logic             out_ans_error;
  logic             out_ans_cut;
  logic [LEN_W-1:0] out_ans_len;
  logic             out_ans_taken;

  assign in_ans_taken = in_pkt_valid & in_pkt_ready & txn_on;
  assign out_ans_taken = out_done_valid & out_done_ready & txn_on;

  usbd_trb_queue u_in_queue (
    .clk          (clk),
    .rst          (rst),
    .push_valid   (io_push && seq_op == OP_IN),
    .push_ctx     (seq_ctx),
    .push_slot    (seq_slot),
    .push_len     (seq_no_trb ? '0 : calc_len),
    .push_dma     (io_dma),
    .push_error   (seq_no_trb),
    .push_last    (1'b0),
    .push_ioc     (1'b0),
    .push_partial (1'b0),
    .push_index   (read_deq),
    .push_bytes   (calc_progress),
    .push_room    (in_push_room),
    .forget_valid (ring_config_now),
    .forget_ctx   (seq_ctx),
    .cpl_valid    (cpl_valid_q && cpl_op_q == DMA_PAYLOAD_READ),
    .cpl_error    (cpl_error_q),
    .cpl_cut      (cpl_cut_q),
    .ans_valid    (in_pkt_valid),
    .ans_taken    (in_ans_taken),
    .ans_ctx      (in_pkt.ctx),
    .ans_slot     (in_pkt.slot),
    .ans_len      (in_pkt.len),
    .ans_error    (in_ans_error),
    .ans_cut      (in_pkt.cut),
    .evt_valid    (),
    .evt_grant    (1'b0),
    .evt_ctx      (),
    .evt_status   (),
    .evt_index    (),
    .evt_bytes    (),
    .inflight     (in_inflight),
    .busy         (in_busy)
  );

  assign in_pkt.error = in_ans_error;

  // IN TRB completions follow the host's acknowledgements
  logic       ack_listed;
  logic [11:0] ack_index;
  logic [13:0] ack_before;
  logic       ack_broken;
  logic [13:0] ack_broken_before;
  logic       ack_busy;

  usbd_trb_ack u_ack (
    .clk          (clk),
    .rst          (rst),
    .push_valid   (io_write && seq_op == OP_IN),
    .push_ctx     (seq_ctx),
    .push_slot    (seq_slot),
    .push_len     (calc_len),
    .push_last    (calc_last),
    .push_ioc     (trb_ioc),
    .push_index   (read_deq),
    .push_before  (read_progress[23:10]),
    .note         (in_note),
    .config_valid (ring_config_now),
    .config_ctx   (seq_ctx),
    .remove_valid (seq_event_grant && read_disable_pending),
    .remove_ctx   (seq_ctx),
    .slot_probe   (pf_cmd.slot),
    .slot_held    (slot_held),
    .ctx_probe    (seq_ctx),
    .ctx_busy     (ack_ctx_busy),
    .ctx_listed   (ack_listed),
    .ctx_index    (ack_index),
    .ctx_before   (ack_before),
    .ctx_broken   (ack_broken),
    .ctx_broken_before (ack_broken_before),
    .evt_valid    (in_evt_valid),
    .evt_grant    (in_evt_grant),
    .evt_ctx      (in_evt_ctx),
    .evt_status   (in_evt_status),
    .evt_index    (in_evt_index),
    .evt_bytes    (in_evt_bytes),
    .busy         (ack_busy)
  );

  // the answer carries the packet's length as received, which tells u_txn
  // whether the packet holds a slot
  usbd_trb_queue u_out_queue (
    .clk          (clk),
    .rst          (rst),
    .push_valid   (io_push && seq_op == OP_OUT),
    .push_ctx     (seq_ctx),
    .push_slot    (seq_slot),
    .push_len     (seq_len),
    .push_dma     (io_dma),
    .push_error   (seq_no_trb),
    .push_last    (~seq_no_trb & calc_last),
    .push_ioc     (trb_ioc),
    .push_partial (calc_partial),
    .push_index   (read_deq),
    .push_bytes   (calc_progress),
    .push_room    (out_push_room),
    .forget_valid (ring_config_now),
    .forget_ctx   (seq_ctx),
    .cpl_valid    (cpl_valid_q && cpl_op_q == DMA_PAYLOAD_WRITE),
    .cpl_error    (cpl_error_q),
    .cpl_cut      (cpl_cut_q),
    .ans_valid    (out_done_valid),
    .ans_taken    (out_ans_taken),
    .ans_ctx      (out_done.ctx),
    .ans_slot     (out_done.slot),
    .ans_len      (out_ans_len),
    .ans_error    (out_ans_error),
    .ans_cut      (out_ans_cut),
    .evt_valid    (out_evt_valid),
    .evt_grant    (out_evt_grant),
    .evt_ctx      (out_evt_ctx),
    .evt_status   (out_evt_status),
    .evt_index    (out_evt_index),
    .evt_bytes    (out_evt_bytes),
    .inflight     (out_inflight),
    .busy         (out_busy)
  );

  assign out_done.error = out_ans_error;
  assign out_done.empty = out_ans_len == '0;

  // own events: TRB completions, disable and TRB read failures

  logic        own_valid;
  logic        own_ready;
  logic [7:0]  own_type;
  logic [CTX_W-1:0] own_ctx;
  logic [3:0]  own_status;
  logic [11:0] own_index;
  logic [23:0] own_bytes;
  logic [1:0]  own_last;
  logic [2:0]  own_request;
  logic [2:0]  own_grant;
  evt_t        own_evt;

  assign own_request = {seq_event_req, out_evt_valid, in_evt_valid};

  logic [2:0] own_above;
  logic [2:0] own_choice;

  assign own_above = own_request & ~((3'd2 << own_last) - 3'd1);
  assign own_choice = (own_above != '0) ? own_above : own_request;

  always_comb begin
    own_grant = '0;
    if (!own_valid) begin
      if (own_choice[0]) begin
        own_grant[0] = 1'b1;
      end else if (own_choice[1]) begin
        own_grant[1] = 1'b1;
      end else if (own_choice[2]) begin
        own_grant[2] = 1'b1;
      end
    end
  end

  assign in_evt_grant = own_grant[0];
  assign out_evt_grant = own_grant[1];
  assign seq_event_grant = own_grant[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      own_valid <= 1'b0;
      own_last <= 2'd2;
      own_type <= '0;
      own_ctx <= '0;
      own_status <= '0;
      own_index <= '0;
      own_bytes <= '0;
    end else begin
      if (own_grant != '0) begin
        own_valid <= 1'b1;
      end else if (own_ready) begin
        own_valid <= 1'b0;
      end
      if (own_grant[0]) begin
        own_last <= 2'd0;
        own_type <= EVT_TRB_COMPLETE;
        own_ctx <= in_evt_ctx;
        own_status <= in_evt_status;
        own_index <= in_evt_index;
        own_bytes <= in_evt_bytes;
      end else if (own_grant[1]) begin
        own_last <= 2'd1;
        own_type <= EVT_TRB_COMPLETE;
        own_ctx <= out_evt_ctx;
        own_status <= out_evt_status;
        own_index <= out_evt_index;
        own_bytes <= out_evt_bytes;
      end else if (own_grant[2]) begin
        own_last <= 2'd2;
        own_ctx <= seq_ctx;
        if (read_disable_pending) begin
          own_type <= EVT_TRB_COMPLETE;
          own_status <= EST_DISABLED;
          own_index <= ack_listed ? ack_index : read_deq;
          if (ack_broken) begin
            own_bytes <= {ack_broken_before, 10'd0};
          end else if (ack_listed) begin
            own_bytes <= {ack_before, 10'd0};
          end else begin
            own_bytes <= read_progress;
          end
        end else begin
          own_type <= EVT_EP_ERROR;
          own_status <= EST_DMA_ERROR;
          own_index <= read_fetch;
          own_bytes <= '0;
        end
      end
    end
  end

  assign own_evt = {72'd0, own_bytes, 4'd0, own_index, own_status, own_ctx, own_type};

  // event ring writer

  logic         evt_req_valid;
  logic [63:0]  evt_req_addr;
  logic [127:0] evt_req_data;
  logic         evt_req_take;
  logic         evt_req_accepted;
  logic         evt_busy;

  usbd_trb_event u_event (
    .clk           (clk),
    .rst           (rst),
    .region_en     (region_en),
    .evt_txn_valid (evt_txn_valid),
    .evt_txn_ready (evt_txn_ready),
    .evt_txn       (evt_txn),
    .evt_cfg_valid (evt_cfg_valid),
    .evt_cfg_ready (evt_cfg_ready),
    .evt_cfg       (evt_cfg),
    .own_valid     (own_valid),
    .own_ready     (own_ready),
    .own_evt       (own_evt),
    .evt_base      (evt_base),
    .evt_size_log2 (evt_size_log2),
    .evt_deq       (evt_deq),
    .evt_enq       (evt_enq),
    .req_valid     (evt_req_valid),
    .req_addr      (evt_req_addr),
    .req_data      (evt_req_data),
    .req_take      (evt_req_take),
    .req_accepted  (evt_req_accepted),
    .cpl_valid     (cpl_valid_q && cpl_op_q == DMA_EVENT_WRITE),
    .busy          (evt_busy)
  );

  // dma port register, shared in turn by the sequencer and the event writer
  // It is loaded only when empty, so the ready from the dma drives no logic
  // beyond the valid.
  logic              dma_valid_q;
  logic              dma_accept;
  logic              dma_free;
  logic              event_last;
  logic [1:0]        dma_op_q;
  logic [CTX_W-1:0]  dma_ctx_q;
  logic [SLOT_W-1:0] dma_slot_q;
  logic [63:4]       dma_addr_q;
  logic [LEN_W-1:0]  dma_len_q;

  assign dma_accept = dma_valid_q & dma_req_ready & txn_on & dma_on;
  assign dma_free = ~dma_valid_q;
  assign seq_dma_grant = dma_free & seq_dma_want & (~evt_req_valid | event_last);
  assign evt_req_take = dma_free & evt_req_valid & (~seq_dma_want | ~event_last);
  assign evt_req_accepted = dma_accept & (dma_op_q == DMA_EVENT_WRITE);

  always_ff @(posedge clk) begin
    if (rst) begin
      dma_valid_q <= 1'b0;
      event_last <= 1'b0;
      dma_op_q <= '0;
      dma_ctx_q <= '0;
      dma_slot_q <= '0;
      dma_len_q <= '0;
    end else begin
      if (seq_dma_grant) begin
        dma_valid_q <= 1'b1;
        event_last <= 1'b0;
        dma_ctx_q <= seq_ctx;
        if (seq_state == SEQ_FETCH) begin
          dma_op_q <= DMA_TRB_READ;
          dma_slot_q <= '0;
          dma_len_q <= {2'd0, fetch_count, 4'd0};
        end else begin
          dma_op_q <= (seq_op == OP_IN) ? DMA_PAYLOAD_READ : DMA_PAYLOAD_WRITE;
          dma_slot_q <= seq_slot;
          dma_len_q <= calc_len;
        end
      end else if (evt_req_take) begin
        dma_valid_q <= 1'b1;
        event_last <= 1'b1;
        dma_op_q <= DMA_EVENT_WRITE;
        dma_ctx_q <= '0;
        dma_slot_q <= '0;
        dma_len_q <= 11'd16;
      end else if (dma_accept) begin
        dma_valid_q <= 1'b0;
      end
    end
  end

  // the low four bits of a TRB's buffer address are not used, because
  // every dma address is 16-byte aligned
  always_ff @(posedge clk) begin
    if (seq_dma_grant) begin
      dma_addr_q <= (seq_state == SEQ_FETCH) ? fetch_addr : trb_addr[63:4];
    end else if (evt_req_take) begin
      dma_addr_q <= evt_req_addr[63:4];
    end
  end

  assign dma_req_valid = dma_valid_q;
  assign dma_req.op = dma_op_q;
  assign dma_req.ctx = dma_ctx_q;
  assign dma_req.slot = dma_slot_q;
  assign dma_req.addr = {dma_addr_q, 4'h0};
  assign dma_req.len = dma_len_q;
  assign dma_req.data = evt_req_data;

  // TRB availability toward the transaction engine
  // A context with a prefetch or packet in hand reads as unavailable until
  // the command is applied, so that no second prefetch finds the ring empty.
  logic [NUM_EP-1:0] command_busy;

  always_comb begin
    command_busy = '0;
    if (pf_full) begin
      command_busy[pf_ctx] = 1'b1;
    end
    if (pf_accept) begin
      command_busy[pf_cmd.ctx] = 1'b1;
    end
    if (seq_state != SEQ_IDLE && io_op) begin
      command_busy[seq_ctx] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trb_avail <= '0;
    end else begin
      for (int c = 0; c < NUM_EP; c++) begin
        trb_avail[c] <= ring_en[c] & (ring_cached[c] != '0) & ~command_busy[c];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_EP; c++) begin
      trb_cached[c] = ring_cached[c];
    end
  end

  // OUT packets that the cached TRBs take, counted with those already
  // written into them and not yet answered toward u_txn
  always_ff @(posedge clk) begin
    if (rst) begin
      trb_room <= '0;
    end else begin
      for (int c = 0; c < NUM_EP; c++) begin
        logic [6:0] room;
        room = 7'(out_queued[c]);
        if (ring_cached[c] != '0) begin
          room = room + 7'(ring_cached[c]) - 7'd1 + 7'(head_packets[c]);
        end
        trb_room[c] <= (room > 7'd63) ? 6'd63 : 6'(room);
      end
    end
  end

  // wake
  logic work;

  // an OUT packet parked for a TRB needs no clock, because the doorbell
  // that ends the wait wakes the region
  assign work = pf_full | opk_valid | park_busy | ring_cfg_valid | (seq_state != SEQ_IDLE)
              | in_busy | out_busy | load_busy | own_valid | evt_busy
              | (fetch_need != '0) | (disable_pending != '0) | (error_pending != '0)
              | cpl_valid_q | dma_valid_q | ack_busy;

  // trb_room is registered here, u_txn registers its drain test from it and
  // its scheduler registers that again, so the region stays clocked for
  // three cycles after the last work for all of them to follow a change
  logic [2:0] linger;

  always_ff @(posedge clk) begin
    if (rst) begin
      linger <= '0;
    end else begin
      linger <= {linger[1:0], work};
    end
  end

  always_comb begin
    wake = '0;
    wake[REG_TXN] = work | (linger != '0);
    wake[REG_DMA] = dma_valid_q;
  end

  dma_addr_aligned: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    dma_req_valid |-> (dma_req.addr[3:0] == 4'h0));

  trb_read_in_line: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    fetch_write |-> (fetch_count != '0) && (fetch_count <= 5'd16));

  park_never_full: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (opk_valid && !opk_q.flush) |-> park_ready);

  out_queued_counted: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    out_ans_taken |-> (out_queued[out_done.ctx] != '0));

  stale_without_dma: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (seq_dma_grant && seq_state == SEQ_WRITE && seq_op == OP_OUT) |-> !seq_stale);

endmodule
