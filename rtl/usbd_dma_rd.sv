module usbd_dma_rd
  import usbd_pkg::*;
#(
  parameter int ADDR_W = 67,
  parameter int RDATA_W = 130
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   cancel,
  input  logic [NUM_REGIONS-1:0] region_en,

  input  logic                   push,
  input  logic                   push_trb,
  input  logic [CTX_W-1:0]       push_ctx,
  input  logic [SLOT_W-1:0]      push_slot,
  input  logic [63:4]            push_addr,
  input  logic [LEN_W-1:0]       push_len,
  output logic                   room_next,
  output logic                   idle,
  output logic                   drained,

  output logic                   payload_cpl_valid,
  input  logic                   payload_cpl_take,
  output logic [CTX_W-1:0]       payload_cpl_ctx,
  output logic [SLOT_W-1:0]      payload_cpl_slot,
  output logic                   payload_cpl_error,
  output logic                   payload_cpl_cut,
  output logic                   trb_cpl_valid,
  input  logic                   trb_cpl_take,
  output logic [CTX_W-1:0]       trb_cpl_ctx,
  output logic                   trb_cpl_error,
  output logic                   trb_cpl_cut,

  output logic                   trb_valid,
  output logic [127:0]           trb_data,

  output logic                   dmw_valid,
  input  logic                   dmw_ready,
  output logic [SLOT_W-1:0]      dmw_slot,
  output logic [WORD_W-1:0]      dmw_word,
  output logic [63:0]            dmw_data,

  output logic                   ar_valid,
  input  logic                   ar_ready,
  output logic [ADDR_W-1:0]      ar_data,
  input  logic                   r_valid,
  output logic                   r_ready,
  input  logic [RDATA_W-1:0]     r_data
);

  localparam int PAYLOAD_DEPTH = 4;
  localparam int PP_W = 3;
  localparam int TRB_DEPTH = 2;
  localparam int TP_W = 2;

  // payload reads, in order from request to completion
  logic [CTX_W-1:0]  pay_ctx_q [PAYLOAD_DEPTH];
  logic [SLOT_W-1:0] pay_slot_q [PAYLOAD_DEPTH];
  logic [63:4]       pay_addr_q [PAYLOAD_DEPTH];
  logic [7:0]        pay_words_q [PAYLOAD_DEPTH];
  logic [PAYLOAD_DEPTH-1:0] pay_err_q;
  logic [PP_W-1:0]   pay_wr_q;
  logic [PP_W-1:0]   pay_ar_q;
  logic [PP_W-1:0]   pay_ld_q;
  logic [PP_W-1:0]   pay_dn_q;
  logic [PP_W-1:0]   pay_cp_q;

  // TRB reads
  logic [CTX_W-1:0]  trb_ctx_q [TRB_DEPTH];
  logic [63:4]       trb_addr_q [TRB_DEPTH];
  logic [7:0]        trb_beats_q [TRB_DEPTH];
  logic [TRB_DEPTH-1:0] trb_err_q;
  logic [TP_W-1:0]   trb_wr_q;
  logic [TP_W-1:0]   trb_ar_q;
  logic [TP_W-1:0]   trb_ld_q;
  logic [TP_W-1:0]   trb_dn_q;
  logic [TP_W-1:0]   trb_cp_q;

  logic [PP_W-1:0] pay_count_next;
  logic [TP_W-1:0] trb_count_next;
  logic push_pay;
  logic push_trb_req;

  assign push_pay = push & ~push_trb;
  assign push_trb_req = push & push_trb;
  assign pay_count_next = pay_wr_q - pay_cp_q + PP_W'(push_pay) - PP_W'(payload_cpl_take);
  assign trb_count_next = trb_wr_q - trb_cp_q + TP_W'(push_trb_req) - TP_W'(trb_cpl_take);
  assign room_next = (pay_count_next != PP_W'(PAYLOAD_DEPTH)) & (trb_count_next != TP_W'(TRB_DEPTH));

  logic [PP_W-2:0] pay_wr_index;
  logic [TP_W-2:0] trb_wr_index;

  assign pay_wr_index = pay_wr_q[PP_W-2:0];
  assign trb_wr_index = trb_wr_q[TP_W-2:0];

  always_ff @(posedge clk) begin
    if (push_pay) begin
      pay_ctx_q[pay_wr_index] <= push_ctx;
      pay_slot_q[pay_wr_index] <= push_slot;
      pay_addr_q[pay_wr_index] <= push_addr;
      pay_words_q[pay_wr_index] <= 8'((12'(push_len) + 12'd7) >> 3);
    end
    if (push_trb_req) begin
      trb_ctx_q[trb_wr_index] <= push_ctx;
      trb_addr_q[trb_wr_index] <= push_addr;
      trb_beats_q[trb_wr_index] <= 8'((12'(push_len) + 12'd15) >> 4);
    end
  end

  // address issue, one request at a time, taking turns between the two kinds
  logic        ar_busy_q;
  logic        ar_trb_q;
  logic        ar_turn_q;
  logic [63:12] ar_page_q;
  logic [7:0]  ar_low_q;
  logic [7:0]  ar_left_q;
  logic [5:0]  ar_len;
  logic        ar_last;
  logic        ar_page_end;
  logic [7:0]  ar_low_next;
  logic [7:0]  ar_left_next;
  logic        pay_ar_wait;
  logic        trb_ar_wait;
  logic        ar_pick_trb;
  logic        ar_start;
  logic [63:4] ar_start_addr;
  logic [7:0]  ar_start_beats;
  logic        ar_push;

  usbd_dma_burst u_ar_burst (
    .low       (ar_low_q),
    .left      (ar_left_q),
    .len       (ar_len),
    .last      (ar_last),
    .page_end  (ar_page_end),
    .low_next  (ar_low_next),
    .left_next (ar_left_next)
  );

  assign pay_ar_wait = pay_ar_q != pay_wr_q;
  assign trb_ar_wait = trb_ar_q != trb_wr_q;
  assign ar_pick_trb = trb_ar_wait & (~pay_ar_wait | ar_turn_q);
  assign ar_start = ~ar_busy_q & ~cancel & (pay_ar_wait | trb_ar_wait);
  assign ar_start_addr = ar_pick_trb ? trb_addr_q[trb_ar_q[TP_W-2:0]] : pay_addr_q[pay_ar_q[PP_W-2:0]];
  assign ar_start_beats = ar_pick_trb ? trb_beats_q[trb_ar_q[TP_W-2:0]]
                                      : 8'((9'(pay_words_q[pay_ar_q[PP_W-2:0]]) + 9'd1) >> 1);
  assign ar_valid = ar_busy_q & ~cancel;
  assign ar_push = ar_valid & ar_ready;
  assign ar_data = {ar_trb_q, ar_page_q, ar_low_q, ar_len};

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      ar_busy_q <= 1'b0;
      ar_trb_q <= 1'b0;
      ar_turn_q <= 1'b0;
    end else if (ar_start) begin
      ar_busy_q <= ar_start_beats != 8'd0;
      ar_trb_q <= ar_pick_trb;
      ar_turn_q <= ~ar_pick_trb;
    end else if (ar_push && ar_last) begin
      ar_busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_start) begin
      ar_page_q <= ar_start_addr[63:12];
      ar_low_q <= ar_start_addr[11:4];
      ar_left_q <= ar_start_beats;
    end else if (ar_push) begin
      ar_page_q <= ar_page_q + 52'(ar_page_end);
      ar_low_q <= ar_low_next;
      ar_left_q <= ar_left_next;
    end
  end

  // read data: payload beats wait in a pair of registers, TRB beats in the output register
  logic         r_trb;
  logic         r_err;
  logic [127:0] r_beat;
  logic [127:0] pb_data_q [2];
  logic [1:0]   pb_err_q;
  logic         pb_head_q;
  logic [1:0]   pb_count_q;
  logic         pb_pop;
  logic         pb_consume;
  logic         trb_load;
  logic         trb_valid_q;
  logic         trb_last_q;
  logic [127:0] trb_data_q;
  logic [7:0]   trb_ld_count_q;
  logic         trb_fire;
  logic         trb_ld_skip;
  logic         trb_ld_last;

  assign r_trb = r_data[RDATA_W-1];
  assign r_err = r_data[RDATA_W-2];
  assign r_beat = r_data[127:0];

  assign trb_ld_skip = (trb_ld_q != trb_wr_q) & (trb_beats_q[trb_ld_q[TP_W-2:0]] == 8'd0);
  assign trb_ld_last = trb_ld_count_q == trb_beats_q[trb_ld_q[TP_W-2:0]] - 8'd1;
  assign pb_pop = r_valid & ~r_trb & (pb_count_q != 2'd2) & ~cancel;
  assign trb_load = r_valid & r_trb & ~trb_valid_q & ~cancel & (trb_ld_q != trb_wr_q) & ~trb_ld_skip;
  assign r_ready = cancel | pb_pop | trb_load;
  assign trb_fire = trb_valid_q & region_en[REG_DMA] & region_en[REG_TXN];

  always_ff @(posedge clk) begin
    if (rst || cancel) begin
      pb_head_q <= 1'b0;
      pb_count_q <= '0;
      trb_valid_q <= 1'b0;
      trb_last_q <= 1'b0;
      trb_ld_count_q <= '0;
    end else begin
      if (pb_consume) begin
        pb_head_q <= ~pb_head_q;
      end
      pb_count_q <= pb_count_q + 2'(pb_pop) - 2'(pb_consume);
      if (trb_load) begin
        trb_valid_q <= 1'b1;
        trb_last_q <= trb_ld_last;
        trb_ld_count_q <= trb_ld_last ? 8'd0 : trb_ld_count_q + 8'd1;
      end else if (trb_fire) begin
        trb_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pb_pop) begin
      pb_data_q[pb_head_q ^ pb_count_q[0]] <= r_beat;
      pb_err_q[pb_head_q ^ pb_count_q[0]] <= r_err;
    end
    if (trb_load) begin
      trb_data_q <= r_beat;
    end
  end

  assign trb_valid = trb_valid_q;
  assign trb_data = trb_data_q;

  // words into the buffer, one a cycle, straight on from one packet to the next
  logic              dmw_valid_q;
  logic [SLOT_W-1:0] dmw_slot_q;
  logic [WORD_W-1:0] dmw_word_q;
  logic [63:0]       dmw_data_q;
  logic              dmw_last_q;
  logic              dmw_fire;
  logic [WORD_W-1:0] ld_word_q;
  logic              ld_open;
  logic              ld_skip;
  logic              ld_load;
  logic              ld_last;
  logic [7:0]        ld_words;
  logic [PP_W-2:0]   ld_index;

  assign ld_index = pay_ld_q[PP_W-2:0];
  assign ld_words = pay_words_q[ld_index];
  assign dmw_fire = dmw_valid_q & dmw_ready & region_en[REG_DMA] & region_en[REG_BUF];
  assign ld_open = (~dmw_valid_q | dmw_fire) & ~cancel;
  assign ld_skip = (pay_ld_q != pay_wr_q) & (ld_words == 8'd0);
  // a packet that does not follow straight on from the one before starts only with
  // two beats in hand (or all of a one-beat packet), to ride over the jitter of the
  // crossing until the FIFO behind it has filled
  logic ld_ready;
  logic ld_flowing_q;

  assign ld_ready = ((ld_word_q != '0) | ld_flowing_q) ? (pb_count_q != 2'd0)
                  : ((pb_count_q == 2'd2) | ((pb_count_q == 2'd1) & (ld_words <= 8'd2)));
  assign ld_load = ld_open & (pay_ld_q != pay_wr_q) & ~ld_skip & ld_ready;
  assign ld_last = {1'b0, ld_word_q} == ld_words - 8'd1;
  assign pb_consume = ld_load & (ld_word_q[0] | ld_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      dmw_valid_q <= 1'b0;
      dmw_last_q <= 1'b0;
      ld_word_q <= '0;
      ld_flowing_q <= 1'b0;
    end else begin
      ld_flowing_q <= ld_load;
      if (ld_load) begin
        dmw_valid_q <= 1'b1;
        dmw_last_q <= ld_last;
        ld_word_q <= ld_last ? '0 : ld_word_q + 1'b1;
      end else if (dmw_fire) begin
        dmw_valid_q <= 1'b0;
      end
      if (cancel) begin
        ld_word_q <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ld_load) begin
      dmw_slot_q <= pay_slot_q[ld_index];
      dmw_word_q <= ld_word_q;
      dmw_data_q <= ld_word_q[0] ? pb_data_q[pb_head_q][127:64] : pb_data_q[pb_head_q][63:0];
    end
  end

  assign dmw_valid = dmw_valid_q;
  assign dmw_slot = dmw_slot_q;
  assign dmw_word = dmw_word_q;
  assign dmw_data = dmw_data_q;

  // pointers: a request is done when its last word or beat has left
  logic pay_dn_step;
  logic trb_dn_step;

  assign pay_dn_step = (dmw_fire & dmw_last_q) | ((pay_dn_q != pay_ld_q) & (pay_words_q[pay_dn_q[PP_W-2:0]] == 8'd0));
  assign trb_dn_step = (trb_fire & trb_last_q) | ((trb_dn_q != trb_ld_q) & (trb_beats_q[trb_dn_q[TP_W-2:0]] == 8'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      pay_wr_q <= '0;
      pay_ar_q <= '0;
      pay_ld_q <= '0;
      pay_dn_q <= '0;
      pay_cp_q <= '0;
      pay_err_q <= '0;
      trb_wr_q <= '0;
      trb_ar_q <= '0;
      trb_ld_q <= '0;
      trb_dn_q <= '0;
      trb_cp_q <= '0;
      trb_err_q <= '0;
    end else begin
      if (push_pay) begin
        pay_wr_q <= pay_wr_q + 1'b1;
        pay_err_q[pay_wr_index] <= 1'b0;
      end
      if (push_trb_req) begin
        trb_wr_q <= trb_wr_q + 1'b1;
        trb_err_q[trb_wr_index] <= 1'b0;
      end
      if (payload_cpl_take) begin
        pay_cp_q <= pay_cp_q + 1'b1;
      end
      if (trb_cpl_take) begin
        trb_cp_q <= trb_cp_q + 1'b1;
      end
      // under cancel the done pointers stay, and follow the completions of
      // the requests cut off
      if (cancel) begin
        pay_ar_q <= pay_wr_q;
        pay_ld_q <= pay_wr_q;
        trb_ar_q <= trb_wr_q;
        trb_ld_q <= trb_wr_q;
        if (payload_cpl_take && payload_cpl_cut) begin
          pay_dn_q <= pay_dn_q + 1'b1;
        end
        if (trb_cpl_take && trb_cpl_cut) begin
          trb_dn_q <= trb_dn_q + 1'b1;
        end
      end else begin
        if ((ar_start && !ar_pick_trb && ar_start_beats == 8'd0) || (ar_push && ar_last && !ar_trb_q)) begin
          pay_ar_q <= pay_ar_q + 1'b1;
        end
        if ((ar_start && ar_pick_trb && ar_start_beats == 8'd0) || (ar_push && ar_last && ar_trb_q)) begin
          trb_ar_q <= trb_ar_q + 1'b1;
        end
        if (ld_skip || (ld_load && ld_last)) begin
          pay_ld_q <= pay_ld_q + 1'b1;
        end
        if (trb_ld_skip || (trb_load && trb_ld_last)) begin
          trb_ld_q <= trb_ld_q + 1'b1;
        end
        if (pay_dn_step) begin
          pay_dn_q <= pay_dn_q + 1'b1;
        end
        if (trb_dn_step) begin
          trb_dn_q <= trb_dn_q + 1'b1;
        end
        if (ld_load && pb_err_q[pb_head_q]) begin
          pay_err_q[ld_index] <= 1'b1;
        end
        if (trb_load && r_err) begin
          trb_err_q[trb_ld_q[TP_W-2:0]] <= 1'b1;
        end
      end
    end
  end

  // completions; while cancelling a request already done keeps its own
  // status, and every other one ends with an error
  logic [PP_W-2:0] pay_cp_index;
  logic [TP_W-2:0] trb_cp_index;

  assign pay_cp_index = pay_cp_q[PP_W-2:0];
  assign trb_cp_index = trb_cp_q[TP_W-2:0];
  assign payload_cpl_valid = cancel ? (pay_cp_q != pay_wr_q) : (pay_cp_q != pay_dn_q);
  assign payload_cpl_ctx = pay_ctx_q[pay_cp_index];
  assign payload_cpl_slot = pay_slot_q[pay_cp_index];
  assign payload_cpl_cut = cancel & (pay_cp_q == pay_dn_q);
  assign payload_cpl_error = payload_cpl_cut | pay_err_q[pay_cp_index];
  assign trb_cpl_valid = cancel ? (trb_cp_q != trb_wr_q) : (trb_cp_q != trb_dn_q);
  assign trb_cpl_ctx = trb_ctx_q[trb_cp_index];
  assign trb_cpl_cut = cancel & (trb_cp_q == trb_dn_q);
  assign trb_cpl_error = trb_cpl_cut | trb_err_q[trb_cp_index];

  assign idle = (pay_cp_q == pay_wr_q) & (trb_cp_q == trb_wr_q) & ~dmw_valid_q & ~trb_valid_q;

  // Every beat taken from the crossing has been used. Once the crossing has
  // stopped, beats of a packet that will not arrive in full may still wait
  // in the pair of registers.
  assign drained = ~r_valid & ~ld_load & ~dmw_valid_q & ~trb_valid_q;

endmodule
