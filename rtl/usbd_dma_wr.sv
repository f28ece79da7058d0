module usbd_dma_wr
  import usbd_pkg::*;
#(
  parameter int ADDR_W = 67,
  parameter int WDATA_W = 144
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   cancel,
  input  logic [NUM_REGIONS-1:0] region_en,

  input  logic                   push,
  input  logic                   push_event,
  input  logic [CTX_W-1:0]       push_ctx,
  input  logic [SLOT_W-1:0]      push_slot,
  input  logic [63:4]            push_addr,
  input  logic [LEN_W-1:0]       push_len,
  input  logic [127:0]           push_data,
  output logic                   room_next,
  output logic                   idle,
  output logic                   reads_in_flight,

  output logic                   payload_cpl_valid,
  input  logic                   payload_cpl_take,
  output logic [CTX_W-1:0]       payload_cpl_ctx,
  output logic [SLOT_W-1:0]      payload_cpl_slot,
  output logic                   payload_cpl_error,
  output logic                   payload_cpl_cut,
  output logic                   event_cpl_valid,
  input  logic                   event_cpl_take,
  output logic [CTX_W-1:0]       event_cpl_ctx,
  output logic                   event_cpl_error,
  output logic                   event_cpl_cut,

  output logic                   dmr_valid,
  input  logic                   dmr_ready,
  output logic [SLOT_W-1:0]      dmr_slot,
  output logic [WORD_W-1:0]      dmr_word,
  input  logic                   dmr_rvalid,
  input  logic [63:0]            dmr_rdata,

  output logic                   aw_valid,
  input  logic                   aw_ready,
  output logic [ADDR_W-1:0]      aw_data,
  output logic                   w_valid,
  input  logic                   w_ready,
  output logic [WDATA_W-1:0]     w_data,
  input  logic                   b_valid,
  output logic                   b_ready,
  input  logic [1:0]             b_data
);

  localparam int QUEUE_DEPTH = 4;
  localparam int QP_W = 3;
  localparam int EVENT_DEPTH = 2;
  localparam int EP_W = 2;
  localparam int LANDING_DEPTH = 4;
  localparam int LP_W = 3;

  // write requests of both kinds, in the order their addresses and data go out
  logic              wq_event_q [QUEUE_DEPTH];
  logic [CTX_W-1:0]  wq_ctx_q [QUEUE_DEPTH];
  logic [SLOT_W-1:0] wq_slot_q [QUEUE_DEPTH];
  logic [63:4]       wq_addr_q [QUEUE_DEPTH];
  logic [7:0]        wq_words_q [QUEUE_DEPTH];
  logic [3:0]        wq_rem_q [QUEUE_DEPTH];
  logic [QP_W-1:0]   wq_wr_q;
  logic [QP_W-1:0]   wq_aw_q;
  logic [QP_W-1:0]   wq_st_q;

  // data of the one event that may wait for its beat
  logic [127:0]      ev_data_q;
  logic              ev_full_q;
  logic              ev_pop;
  logic              push_ev;

  logic              st_step;
  logic [QP_W-1:0]   wq_count_next;

  assign push_ev = push & push_event;
  assign wq_count_next = wq_wr_q - wq_st_q + QP_W'(push) - QP_W'(st_step);
  assign room_next = (wq_count_next != QP_W'(QUEUE_DEPTH)) & ~(push_ev | (ev_full_q & ~ev_pop));

  always_ff @(posedge clk) begin
    if (push) begin
      wq_event_q[wq_wr_q[QP_W-2:0]] <= push_event;
      wq_ctx_q[wq_wr_q[QP_W-2:0]] <= push_ctx;
      wq_slot_q[wq_wr_q[QP_W-2:0]] <= push_slot;
      wq_addr_q[wq_wr_q[QP_W-2:0]] <= push_addr;
      wq_words_q[wq_wr_q[QP_W-2:0]] <= push_event ? 8'd2 : 8'((12'(push_len) + 12'd7) >> 3);
      wq_rem_q[wq_wr_q[QP_W-2:0]] <= push_event ? 4'd0 : push_len[3:0];
    end
    if (push_ev) begin
      ev_data_q <= push_data;
    end
  end

  // completion records, one list per ID, filled as a request's first address goes out
  logic [CTX_W-1:0]  pc_ctx_q [QUEUE_DEPTH];
  logic [SLOT_W-1:0] pc_slot_q [QUEUE_DEPTH];
  logic [1:0]        pc_left_q [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] pc_err_q;
  logic [QP_W-1:0]   pc_wr_q;
  logic [QP_W-1:0]   pc_bp_q;
  logic [QP_W-1:0]   pc_cp_q;
  logic [CTX_W-1:0]  ec_ctx_q [EVENT_DEPTH];
  logic [EVENT_DEPTH-1:0] ec_err_q;
  logic [EP_W-1:0]   ec_wr_q;
  logic [EP_W-1:0]   ec_bp_q;
  logic [EP_W-1:0]   ec_cp_q;

  // address issue
  logic         aw_busy_q;
  logic         aw_event_q;
  logic [63:12] aw_page_q;
  logic [7:0]   aw_low_q;
  logic [7:0]   aw_left_q;
  logic [5:0]   aw_len;
  logic         aw_last;
  logic         aw_page_end;
  logic [7:0]   aw_low_next;
  logic [7:0]   aw_left_next;
  logic [QP_W-2:0] aw_index;
  logic         aw_start_event;
  logic [63:4]  aw_start_addr;
  logic [7:0]   aw_start_beats;
  logic [1:0]   aw_start_pages;
  logic         aw_record_room;
  logic         aw_start;
  logic         aw_push;

  usbd_dma_burst u_aw_burst (
    .low       (aw_low_q),
    .left      (aw_left_q),
    .len       (aw_len),
    .last      (aw_last),
    .page_end  (aw_page_end),
    .low_next  (aw_low_next),
    .left_next (aw_left_next)
  );

  assign aw_index = wq_aw_q[QP_W-2:0];
  assign aw_start_event = wq_event_q[aw_index];
  assign aw_start_addr = wq_addr_q[aw_index];
  assign aw_start_beats = aw_start_event ? 8'd1 : 8'((9'(wq_words_q[aw_index]) + 9'd1) >> 1);
  assign aw_start_pages = (aw_start_beats == 8'd0) ? 2'd0
                        : ((9'(aw_start_addr[11:4]) + 9'(aw_start_beats) > 9'd256) ? 2'd2 : 2'd1);
  assign aw_record_room = aw_start_event ? (ec_wr_q - ec_cp_q != EP_W'(EVENT_DEPTH))
                                         : (pc_wr_q - pc_cp_q != QP_W'(QUEUE_DEPTH));
  assign aw_start = ~aw_busy_q & (wq_aw_q != wq_wr_q) & aw_record_room;
  assign aw_valid = aw_busy_q & ~cancel;
  assign aw_push = aw_valid & aw_ready;
  assign aw_data = {aw_event_q, aw_page_q, aw_low_q, aw_len};

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      aw_busy_q <= 1'b0;
      aw_event_q <= 1'b0;
    end else if (aw_start) begin
      aw_busy_q <= aw_start_beats != 8'd0;
      aw_event_q <= aw_start_event;
    end else if (aw_push && aw_last) begin
      aw_busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_start) begin
      aw_page_q <= aw_start_addr[63:12];
      aw_low_q <= aw_start_addr[11:4];
      aw_left_q <= aw_start_beats;
    end else if (aw_push) begin
      aw_page_q <= aw_page_q + 52'(aw_page_end);
      aw_low_q <= aw_low_next;
      aw_left_q <= aw_left_next;
    end
  end

  // Every request is recorded once, at its start. Under cancel a request is
  // only recorded, and one whose addresses were going out when the cancel
  // came steps on at once, so that it is never started twice.
  logic aw_step;

  assign aw_step = (aw_start & (cancel | (aw_start_beats == 8'd0))) | (aw_busy_q & cancel) | (aw_push & aw_last);

  // stream of buffer reads: the request being read, the next one, and an event
  // waiting for its place between two payloads
  logic              cur_valid_q;
  logic [SLOT_W-1:0] cur_slot_q;
  logic [7:0]        cur_words_q;
  logic [3:0]        cur_rem_q;
  logic [WORD_W-1:0] cur_word_q;
  logic              nxt_valid_q;
  logic              nxt_event_q;
  logic [SLOT_W-1:0] nxt_slot_q;
  logic [7:0]        nxt_words_q;
  logic [3:0]        nxt_rem_q;
  logic              pend_q;

  logic              nxt_payload;
  logic              nxt_drop;
  logic              nxt_absorb;
  logic              nxt_take;
  logic              nxt_free;
  logic              cur_last;
  logic              attach;

  // output stage: a buffer read, or a token that carries only an event
  logic              out_valid_q;
  logic              out_real_q;
  logic              out_ev_q;
  logic              out_hi_q;
  logic              out_last_q;
  logic [3:0]        out_rem_q;
  logic [SLOT_W-1:0] out_slot_q;
  logic [WORD_W-1:0] out_word_q;
  logic              out_dead_q;
  logic              dmr_fire;
  logic              out_fire;
  logic              out_open;
  logic              word_go;
  logic              token_go;

  // beats promised to the landing queue but not yet there
  logic [LP_W-1:0]   reserved_q;
  logic [LP_W-1:0]   land_count_q;
  logic [LP_W-1:0]   word_need;
  logic              beat_push;

  assign nxt_payload = nxt_valid_q & ~nxt_event_q & (nxt_words_q != 8'd0);
  assign nxt_drop = nxt_valid_q & ~nxt_event_q & (nxt_words_q == 8'd0);
  assign nxt_absorb = nxt_valid_q & nxt_event_q & ~pend_q & (~cur_valid_q | (cur_word_q != '0));

  assign dmr_fire = out_valid_q & out_real_q & dmr_ready & region_en[REG_DMA] & region_en[REG_BUF];
  assign out_fire = dmr_fire | (out_valid_q & ~out_real_q);
  assign out_open = (~out_valid_q | out_fire) & ~cancel;

  assign cur_last = {1'b0, cur_word_q} == cur_words_q - 8'd1;
  assign attach = pend_q & (cur_word_q == '0) & (cur_words_q > 8'd1);
  assign word_need = LP_W'(!cur_word_q[0]) + LP_W'(attach);
  assign word_go = out_open & cur_valid_q & ~(pend_q & (cur_word_q == '0) & ~attach)
                 & (reserved_q + land_count_q + word_need <= LP_W'(LANDING_DEPTH));
  assign token_go = out_open & pend_q & (~cur_valid_q | ((cur_word_q == '0) & ~attach))
                  & (reserved_q + land_count_q + LP_W'(1) <= LP_W'(LANDING_DEPTH));

  assign nxt_take = nxt_drop | nxt_absorb | (nxt_payload & (~cur_valid_q | (word_go & cur_last)));
  assign nxt_free = ~nxt_valid_q | nxt_take;
  assign st_step = nxt_free & (wq_st_q != wq_aw_q) & ~cancel;

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      cur_valid_q <= 1'b0;
      cur_word_q <= '0;
      nxt_valid_q <= 1'b0;
      pend_q <= 1'b0;
    end else begin
      if (nxt_payload && (!cur_valid_q || (word_go && cur_last))) begin
        cur_valid_q <= 1'b1;
        cur_word_q <= '0;
      end else if (word_go) begin
        cur_valid_q <= ~cur_last;
        cur_word_q <= cur_word_q + 1'b1;
      end
      if (st_step) begin
        nxt_valid_q <= 1'b1;
      end else if (nxt_take) begin
        nxt_valid_q <= 1'b0;
      end
      if (nxt_absorb) begin
        pend_q <= 1'b1;
      end else if (token_go || (word_go && attach)) begin
        pend_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (nxt_payload && (!cur_valid_q || (word_go && cur_last))) begin
      cur_slot_q <= nxt_slot_q;
      cur_words_q <= nxt_words_q;
      cur_rem_q <= nxt_rem_q;
    end
    if (st_step) begin
      nxt_event_q <= wq_event_q[wq_st_q[QP_W-2:0]];
      nxt_slot_q <= wq_slot_q[wq_st_q[QP_W-2:0]];
      nxt_words_q <= wq_words_q[wq_st_q[QP_W-2:0]];
      nxt_rem_q <= wq_rem_q[wq_st_q[QP_W-2:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_real_q <= 1'b0;
      out_dead_q <= 1'b0;
    end else begin
      if (word_go || token_go) begin
        out_valid_q <= 1'b1;
        out_real_q <= word_go;
        out_dead_q <= 1'b0;
      end else if (out_fire || (cancel && !out_real_q)) begin
        out_valid_q <= 1'b0;
      end
      if (cancel) begin
        out_dead_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_go) begin
      out_slot_q <= cur_slot_q;
      out_word_q <= cur_word_q;
      out_hi_q <= cur_word_q[0];
      out_last_q <= cur_last;
      out_rem_q <= cur_rem_q;
      out_ev_q <= attach;
    end else if (token_go) begin
      out_hi_q <= 1'b0;
      out_last_q <= 1'b0;
      out_ev_q <= 1'b1;
    end
  end

  assign dmr_valid = out_valid_q & out_real_q;
  assign dmr_slot = out_slot_q;
  assign dmr_word = out_word_q;

  // return tags, lined up with the buffer's read data four cycles on
  localparam int TAGS = BUF_READ_LATENCY;

  logic [TAGS-1:0] tag_valid_q;
  logic [TAGS-1:0] tag_real_q;
  logic [TAGS-1:0] tag_ev_q;
  logic [TAGS-1:0] tag_hi_q;
  logic [TAGS-1:0] tag_last_q;
  logic [3:0]      tag_rem_q [TAGS];

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      tag_valid_q <= '0;
    end else begin
      tag_valid_q <= {tag_valid_q[TAGS-2:0], out_fire & ~out_dead_q};
    end
  end

  always_ff @(posedge clk) begin
    tag_real_q <= {tag_real_q[TAGS-2:0], out_real_q};
    tag_ev_q <= {tag_ev_q[TAGS-2:0], out_ev_q};
    tag_hi_q <= {tag_hi_q[TAGS-2:0], out_hi_q};
    tag_last_q <= {tag_last_q[TAGS-2:0], out_last_q};
    tag_rem_q[0] <= out_rem_q;
    for (int k = 1; k < TAGS; k++) begin
      tag_rem_q[k] <= tag_rem_q[k-1];
    end
  end

  assign reads_in_flight = |(tag_valid_q & tag_real_q);

  // pack words into beats; an event beat takes the free slot beside a first word
  logic              ret_valid;
  logic              ret_real;
  logic              ret_ev;
  logic              ret_hi;
  logic              ret_last;
  logic [15:0]       ret_mask;
  logic [63:0]       lo_q;
  logic [WDATA_W-1:0] beat;

  assign ret_valid = tag_valid_q[TAGS-1];
  assign ret_real = ret_valid & tag_real_q[TAGS-1];
  assign ret_ev = ret_valid & tag_ev_q[TAGS-1];
  assign ret_hi = tag_hi_q[TAGS-1];
  assign ret_last = tag_last_q[TAGS-1];
  assign ret_mask = ~ret_last | (tag_rem_q[TAGS-1] == 4'd0) ? 16'hffff
                  : 16'((17'd1 << tag_rem_q[TAGS-1]) - 17'd1);
  assign ev_pop = ret_ev;

  always_comb begin
    beat_push = 1'b0;
    beat = '0;
    if (ret_ev) begin
      beat_push = 1'b1;
      beat = {16'hffff, ev_data_q};
    end else if (ret_real && ret_hi) begin
      beat_push = 1'b1;
      beat = {ret_mask, dmr_rdata, lo_q};
    end else if (ret_real && ret_last) begin
      beat_push = 1'b1;
      beat = {ret_mask, 64'h0, dmr_rdata};
    end
  end

  always_ff @(posedge clk) begin
    if (ret_real && !ret_hi) begin
      lo_q <= dmr_rdata;
    end
  end

  // landing queue in front of the crossing, passed by when it is empty
  logic [WDATA_W-1:0] land_q [LANDING_DEPTH];
  logic [LP_W-2:0]    land_head_q;
  logic               land_push;
  logic               land_pop;
  logic               word_reserve;

  assign w_valid = (land_count_q != '0) | beat_push;
  assign w_data = (land_count_q != '0) ? land_q[land_head_q] : beat;
  assign land_push = beat_push & ~((land_count_q == '0) & w_ready);
  assign land_pop = (land_count_q != '0) & w_ready;
  assign word_reserve = word_go | token_go;

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      land_head_q <= '0;
      land_count_q <= '0;
      reserved_q <= '0;
    end else begin
      if (land_pop) begin
        land_head_q <= land_head_q + 1'b1;
      end
      land_count_q <= land_count_q + LP_W'(land_push) - LP_W'(land_pop);
      reserved_q <= reserved_q + (word_go ? word_need : LP_W'(token_go)) - LP_W'(beat_push);
    end
  end

  always_ff @(posedge clk) begin
    if (land_push) begin
      land_q[land_head_q + (LP_W-1)'(land_count_q)] <= beat;
    end
  end

  // write responses: {id, error}, one list for payload and one for events
  logic b_event;
  logic b_err;
  logic pc_skip;
  logic pc_take;
  logic ec_take;
  logic [QP_W-2:0] pc_bp_index;
  logic [EP_W-2:0] ec_bp_index;

  assign b_event = b_data[1];
  assign b_err = b_data[0];
  assign pc_bp_index = pc_bp_q[QP_W-2:0];
  assign ec_bp_index = ec_bp_q[EP_W-2:0];
  assign pc_skip = (pc_bp_q != pc_wr_q) & (pc_left_q[pc_bp_index] == 2'd0);
  assign pc_take = b_valid & ~b_event & (pc_bp_q != pc_wr_q) & ~pc_skip & ~cancel;
  assign ec_take = b_valid & b_event & (ec_bp_q != ec_wr_q) & ~cancel;
  assign b_ready = cancel | pc_take | ec_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      wq_wr_q <= '0;
      wq_aw_q <= '0;
      wq_st_q <= '0;
      ev_full_q <= 1'b0;
      pc_wr_q <= '0;
      pc_bp_q <= '0;
      pc_cp_q <= '0;
      pc_err_q <= '0;
      ec_wr_q <= '0;
      ec_bp_q <= '0;
      ec_cp_q <= '0;
      ec_err_q <= '0;
    end else begin
      if (push) begin
        wq_wr_q <= wq_wr_q + 1'b1;
      end
      if (aw_step) begin
        wq_aw_q <= wq_aw_q + 1'b1;
      end
      if (cancel) begin
        wq_st_q <= wq_aw_q;
        ev_full_q <= 1'b0;
      end else begin
        if (st_step) begin
          wq_st_q <= wq_st_q + 1'b1;
        end
        if (push_ev) begin
          ev_full_q <= 1'b1;
        end else if (ev_pop) begin
          ev_full_q <= 1'b0;
        end
      end

      if (aw_start && !aw_start_event) begin
        pc_left_q[pc_wr_q[QP_W-2:0]] <= cancel ? 2'd0 : aw_start_pages;
        pc_err_q[pc_wr_q[QP_W-2:0]] <= 1'b0;
        pc_wr_q <= pc_wr_q + 1'b1;
      end
      if (aw_start && aw_start_event) begin
        ec_err_q[ec_wr_q[EP_W-2:0]] <= 1'b0;
        ec_wr_q <= ec_wr_q + 1'b1;
      end
      // under cancel the response pointers stay, and follow the completions
      // of the requests cut off
      if (cancel) begin
        if (payload_cpl_take && payload_cpl_cut) begin
          pc_bp_q <= pc_bp_q + 1'b1;
        end
        if (event_cpl_take && event_cpl_cut) begin
          ec_bp_q <= ec_bp_q + 1'b1;
        end
      end else begin
        if (pc_skip || (pc_take && pc_left_q[pc_bp_index] == 2'd1)) begin
          pc_bp_q <= pc_bp_q + 1'b1;
        end
        if (pc_take) begin
          pc_left_q[pc_bp_index] <= pc_left_q[pc_bp_index] - 2'd1;
          if (b_err) begin
            pc_err_q[pc_bp_index] <= 1'b1;
          end
        end
        if (ec_take) begin
          ec_bp_q <= ec_bp_q + 1'b1;
          if (b_err) begin
            ec_err_q[ec_bp_index] <= 1'b1;
          end
        end
      end
      if (payload_cpl_take) begin
        pc_cp_q <= pc_cp_q + 1'b1;
      end
      if (event_cpl_take) begin
        ec_cp_q <= ec_cp_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_start && !aw_start_event) begin
      pc_ctx_q[pc_wr_q[QP_W-2:0]] <= wq_ctx_q[aw_index];
      pc_slot_q[pc_wr_q[QP_W-2:0]] <= wq_slot_q[aw_index];
    end
    if (aw_start && aw_start_event) begin
      ec_ctx_q[ec_wr_q[EP_W-2:0]] <= wq_ctx_q[aw_index];
    end
  end

  // completions; under cancel a request with all its responses keeps its
  // own status, and every other one ends with an error
  logic [QP_W-2:0] pc_cp_index;
  logic [EP_W-2:0] ec_cp_index;

  assign pc_cp_index = pc_cp_q[QP_W-2:0];
  assign ec_cp_index = ec_cp_q[EP_W-2:0];
  assign payload_cpl_valid = cancel ? (pc_cp_q != pc_wr_q) : (pc_cp_q != pc_bp_q);
  assign payload_cpl_ctx = pc_ctx_q[pc_cp_index];
  assign payload_cpl_slot = pc_slot_q[pc_cp_index];
  assign payload_cpl_cut = cancel & (pc_cp_q == pc_bp_q);
  assign payload_cpl_error = payload_cpl_cut | pc_err_q[pc_cp_index];
  assign event_cpl_valid = cancel ? (ec_cp_q != ec_wr_q) : (ec_cp_q != ec_bp_q);
  assign event_cpl_ctx = ec_ctx_q[ec_cp_index];
  assign event_cpl_cut = cancel & (ec_cp_q == ec_bp_q);
  assign event_cpl_error = event_cpl_cut | ec_err_q[ec_cp_index];

  assign idle = (wq_wr_q == wq_aw_q) & (wq_wr_q == wq_st_q) & (pc_cp_q == pc_wr_q) & (ec_cp_q == ec_wr_q)
              & ~out_valid_q & (tag_valid_q == '0) & (land_count_q == '0) & ~cur_valid_q & ~nxt_valid_q & ~pend_q;

  // checks start with the first reset, so that power-up values do not trip them
  logic reset_seen_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen_q <= 1'b1;
    end
  end

  // a returned word always meets its tag
  always_ff @(posedge clk) begin
    if (reset_seen_q && !rst && !cancel) begin
      assert (!ret_real || dmr_rvalid);
      assert (!(land_push && land_count_q == LP_W'(LANDING_DEPTH)));
    end
  end

endmodule
