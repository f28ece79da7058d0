module usbd_txn
  import usbd_pkg::*;
#(
  parameter int NUM_CONTEXTS = NUM_EP
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    link_reset,
  input  logic [NUM_REGIONS-1:0]  region_en,
  output logic [NUM_REGIONS-1:0]  wake,

  input  logic                    rx_hdr_valid,
  output logic                    rx_hdr_ready,
  input  link_hdr_t               rx_hdr,
  output logic                    rx_grant_valid,
  input  logic                    rx_grant_ready,
  output rx_grant_t               rx_grant,
  input  logic                    rx_done_valid,
  output logic                    rx_done_ready,
  input  rx_done_t                rx_done,

  output logic                    tx_cmd_valid,
  input  logic                    tx_cmd_ready,
  output tx_cmd_t                 tx_cmd,
  input  logic [NUM_SLOTS-1:0]    tx_held_slots,

  output logic                    alloc_valid,
  input  logic                    alloc_ready,
  input  logic [SLOT_W-1:0]       alloc_slot,
  output logic                    free_valid,
  input  logic                    free_ready,
  output logic [SLOT_W-1:0]       free_slot,

  output logic                    pf_cmd_valid,
  input  logic                    pf_cmd_ready,
  output pf_cmd_t                 pf_cmd,
  input  logic                    in_pkt_valid,
  output logic                    in_pkt_ready,
  input  in_pkt_t                 in_pkt,
  output in_note_t                in_note,
  output logic                    out_pkt_valid,
  input  logic                    out_pkt_ready,
  output out_pkt_t                out_pkt,
  input  logic                    out_done_valid,
  output logic                    out_done_ready,
  input  out_done_t               out_done,
  input  logic [NUM_CONTEXTS-1:0] trb_avail,
  input  logic [NUM_CONTEXTS-1:0][4:0] trb_cached,
  input  logic [NUM_CONTEXTS-1:0][5:0] trb_room,

  output logic                    evt_valid,
  input  logic                    evt_ready,
  output evt_t                    evt,

  input  logic                    ep_cfg_valid,
  output logic                    ep_cfg_ready,
  input  ep_cfg_t                 ep_cfg,
  input  logic [6:0]              dev_addr,
  input  logic [1:0]              link_ustate,

  output logic                    retry_accepted,
  output logic [15:0]             drop_count
);

  localparam int N = NUM_CONTEXTS;
  localparam int RING = 8;
  localparam int MAIN_DEPTH = 4;
  localparam int RETRY_DEPTH = 2;
  localparam int OUT_DEPTH = 2;
  localparam int EMPTY_LIMIT = 3;
  localparam logic [LEN_W-1:0] MAX_PACKET = LEN_W'(1024);

  // event kinds
  localparam int EV_HDR = 0;
  localparam int EV_DONE = 1;
  localparam int EV_CFG = 2;
  localparam int EV_INPKT = 3;
  localparam int EV_OUTDONE = 4;
  localparam int EV_SVC = 5;
  localparam int EV_FLUSH = 6;
  localparam int EV_ANSWER = 7;
  localparam int NUM_KINDS = 8;

  // verdicts on a received data packet
  localparam logic [2:0] V_DROP = 3'd0;
  localparam logic [2:0] V_ACCEPT = 3'd1;
  localparam logic [2:0] V_SETUP = 3'd2;
  localparam logic [2:0] V_NRDY = 3'd3;
  localparam logic [2:0] V_SEQUENCE = 3'd4;
  localparam logic [2:0] V_STALL = 3'd5;
  localparam logic [2:0] V_RELEASE = 3'd6;

  // slot classes
  localparam logic [2:0] C_OUT_CTL = 3'd0;
  localparam logic [2:0] C_OUT_DRAIN = 3'd1;
  localparam logic [2:0] C_OUT_NOTRB = 3'd2;
  localparam logic [2:0] C_IN_CTL = 3'd3;
  localparam logic [2:0] C_IN_DRAIN = 3'd4;
  localparam logic [2:0] C_IN_AHEAD = 3'd5;

  // what a context waits for after an NRDY
  localparam logic [1:0] WAIT_OUT = 2'd0;
  localparam logic [1:0] WAIT_IN = 2'd1;
  localparam logic [1:0] WAIT_STATUS = 2'd2;
  localparam logic [1:0] WAIT_EMPTY = 2'd3;

  localparam int ANSWER_DEPTH = 8;

  localparam logic [1:0] U3 = 2'd3;

  typedef struct packed {
    logic                          halted;
    logic                          ctrl_in;
    logic                          status_ok;
    logic                          nrdy;
    logic [1:0]                    nrdy_kind;
    logic                          eob_sent;
    logic                          wanted;
    logic [SEQ_W-1:0]              out_seq;
    logic [SEQ_W-1:0]              ack_seq;
    logic [SEQ_W-1:0]              send_seq;
    logic [SEQ_W-1:0]              peak_seq;
    logic [SEQ_W-1:0]              ready_seq;
    logic [SEQ_W-1:0]              alloc_seq;
    logic [4:0]                    credit;
    logic [RING-1:0][SLOT_W-1:0]   ring;
  } context_t;

  typedef struct packed {
    logic       enabled;
    logic [3:0] ep_num;
    logic       dir;
    logic [4:0] max_burst;
  } binding_t;

  localparam binding_t CONTROL_BINDING = '{enabled: 1'b1, default: '0};

  function automatic logic [N-1:0] decode(input logic [CTX_W-1:0] index);
    logic [N-1:0] bits;
    for (int c = 0; c < N; c++) begin
      bits[c] = index == CTX_W'(c);
    end
    return bits;
  endfunction

  function automatic logic [NUM_SLOTS-1:0] slot_bit(input logic [SLOT_W-1:0] slot);
    return NUM_SLOTS'(1) << slot;
  endfunction

  // more than one bit set, in two levels of groups of four
  function automatic logic several(input logic [15:0] bits);
    logic [3:0] any;
    logic [3:0] two;
    for (int g = 0; g < 4; g++) begin
      logic [3:0] b;
      b = bits[4*g +: 4];
      any[g] = |b;
      two[g] = (b[0] & b[1]) | (b[0] & b[2]) | (b[0] & b[3]) | (b[1] & b[2]) | (b[1] & b[3])
             | (b[2] & b[3]);
    end
    return (|two) | (any[0] & any[1]) | (any[0] & any[2]) | (any[0] & any[3])
         | (any[1] & any[2]) | (any[1] & any[3]) | (any[2] & any[3]);
  endfunction

  function automatic context_t cleared(input context_t state, input logic halted);
    context_t next;
    next = state;
    next.halted = halted;
    next.ctrl_in = 1'b0;
    next.status_ok = 1'b0;
    next.nrdy = 1'b0;
    next.nrdy_kind = WAIT_OUT;
    next.eob_sent = 1'b0;
    next.wanted = 1'b0;
    next.out_seq = '0;
    next.ack_seq = '0;
    next.send_seq = '0;
    next.peak_seq = '0;
    next.ready_seq = '0;
    next.alloc_seq = '0;
    next.credit = '0;
    return next;
  endfunction

  // input registers

  logic take_flush;
  logic take_hdr;
  logic take_done;
  logic take_cfg;
  logic take_inpkt;
  logic take_outdone;
  logic take_svc;

  // ACKs wait in a header queue of their own, so that a retry never waits
  // behind a header that waits for room in the main transmit queue. An ACK
  // for endpoint 0 joins the other queue while that holds a header for
  // endpoint 0, which keeps context 0's headers in order.
  logic take_ack;
  logic take_other;
  logic rx_to_ack;
  logic hdr_fire;
  logic ack_push;
  logic ack_valid;
  link_hdr_t ack_head;
  logic [1:0] ack_count;
  logic [1:0] ack_zero;
  logic other_push;
  logic other_valid;
  link_hdr_t other_head;
  logic [1:0] other_count;
  logic [1:0] other_zero;

  assign rx_to_ack = (rx_hdr.ptype == PT_TP) & (rx_hdr.subtype == TP_ACK)
                   & ((rx_hdr.ep_num != 4'd0) | (other_zero == '0));
  assign rx_hdr_ready = (rx_to_ack ? (ack_count != 2'd2) : (other_count != 2'd2)) & ~link_reset;
  assign hdr_fire = rx_hdr_valid & rx_hdr_ready & region_en[REG_LINK] & region_en[REG_TXN];
  assign ack_push = hdr_fire & rx_to_ack;
  assign other_push = hdr_fire & ~rx_to_ack;

  // headers for endpoint 0 in each queue
  always_ff @(posedge clk) begin
    if (rst || link_reset) begin
      ack_zero <= '0;
      other_zero <= '0;
    end else begin
      ack_zero <= ack_zero + 2'(ack_push && rx_hdr.ep_num == 4'd0)
                - 2'(take_ack && ack_head.ep_num == 4'd0);
      other_zero <= other_zero + 2'(other_push && rx_hdr.ep_num == 4'd0)
                  - 2'(take_other && other_head.ep_num == 4'd0);
    end
  end

  link_hdr_t ack_stored [2];
  logic ack_cancelled;

  usbd_txn_queue #(
    .WIDTH ($bits(link_hdr_t)),
    .DEPTH (2)
  ) u_ack_queue (
    .clk       (clk),
    .rst       (rst),
    .clear     (link_reset),
    .push      (ack_push),
    .push_data (rx_hdr),
    .pop       (take_ack),
    .valid     (ack_valid),
    .head      (ack_head),
    .count     (ack_count),
    .stored    (ack_stored),
    .cancel    ('0),
    .head_cancelled (ack_cancelled)
  );

  link_hdr_t other_stored [2];
  logic other_cancelled;

  usbd_txn_queue #(
    .WIDTH ($bits(link_hdr_t)),
    .DEPTH (2)
  ) u_hdr_queue (
    .clk       (clk),
    .rst       (rst),
    .clear     (link_reset),
    .push      (other_push),
    .push_data (rx_hdr),
    .pop       (take_other),
    .valid     (other_valid),
    .head      (other_head),
    .count     (other_count),
    .stored    (other_stored),
    .cancel    ('0),
    .head_cancelled (other_cancelled)
  );

  logic done_full;
  rx_done_t done_q;
  logic inpkt_full;
  in_pkt_t inpkt_q;
  logic outdone_full;
  out_done_t outdone_q;
  logic cfg_full;
  ep_cfg_t cfg_q;

  assign rx_done_ready = ~done_full & ~link_reset;
  assign in_pkt_ready = ~inpkt_full;
  assign out_done_ready = ~outdone_full;
  assign ep_cfg_ready = ~cfg_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_full <= 1'b0;
      inpkt_full <= 1'b0;
      outdone_full <= 1'b0;
      cfg_full <= 1'b0;
      done_q <= '0;
      inpkt_q <= '0;
      outdone_q <= '0;
      cfg_q <= '0;
    end else begin
      if (link_reset) begin
        done_full <= 1'b0;
      end else if (rx_done_valid && rx_done_ready && region_en[REG_LINK] && region_en[REG_TXN]) begin
        done_full <= 1'b1;
        done_q <= rx_done;
      end else if (take_done) begin
        done_full <= 1'b0;
      end
      if (in_pkt_valid && in_pkt_ready && region_en[REG_TXN]) begin
        inpkt_full <= 1'b1;
        inpkt_q <= in_pkt;
      end else if (take_inpkt) begin
        inpkt_full <= 1'b0;
      end
      if (out_done_valid && out_done_ready && region_en[REG_TXN]) begin
        outdone_full <= 1'b1;
        outdone_q <= out_done;
      end else if (take_outdone) begin
        outdone_full <= 1'b0;
      end
      if (ep_cfg_valid && ep_cfg_ready && region_en[REG_TXN]) begin
        cfg_full <= 1'b1;
        cfg_q <= ep_cfg;
      end else if (take_cfg) begin
        cfg_full <= 1'b0;
      end
    end
  end

  // context and binding tables

  context_t ctx_q [N];
  binding_t bind_q [N];

  logic wb_valid;
  logic wb_svc;
  logic [N-1:0] wb_onehot;
  context_t wb_ctx;

  // global state of the decide stage
  logic pend_valid;
  logic [2:0] pend_verdict;
  logic [CTX_W-1:0] pend_ctx;
  logic [SLOT_W-1:0] pend_slot;
  logic [LEN_W-1:0] pend_len;
  logic [LEN_W-1:0] slot_len [NUM_SLOTS];
  logic [NUM_SLOTS-1:0] orphan;

  // link reset walk
  logic walk_busy;
  logic [CTX_W-1:0] walk_idx;

  // service requests from the scheduler
  logic svc_valid;
  logic [CTX_W-1:0] svc_idx;

  // output queues
  logic tx_out_valid;
  tx_cmd_t tx_out;
  logic main_valid;
  tx_cmd_t main_head;
  logic [2:0] main_count;
  logic retry_valid;
  tx_cmd_t retry_head;
  logic [1:0] retry_count;
  logic grant_valid;
  rx_grant_t grant_q;
  logic opq_valid;
  out_pkt_t opq_head;
  logic [1:0] opq_count;
  logic [1:0] empty_count;
  logic empty_room;
  logic empty_room_notrb;
  logic empty_fits;
  logic evt_full;
  logic [7:0] evt_type;
  logic [CTX_W-1:0] evt_ctx;
  logic [3:0] evt_status;
  logic [63:0] evt_data;
  logic pf_full;
  pf_cmd_t pf_q;

  // slot accounting
  logic take;
  logic [2:0] take_class;
  logic [NUM_SLOTS-1:0] release_mask;
  logic [NUM_SLOTS-1:0] park_mask;
  logic stock_valid;
  logic [SLOT_W-1:0] stock_slot;
  logic [5:0] may_take;
  logic [2:0][4:0] out_headroom;
  logic alloc_pending;
  logic free_pending;
  logic slots_busy;
  logic queue_drained;

  // decide stage registers
  logic s2_valid;
  logic [NUM_KINDS-1:0] s2_kind;
  logic [CTX_W-1:0] s2_idx;
  logic [N-1:0] s2_onehot;
  logic s2_has_ctx;
  logic s2_bypass;
  context_t s2_ctx;
  binding_t s2_bind;
  link_hdr_t s2_hdr;
  logic s2_addr_ok;
  logic s2_hit_one;
  logic s2_error;
  logic s2_empty;
  logic s2_cut;
  logic [63:0] s2_data0;
  logic [SLOT_W-1:0] s2_slot;
  logic [LEN_W-1:0] s2_len;
  logic [2:0] s2_op;
  logic s2_uses_tx;
  logic s2_uses_retry;
  logic s2_uses_grant;
  logic s2_uses_outpkt;
  logic s2_uses_evt;
  logic s2_takes;
  logic s2_dp;
  logic [3:0] s2_answer_ep;
  logic s2_answer_stall;

  // answers owed to ACKs
  logic [ANSWER_DEPTH-1:0] answer_live;
  logic [ANSWER_DEPTH-1:0] answer_stall;
  logic [CTX_W-1:0] answer_ctx [ANSWER_DEPTH];
  logic [3:0] answer_ep [ANSWER_DEPTH];
  logic [2:0] answer_write;
  logic [2:0] answer_read;
  logic [3:0] answer_count;
  logic answer_room;
  logic answer_zero;
  logic answer_here;
  logic answer_push;
  logic [3:0] answer_push_ep;
  logic answer_push_stall;
  logic answer_mark;

  // issue

  logic tx_room;
  logic retry_room;
  logic grant_room;
  logic outpkt_room;
  logic evt_room;
  logic hdr_is_tp;
  logic hdr_is_dp;
  logic hdr_is_retry;
  logic other_is_ack;
  logic other_is_dp;
  logic other_is_retry;
  link_hdr_t hdr_head;
  logic ready_flush;
  logic ready_ack;
  logic ready_other;
  logic ready_hdr;
  logic ready_done;
  logic ready_cfg;
  logic ready_inpkt;
  logic ready_outdone;
  logic ready_svc;
  logic ready_answer;
  logic take_answer;

  // room counts the decide stage's own possible push; transfers in this
  // cycle are not counted
  assign tx_room = 3'(main_count) + 3'(stage_valid) + 3'(s2_uses_tx) < 3'(MAIN_DEPTH);
  assign retry_room = 2'(retry_count) + 2'(s2_uses_retry) < 2'(RETRY_DEPTH);
  assign grant_room = ~grant_valid & ~s2_uses_grant;
  assign outpkt_room = 2'(opq_count) + 2'(s2_uses_outpkt) < 2'(OUT_DEPTH);
  assign evt_room = ~evt_full & ~s2_uses_evt;

  assign other_is_ack = (other_head.ptype == PT_TP) & (other_head.subtype == TP_ACK);
  assign other_is_dp = other_head.ptype == PT_DP;
  assign other_is_retry = (other_head.ptype == PT_TP) & other_head.rty;

  // An ACK does not wait for room in the main queue: the answers that it
  // cannot place there join the answer queue. Owed answers go first, then
  // ACKs, and a header for endpoint 0 waits for the older ACKs of endpoint 0.
  // Every event that can owe an answer waits while the answer queue may lack
  // room for it and for the event ahead of it.
  assign answer_room = answer_count < 4'(ANSWER_DEPTH - 1);
  assign ready_flush = walk_busy & ~link_reset;
  assign ready_answer = (answer_count != '0) & ~link_reset & ~walk_busy & tx_room;
  assign ready_ack = ack_valid & ~link_reset & ~walk_busy & (~ack_head.rty | retry_room) & answer_room;
  assign ready_other = other_valid & ~link_reset & ~walk_busy & (other_is_ack | tx_room)
                     & (~other_is_retry | retry_room)
                     & (~other_is_dp | (grant_room & outpkt_room & ~pend_valid & ~s2_dp & ~s2_takes))
                     & ((other_head.ep_num != 4'd0) | (ack_zero == '0)) & answer_room;
  assign ready_hdr = ready_ack | ready_other;

  assign hdr_head = ready_ack ? ack_head : other_head;
  assign hdr_is_tp = hdr_head.ptype == PT_TP;
  assign hdr_is_dp = hdr_head.ptype == PT_DP;
  assign hdr_is_retry = hdr_is_tp & hdr_head.rty;
  // a setup packet's ACK follows the answers owed on endpoint 0
  assign ready_done = done_full & ~link_reset & tx_room & outpkt_room
                    & ((pend_verdict != V_SETUP) | (evt_room & answer_room & ~answer_zero));
  assign ready_cfg = cfg_full & answer_room;
  assign ready_inpkt = inpkt_full & (~inpkt_q.error | (evt_room & answer_room));
  assign ready_outdone = outdone_full;
  assign ready_svc = svc_valid & ~walk_busy & ~link_reset & tx_room & ~s2_takes;

  assign take_flush = ready_flush;
  assign take_answer = ready_answer & ~take_flush;
  assign take_hdr = ready_hdr & ~take_flush & ~ready_answer;
  assign take_ack = ready_ack & ~take_flush & ~ready_answer;
  assign take_other = ready_other & ~ready_ack & ~take_flush & ~ready_answer;
  assign take_done = ready_done & ~take_flush & ~ready_answer & ~ready_hdr;
  assign take_cfg = ready_cfg & ~take_flush & ~ready_answer & ~ready_hdr & ~ready_done;
  assign take_inpkt = ready_inpkt & ~take_flush & ~ready_answer & ~ready_hdr & ~ready_done
                    & ~ready_cfg;
  assign take_outdone = ready_outdone & ~take_flush & ~ready_answer & ~ready_hdr & ~ready_done
                      & ~ready_cfg & ~ready_inpkt;
  assign take_svc = ready_svc & ~take_flush & ~ready_answer & ~ready_hdr & ~ready_done
                  & ~ready_cfg & ~ready_inpkt & ~ready_outdone;

  // select and read stage: endpoint match and context read

  // both queue heads are matched, so the choice between them comes after
  // the match
  logic [N-1:0] ack_hit;
  logic [N-1:0] other_hit;
  logic [CTX_W-1:0] ack_hit_idx;
  logic [CTX_W-1:0] other_hit_idx;
  logic ack_hit_one;
  logic other_hit_one;

  always_comb begin
    ack_hit_idx = '0;
    other_hit_idx = '0;
    for (int c = 0; c < N; c++) begin
      if (c == 0) begin
        ack_hit[c] = ack_head.ep_num == 4'd0;
        other_hit[c] = other_head.ep_num == 4'd0;
      end else begin
        ack_hit[c] = bind_q[c].enabled & (bind_q[c].ep_num == ack_head.ep_num)
                   & (bind_q[c].dir == ack_head.dir);
        other_hit[c] = bind_q[c].enabled & (bind_q[c].ep_num == other_head.ep_num)
                     & (bind_q[c].dir == other_head.dir);
      end
      ack_hit_idx = ack_hit_idx | ({CTX_W{ack_hit[c]}} & CTX_W'(c));
      other_hit_idx = other_hit_idx | ({CTX_W{other_hit[c]}} & CTX_W'(c));
    end
  end

  assign ack_hit_one = (ack_hit != '0) & ~several(16'(ack_hit));
  assign other_hit_one = (other_hit != '0) & ~several(16'(other_hit));

  logic [N-1:0] sel_onehot;
  logic [CTX_W-1:0] sel_idx;
  logic sel_has_ctx;
  logic [NUM_KINDS-1:0] sel_kind;
  logic pend_has_ctx;

  assign pend_has_ctx = (pend_verdict != V_DROP) & (pend_verdict != V_RELEASE);

  always_comb begin
    sel_kind = '0;
    sel_kind[EV_FLUSH] = take_flush;
    sel_kind[EV_ANSWER] = take_answer;
    sel_kind[EV_HDR] = take_hdr;
    sel_kind[EV_DONE] = take_done;
    sel_kind[EV_CFG] = take_cfg;
    sel_kind[EV_INPKT] = take_inpkt;
    sel_kind[EV_OUTDONE] = take_outdone;
    sel_kind[EV_SVC] = take_svc;
    sel_idx = '0;
    sel_onehot = '0;
    sel_has_ctx = 1'b0;
    if (take_flush) begin
      sel_idx = walk_idx;
    end else if (take_answer) begin
      sel_idx = answer_ctx[answer_read];
    end else if (take_ack) begin
      sel_idx = ack_hit_idx;
    end else if (take_other) begin
      sel_idx = other_hit_idx;
    end else if (take_done) begin
      sel_idx = pend_ctx;
    end else if (take_cfg) begin
      sel_idx = cfg_q.ctx;
    end else if (take_inpkt) begin
      sel_idx = inpkt_q.ctx;
    end else if (take_svc) begin
      sel_idx = svc_idx;
    end
    if (take_ack) begin
      sel_onehot = ack_hit;
      sel_has_ctx = ack_hit_one;
    end else if (take_other) begin
      sel_onehot = other_hit;
      sel_has_ctx = other_hit_one;
    end else if (take_flush || take_answer || take_done || take_cfg || take_inpkt || take_svc) begin
      sel_onehot = decode(sel_idx);
      sel_has_ctx = (sel_onehot != '0) & (~take_done | pend_has_ctx);
    end
  end

  context_t ctx_read;
  binding_t bind_read;
  context_t ctx_s1;
  logic read_from_write;

  always_comb begin
    ctx_read = '0;
    bind_read = '0;
    for (int c = 0; c < N; c++) begin
      ctx_read = ctx_read | ({$bits(context_t){sel_onehot[c]}} & ctx_q[c]);
      bind_read = bind_read | ({$bits(binding_t){sel_onehot[c]}} & bind_q[c]);
    end
  end

  // bypass from the write stage: the event two ahead has not been written yet
  assign read_from_write = wb_valid & ((sel_onehot & wb_onehot) != '0);
  assign ctx_s1 = read_from_write ? wb_ctx : ctx_read;

  // binding changes take effect in this stage, so the next match sees them
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < N; c++) begin
        bind_q[c] <= (c == 0) ? CONTROL_BINDING : '0;
      end
    end else if (take_cfg && cfg_q.ctx != '0 && 32'(cfg_q.ctx) < N) begin
      if (cfg_q.op == EPOP_CONFIG) begin
        bind_q[cfg_q.ctx] <= '{enabled: 1'b1, ep_num: cfg_q.ep_num, dir: cfg_q.dir,
                               max_burst: cfg_q.max_burst};
      end else if (cfg_q.op == EPOP_DISABLE) begin
        bind_q[cfg_q.ctx] <= '0;
      end
    end
  end

  // stage register toward the decide stage
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_kind <= '0;
      s2_idx <= '0;
      s2_onehot <= '0;
      s2_has_ctx <= 1'b0;
      s2_bypass <= 1'b0;
      s2_ctx <= '0;
      s2_bind <= '0;
      s2_hdr <= '0;
      s2_addr_ok <= 1'b0;
      s2_hit_one <= 1'b0;
      s2_error <= 1'b0;
      s2_empty <= 1'b0;
      s2_cut <= 1'b0;
      s2_data0 <= '0;
      s2_slot <= '0;
      s2_len <= '0;
      s2_op <= '0;
      s2_uses_tx <= 1'b0;
      s2_uses_retry <= 1'b0;
      s2_uses_grant <= 1'b0;
      s2_uses_outpkt <= 1'b0;
      s2_uses_evt <= 1'b0;
      s2_takes <= 1'b0;
      s2_dp <= 1'b0;
      s2_answer_ep <= '0;
      s2_answer_stall <= 1'b0;
    end else begin
      s2_valid <= sel_kind != '0;
      s2_kind <= sel_kind;
      s2_idx <= sel_idx;
      s2_onehot <= sel_onehot;
      s2_has_ctx <= sel_has_ctx;
      s2_bypass <= s2_valid & s2_has_ctx & ((sel_onehot & s2_onehot) != '0);
      s2_ctx <= ctx_s1;
      s2_bind <= bind_read;
      s2_hdr <= hdr_head;
      s2_addr_ok <= hdr_head.dev_addr == dev_addr;
      s2_hit_one <= ready_ack ? ack_hit_one : other_hit_one;
      s2_error <= take_done ? done_q.error : take_outdone ? outdone_q.error : inpkt_q.error;
      s2_empty <= outdone_q.empty;
      s2_cut <= inpkt_q.cut;
      s2_data0 <= done_q.data0;
      s2_slot <= take_done ? done_q.slot : take_outdone ? outdone_q.slot : inpkt_q.slot;
      s2_len <= inpkt_q.len;
      s2_op <= cfg_q.op;
      s2_uses_tx <= (take_hdr & tx_room) | take_done | take_svc | take_answer;
      s2_uses_retry <= take_hdr & hdr_is_retry;
      s2_uses_grant <= take_hdr & hdr_is_dp;
      s2_uses_outpkt <= (take_hdr & hdr_is_dp) | take_done;
      s2_uses_evt <= (take_done & (pend_verdict == V_SETUP)) | (take_inpkt & inpkt_q.error);
      s2_takes <= (take_hdr & hdr_is_dp) | take_svc;
      s2_dp <= take_hdr & hdr_is_dp;
      s2_answer_ep <= answer_ep[answer_read];
      s2_answer_stall <= answer_stall[answer_read];
    end
  end

  // decide stage

  context_t cur;
  binding_t binding;

  // the event one ahead is in the write stage now
  assign cur = s2_bypass ? wb_ctx : s2_ctx;
  assign binding = s2_bind;

  logic [3:0] dist_send;
  logic [3:0] dist_ready;
  logic [3:0] dist_alloc;
  logic [3:0] dist_peak;
  logic [SEQ_W-1:0] dist_send_full;
  logic [SEQ_W-1:0] dist_ack;
  logic [NUM_SLOTS-1:0] sent_mask;
  logic [NUM_SLOTS-1:0] unsent_mask;
  logic [NUM_SLOTS-1:0] linked_mask;
  logic [NUM_SLOTS-1:0] fresh_mask;
  logic [NUM_SLOTS-1:0] dma_mask;
  logic [NUM_SLOTS-1:0] acked_mask;

  assign dist_send_full = cur.send_seq - cur.ack_seq;
  assign dist_send = 4'(dist_send_full);
  assign dist_ready = 4'(cur.ready_seq - cur.ack_seq);
  assign dist_alloc = 4'(cur.alloc_seq - cur.ack_seq);
  assign dist_peak = 4'(cur.peak_seq - cur.ack_seq);
  assign dist_ack = s2_hdr.seq - cur.ack_seq;

  // slots of the held packets by state, from the ring entries' distance to the
  // oldest unacknowledged packet. Of the unsent ones, those below the peak
  // were passed to the link before a retry went back, and the rest never were.
  always_comb begin
    sent_mask = '0;
    unsent_mask = '0;
    linked_mask = '0;
    fresh_mask = '0;
    dma_mask = '0;
    acked_mask = '0;
    for (int i = 0; i < RING; i++) begin
      logic [3:0] offset;
      logic [NUM_SLOTS-1:0] bits;
      offset = {1'b0, 3'(i) - cur.ack_seq[2:0]};
      bits = slot_bit(cur.ring[i]);
      if (offset < dist_send) begin
        sent_mask = sent_mask | bits;
      end
      if (offset >= dist_send && offset < dist_ready) begin
        unsent_mask = unsent_mask | bits;
      end
      if (offset >= dist_send && offset < dist_peak) begin
        linked_mask = linked_mask | bits;
      end
      if (offset >= dist_peak && offset < dist_ready) begin
        fresh_mask = fresh_mask | bits;
      end
      if (offset >= dist_ready && offset < dist_alloc) begin
        dma_mask = dma_mask | bits;
      end
      if (offset < 4'(dist_ack)) begin
        acked_mask = acked_mask | bits;
      end
    end
  end

  logic trb_here;
  logic drain_here;
  logic [N-1:0] drain_ready;
  logic [2:0] out_class;
  logic [4:0] out_nump;
  logic reading;
  logic is_in;
  logic [2:0] in_class;
  logic [3:0] in_limit;
  logic [5:0] burst;
  logic more_coming;

  assign trb_here = (s2_onehot & trb_avail) != '0;
  assign drain_here = (s2_onehot & drain_ready) != '0;
  assign out_class = (s2_idx == '0) ? C_OUT_CTL : drain_here ? C_OUT_DRAIN : C_OUT_NOTRB;
  assign burst = 6'(binding.max_burst) + 6'd1;
  assign out_nump = (6'(out_headroom[out_class]) < burst) ? out_headroom[out_class] : 5'(burst);
  assign reading = cur.wanted | (cur.send_seq != cur.ack_seq);
  assign is_in = (s2_idx == '0) ? cur.ctrl_in : binding.dir;
  assign in_class = (s2_idx == '0) ? C_IN_CTL : reading ? C_IN_DRAIN : C_IN_AHEAD;
  assign in_limit = reading ? 4'(RING) : 4'd4;

  // packets on their way into the buffer, or about to be fetched, keep a
  // burst open when the ready ones run out, so eob marks the end of the
  // data at hand and not the speed of memory
  assign more_coming = (cur.ready_seq != cur.alloc_seq)
                     | (trb_here & (dist_alloc < in_limit) & may_take[in_class]);

  // packet to send next, and the reissue asked for
  logic [SLOT_W-1:0] send_slot;
  logic [LEN_W-1:0] send_len;
  logic [SLOT_W-1:0] reissue_slot;
  logic [LEN_W-1:0] reissue_len;
  logic ready_left;

  assign send_slot = cur.ring[cur.send_seq[2:0]];
  assign send_len = slot_len[send_slot];
  assign reissue_slot = cur.ring[s2_hdr.seq[2:0]];
  assign reissue_len = slot_len[reissue_slot];
  assign ready_left = cur.send_seq != cur.ready_seq;

  function automatic tx_cmd_t make_tp(input logic [3:0] subtype, input logic [3:0] ep,
                                      input logic dir, input logic rty,
                                      input logic [SEQ_W-1:0] seq, input logic [4:0] nump);
    tx_cmd_t cmd;
    cmd = '0;
    cmd.hdr.ptype = PT_TP;
    cmd.hdr.subtype = subtype;
    cmd.hdr.dev_addr = dev_addr;
    cmd.hdr.ep_num = ep;
    cmd.hdr.dir = dir;
    cmd.hdr.rty = rty;
    cmd.hdr.seq = seq;
    cmd.hdr.nump = nump;
    return cmd;
  endfunction

  function automatic tx_cmd_t make_dp(input logic [3:0] ep, input logic [SEQ_W-1:0] seq,
                                      input logic eob, input logic [SLOT_W-1:0] slot,
                                      input logic [LEN_W-1:0] len, input logic reissue);
    tx_cmd_t cmd;
    cmd = '0;
    cmd.hdr.ptype = PT_DP;
    cmd.hdr.dev_addr = dev_addr;
    cmd.hdr.ep_num = ep;
    cmd.hdr.dir = 1'b1;
    cmd.hdr.eob = eob;
    cmd.hdr.seq = seq;
    cmd.hdr.length = len;
    cmd.slot = slot;
    cmd.reissue = reissue;
    return cmd;
  endfunction

  // credit of an ACK that nothing has answered yet, and the answers that
  // the context already owes
  logic credit_owed;
  logic answer_stall_now;

  assign credit_owed = (cur.credit != '0) & (cur.send_seq == cur.ack_seq);
  assign answer_stall_now = s2_answer_stall | cur.halted;

  always_comb begin
    answer_here = 1'b0;
    answer_zero = 1'b0;
    for (int i = 0; i < ANSWER_DEPTH; i++) begin
      answer_here = answer_here | (answer_live[i] & (answer_ctx[i] == s2_idx));
      answer_zero = answer_zero | (answer_live[i] & (answer_ctx[i] == '0));
    end
  end

  context_t nxt;
  logic tx_new_valid;
  tx_cmd_t tx_new;
  logic grant_new_valid;
  rx_grant_t grant_new;
  logic outpkt_new_valid;
  logic outpkt_new_zero;
  out_pkt_t outpkt_new;
  logic evt_new_valid;
  logic [7:0] evt_new_type;
  logic [3:0] evt_new_status;
  logic pf_new_valid;
  logic [NUM_SLOTS-1:0] orphan_set;
  logic [NUM_SLOTS-1:0] orphan_clear;
  logic len_write;
  logic pend_write;
  logic [2:0] pend_new_verdict;
  logic pend_retarget;
  logic drop;
  logic retry_new;
  logic [NUM_SLOTS-1:0] note_ack;
  logic [NUM_SLOTS-1:0] note_drop;
  logic note_flush;
  logic [3:0] note_status;

  always_comb begin
    logic [3:0] ep;
    logic [4:0] credit_base;
    logic eob_base;
    logic all_acked;
    logic send_last;
    logic dp_target;
    logic payload;
    logic [2:0] verdict;
    logic flush;
    logic erdy_cond;
    logic [4:0] erdy_nump;
    logic [4:0] ready_count;
    logic out_ack;
    logic own_room;

    nxt = cur;
    tx_new_valid = 1'b0;
    tx_new = '0;
    grant_new_valid = 1'b0;
    grant_new = '0;
    outpkt_new_valid = 1'b0;
    outpkt_new_zero = 1'b0;
    outpkt_new = '0;
    evt_new_valid = 1'b0;
    evt_new_type = EVT_EP_ERROR;
    evt_new_status = EST_SUCCESS;
    pf_new_valid = 1'b0;
    take = 1'b0;
    take_class = out_class;
    release_mask = '0;
    park_mask = '0;
    orphan_set = '0;
    orphan_clear = '0;
    len_write = 1'b0;
    pend_write = 1'b0;
    pend_new_verdict = V_DROP;
    pend_retarget = 1'b0;
    drop = 1'b0;
    retry_new = 1'b0;
    note_ack = '0;
    note_drop = '0;
    note_flush = 1'b0;
    note_status = EST_DROPPED;
    flush = 1'b0;
    out_ack = 1'b0;

    ep = (s2_idx == '0) ? 4'd0 : binding.ep_num;
    all_acked = s2_hdr.seq == cur.send_seq;
    credit_base = cur.credit;
    eob_base = cur.eob_sent;
    send_last = 1'b0;
    dp_target = 1'b0;
    payload = 1'b0;
    verdict = V_DROP;
    erdy_cond = 1'b0;
    erdy_nump = '0;
    ready_count = 5'(cur.ready_seq - cur.send_seq);
    own_room = s2_uses_tx & ~answer_here;
    answer_push = 1'b0;
    answer_push_ep = ep;
    answer_push_stall = 1'b1;
    answer_mark = 1'b0;

    if (s2_valid) begin
      case (1'b1)

        // received header
        s2_kind[EV_HDR]: begin
          if (s2_hdr.ptype == PT_TP && s2_addr_ok) begin
            if (s2_hdr.subtype == TP_ACK) begin
              if (!s2_hit_one || (s2_idx != '0 && !binding.dir)) begin
                drop = 1'b1;
              end else if (cur.halted) begin
                if (own_room) begin
                  tx_new_valid = 1'b1;
                  tx_new = make_tp(TP_STALL, ep, 1'b1, 1'b0, '0, '0);
                end else begin
                  answer_push = 1'b1;
                end
              end else if (dist_ack > dist_send_full) begin
                drop = 1'b1;
              end else begin
                // acknowledge, then reissue or send
                release_mask = acked_mask;
                note_ack = acked_mask;
                nxt.ack_seq = s2_hdr.seq;
                nxt.wanted = s2_hdr.nump != '0;
                if (all_acked) begin
                  credit_base = s2_hdr.nump;
                  eob_base = 1'b0;
                end else if (cur.eob_sent || s2_hdr.nump <= 5'(dist_send - 4'(dist_ack))) begin
                  credit_base = '0;
                end else begin
                  credit_base = s2_hdr.nump - 5'(dist_send - 4'(dist_ack));
                end
                nxt.credit = credit_base;
                nxt.eob_sent = eob_base;
                // an older ACK still unanswered gets its NRDY from the answer
                // queue, ahead of this one's answer
                if (credit_owed) begin
                  answer_push = 1'b1;
                  answer_push_stall = 1'b0;
                end
                if (s2_hdr.rty && !all_acked) begin
                  // go back to the packet asked for: reissue it, and send the
                  // ones after it again on the main lane
                  send_last = (s2_hdr.nump <= 5'd1) | ((s2_hdr.seq + 1'b1 == cur.ready_seq) & ~more_coming);
                  tx_new_valid = 1'b1;
                  tx_new = make_dp(ep, s2_hdr.seq, send_last, reissue_slot, reissue_len, 1'b1);
                  retry_new = 1'b1;
                  nxt.send_seq = s2_hdr.seq + 1'b1;
                  nxt.credit = send_last ? '0 : s2_hdr.nump - 1'b1;
                  nxt.eob_sent = send_last;
                end else if (credit_base != '0 && ready_left && own_room && !credit_owed) begin
                  // without room in the main queue the credit stays, and a
                  // service event sends the DP, or the NRDY while nothing is
                  // sent or ready
                  send_last = (credit_base == 5'd1) | ((cur.send_seq + 1'b1 == cur.ready_seq) & ~more_coming);
                  tx_new_valid = 1'b1;
                  tx_new = make_dp(ep, cur.send_seq, send_last, send_slot, send_len, 1'b0);
                  nxt.send_seq = cur.send_seq + 1'b1;
                  if (cur.send_seq == cur.peak_seq) begin
                    nxt.peak_seq = cur.send_seq + 1'b1;
                  end
                  nxt.credit = send_last ? '0 : credit_base - 1'b1;
                  nxt.eob_sent = send_last;
                end else if (credit_base != '0 && all_acked && !ready_left && own_room && !credit_owed) begin
                  tx_new_valid = 1'b1;
                  tx_new = make_tp(TP_NRDY, ep, 1'b1, 1'b0, '0, '0);
                  nxt.nrdy = 1'b1;
                  nxt.nrdy_kind = WAIT_IN;
                  nxt.credit = '0;
                end
              end
            end else if (s2_hdr.subtype == TP_STATUS && s2_hit_one && s2_idx == '0) begin
              if (cur.halted) begin
                tx_new_valid = 1'b1;
                tx_new = make_tp(TP_STALL, 4'd0, 1'b0, 1'b0, '0, '0);
              end else if (cur.status_ok) begin
                tx_new_valid = 1'b1;
                tx_new = make_tp(TP_ACK, 4'd0, 1'b0, 1'b0, '0, '0);
                nxt.status_ok = 1'b0;
              end else begin
                tx_new_valid = 1'b1;
                tx_new = make_tp(TP_NRDY, 4'd0, 1'b0, 1'b0, '0, '0);
                nxt.nrdy = 1'b1;
                nxt.nrdy_kind = WAIT_STATUS;
              end
            end else begin
              drop = 1'b1;
            end
          end else if (s2_hdr.ptype == PT_DP) begin
            dp_target = s2_hit_one & ((s2_idx == '0) | ~binding.dir);
            payload = s2_hdr.setup | (s2_hdr.length != '0);
            if (!s2_addr_ok) begin
              verdict = V_DROP;
            end else if (!dp_target || s2_hdr.length > MAX_PACKET
                         || (s2_hdr.setup && (s2_idx != '0 || s2_hdr.length != LEN_W'(8)))) begin
              verdict = V_DROP;
              drop = 1'b1;
            end else if (s2_hdr.setup) begin
              verdict = V_SETUP;
              // an ACK of endpoint 0 still unanswered is answered ahead of
              // the setup's ACK
              if (credit_owed) begin
                nxt.credit = '0;
                if (own_room) begin
                  tx_new_valid = 1'b1;
                  tx_new = make_tp(cur.halted ? TP_STALL : TP_NRDY, 4'd0, 1'b1, 1'b0, '0, '0);
                end else begin
                  answer_push = 1'b1;
                  answer_push_stall = cur.halted;
                end
              end
            end else if (cur.halted) begin
              verdict = V_STALL;
            end else if (s2_hdr.seq != cur.out_seq) begin
              verdict = V_SEQUENCE;
            end else if (payload ? (may_take[out_class] && stock_valid) : empty_fits) begin
              verdict = V_ACCEPT;
            end else begin
              verdict = V_NRDY;
            end
            if (payload) begin
              grant_new_valid = 1'b1;
              grant_new.accept = verdict == V_ACCEPT;
              grant_new.slot = stock_slot;
              take = verdict == V_ACCEPT;
              take_class = out_class;
              pend_write = 1'b1;
              pend_new_verdict = verdict;
            end else begin
              // zero-length packet, answered at once
              case (verdict)
                V_STALL: begin
                  tx_new_valid = 1'b1;
                  tx_new = make_tp(TP_STALL, ep, 1'b0, 1'b0, '0, '0);
                end
                V_SEQUENCE: begin
                  tx_new_valid = 1'b1;
                  tx_new = make_tp(TP_ACK, ep, 1'b0, 1'b1, cur.out_seq, out_nump);
                  out_ack = 1'b1;
                end
                V_ACCEPT: begin
                  outpkt_new_valid = 1'b1;
                  outpkt_new_zero = 1'b1;
                  outpkt_new.ctx = s2_idx;
                  tx_new_valid = 1'b1;
                  tx_new = make_tp(TP_ACK, ep, 1'b0, 1'b0, cur.out_seq + 1'b1, out_nump);
                  out_ack = 1'b1;
                  nxt.out_seq = cur.out_seq + 1'b1;
                end
                V_NRDY: begin
                  tx_new_valid = 1'b1;
                  tx_new = make_tp(TP_NRDY, ep, 1'b0, 1'b0, '0, '0);
                  nxt.nrdy = 1'b1;
                  nxt.nrdy_kind = WAIT_EMPTY;
                end
                default: begin
                end
              endcase
            end
          end
        end

        // payload of a granted data packet written or dropped
        s2_kind[EV_DONE]: begin
          if (pend_valid) begin
            pend_write = 1'b1;
            pend_new_verdict = V_DROP;
            case (pend_verdict)
              V_ACCEPT: begin
                if (s2_error) begin
                  release_mask = slot_bit(pend_slot);
                  tx_new_valid = 1'b1;
                  tx_new = make_tp(TP_ACK, ep, 1'b0, 1'b1, cur.out_seq, out_nump);
                  out_ack = 1'b1;
                end else begin
                  outpkt_new_valid = 1'b1;
                  outpkt_new.ctx = pend_ctx;
                  outpkt_new.slot = pend_slot;
                  outpkt_new.len = pend_len;
                  tx_new_valid = 1'b1;
                  tx_new = make_tp(TP_ACK, ep, 1'b0, 1'b0, cur.out_seq + 1'b1, out_nump);
                  out_ack = 1'b1;
                  nxt.out_seq = cur.out_seq + 1'b1;
                end
              end
              V_SETUP: begin
                tx_new_valid = 1'b1;
                if (s2_error) begin
                  tx_new = make_tp(TP_ACK, 4'd0, 1'b0, 1'b1, '0, 5'd1);
                end else begin
                  tx_new = make_tp(TP_ACK, 4'd0, 1'b0, 1'b0, 5'd1, 5'd1);
                  evt_new_valid = 1'b1;
                  evt_new_type = EVT_SETUP;
                  outpkt_new_valid = 1'b1;
                  outpkt_new.flush = 1'b1;
                  flush = 1'b1;
                  note_flush = 1'b1;
                  nxt = cleared(cur, 1'b0);
                  answer_push = credit_owed;
                  answer_push_stall = cur.halted;
                  nxt.ctrl_in = s2_data0[7] & (s2_data0[63:48] != '0);
                end
              end
              V_NRDY: begin
                tx_new_valid = 1'b1;
                tx_new = make_tp(TP_NRDY, ep, 1'b0, 1'b0, '0, '0);
                nxt.nrdy = 1'b1;
                nxt.nrdy_kind = WAIT_OUT;
              end
              V_SEQUENCE: begin
                tx_new_valid = 1'b1;
                tx_new = make_tp(TP_ACK, ep, 1'b0, 1'b1, cur.out_seq, out_nump);
                out_ack = 1'b1;
              end
              V_STALL: begin
                tx_new_valid = 1'b1;
                tx_new = make_tp(TP_STALL, ep, 1'b0, 1'b0, '0, '0);
              end
              V_RELEASE: begin
                release_mask = slot_bit(pend_slot);
              end
              default: begin
              end
            endcase
          end
        end

        // configuration operations
        s2_kind[EV_CFG]: begin
          if (s2_has_ctx) begin
            case (s2_op)
              EPOP_CONFIG, EPOP_DISABLE, EPOP_HALT, EPOP_CLEAR_HALT: begin
                if (s2_op != EPOP_CONFIG || s2_idx != '0) begin
                  flush = 1'b1;
                  note_flush = 1'b1;
                  note_status = (s2_op == EPOP_DISABLE) ? EST_DISABLED : EST_DROPPED;
                  pend_retarget = 1'b1;
                  nxt = cleared(cur, s2_op == EPOP_HALT);
                  answer_push = credit_owed;
                  answer_push_stall = (s2_op == EPOP_HALT) | cur.halted;
                  answer_mark = s2_op == EPOP_HALT;
                end
              end
              EPOP_CTRL_STATUS: begin
                if (s2_idx == '0) begin
                  nxt.status_ok = 1'b1;
                end
              end
              default: begin
              end
            endcase
          end
        end

        // prefetched IN packet in its slot
        s2_kind[EV_INPKT]: begin
          if (!s2_has_ctx || orphan[s2_slot]) begin
            release_mask = slot_bit(s2_slot);
            orphan_clear = slot_bit(s2_slot);
            note_drop = slot_bit(s2_slot);
          end else if (s2_error) begin
            release_mask = slot_bit(s2_slot) | fresh_mask;
            park_mask = sent_mask | linked_mask;
            orphan_set = dma_mask & ~slot_bit(s2_slot);
            nxt = cleared(cur, 1'b1);
            answer_push = credit_owed;
            answer_mark = 1'b1;
            evt_new_valid = 1'b1;
            evt_new_type = EVT_EP_ERROR;
            evt_new_status = s2_cut ? EST_CUT_OFF : EST_DMA_ERROR;
            note_flush = 1'b1;
            note_status = s2_cut ? EST_CUT_OFF : EST_DMA_ERROR;
          end else if (cur.ready_seq != cur.alloc_seq
                       && cur.ring[cur.ready_seq[2:0]] == s2_slot) begin
            len_write = 1'b1;
            nxt.ready_seq = cur.ready_seq + 1'b1;
          end else begin
            release_mask = slot_bit(s2_slot);
            note_drop = slot_bit(s2_slot);
          end
        end

        // DMA write of an OUT packet done
        s2_kind[EV_OUTDONE]: begin
          if (!s2_empty) begin
            release_mask = slot_bit(s2_slot);
          end
        end

        // an owed answer, and ERDY after an NRDY on the endpoint still bound
        s2_kind[EV_ANSWER]: begin
          tx_new_valid = 1'b1;
          tx_new = make_tp(answer_stall_now ? TP_STALL : TP_NRDY, s2_answer_ep, 1'b1, 1'b0, '0, '0);
          if (!answer_stall_now && !cur.nrdy && cur.credit == '0 && binding.enabled && is_in
              && s2_answer_ep == ep) begin
            nxt.nrdy = 1'b1;
            nxt.nrdy_kind = WAIT_IN;
          end
        end

        // scheduled service: send, ERDY and prefetch, with the context's owed
        // answers ahead of anything it sends
        s2_kind[EV_SVC]: begin
          if (s2_has_ctx && binding.enabled && !cur.halted) begin
            case (cur.nrdy_kind)
              WAIT_IN: begin
                erdy_cond = ready_left;
                erdy_nump = (6'(ready_count) < burst) ? ready_count : 5'(burst);
              end
              WAIT_STATUS: begin
                erdy_cond = cur.status_ok;
              end
              WAIT_EMPTY: begin
                erdy_cond = empty_fits & may_take[out_class];
                erdy_nump = out_nump;
              end
              default: begin
                erdy_cond = may_take[out_class];
                erdy_nump = out_nump;
              end
            endcase
            if (!answer_here && cur.credit != '0 && ready_left) begin
              send_last = (cur.credit == 5'd1) | ((cur.send_seq + 1'b1 == cur.ready_seq) & ~more_coming);
              tx_new_valid = 1'b1;
              tx_new = make_dp(ep, cur.send_seq, send_last, send_slot, send_len, 1'b0);
              nxt.send_seq = cur.send_seq + 1'b1;
              if (cur.send_seq == cur.peak_seq) begin
                nxt.peak_seq = cur.send_seq + 1'b1;
              end
              nxt.credit = send_last ? '0 : cur.credit - 1'b1;
              nxt.eob_sent = send_last;
            end else if (!answer_here && credit_owed) begin
              tx_new_valid = 1'b1;
              tx_new = make_tp(TP_NRDY, ep, 1'b1, 1'b0, '0, '0);
              nxt.nrdy = 1'b1;
              nxt.nrdy_kind = WAIT_IN;
              nxt.credit = '0;
            end else if (!answer_here && cur.nrdy && erdy_cond && link_ustate != U3) begin
              tx_new_valid = 1'b1;
              tx_new = make_tp(TP_ERDY, ep, cur.nrdy_kind == WAIT_IN, 1'b0, '0, erdy_nump);
              nxt.nrdy = 1'b0;
            end
            if (is_in && trb_here && dist_alloc < in_limit && may_take[in_class] && stock_valid
                && !pf_full) begin
              take = 1'b1;
              take_class = in_class;
              pf_new_valid = 1'b1;
              nxt.ring[cur.alloc_seq[2:0]] = stock_slot;
              nxt.alloc_seq = cur.alloc_seq + 1'b1;
            end
          end
        end

        // link reset: every packet of the context ends
        s2_kind[EV_FLUSH]: begin
          release_mask = sent_mask | unsent_mask;
          orphan_set = dma_mask;
          nxt = cleared(cur, cur.halted);
          note_flush = 1'b1;
        end

        default: begin
        end
      endcase

      // every ACK to an OUT packet with nump 0 holds the host until an ERDY,
      // as an NRDY does, retry answers included
      if (out_ack && out_nump == '0) begin
        nxt.nrdy = 1'b1;
        nxt.nrdy_kind = WAIT_OUT;
      end
    end

    // a flush parks what the link may still read, frees what never reached
    // it, and leaves what DMA is filling to be freed when it returns
    if (flush) begin
      release_mask = release_mask | fresh_mask;
      park_mask = sent_mask | linked_mask;
      orphan_set = dma_mask;
    end
  end

  // answer queue, in the order the answers were owed
  logic answer_pushed;

  assign answer_pushed = answer_push & s2_valid & ~link_reset;

  always_ff @(posedge clk) begin
    if (answer_pushed) begin
      answer_ctx[answer_write] <= s2_idx;
      answer_ep[answer_write] <= answer_push_ep;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || link_reset) begin
      answer_live <= '0;
      answer_stall <= '0;
      answer_write <= '0;
      answer_read <= '0;
      answer_count <= '0;
    end else begin
      for (int i = 0; i < ANSWER_DEPTH; i++) begin
        if (answer_mark && s2_valid && answer_ctx[i] == s2_idx) begin
          answer_stall[i] <= 1'b1;
        end
      end
      if (take_answer) begin
        answer_live[answer_read] <= 1'b0;
        answer_read <= answer_read + 1'b1;
      end
      if (answer_pushed) begin
        answer_live[answer_write] <= 1'b1;
        answer_stall[answer_write] <= answer_push_stall;
        answer_write <= answer_write + 1'b1;
      end
      answer_count <= answer_count + 4'(answer_pushed) - 4'(take_answer);
    end
  end

  // write stage register
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
      wb_svc <= 1'b0;
      wb_onehot <= '0;
      wb_ctx <= '0;
    end else begin
      wb_valid <= s2_valid & s2_has_ctx;
      wb_svc <= s2_valid & s2_kind[EV_SVC];
      wb_onehot <= s2_onehot;
      wb_ctx <= nxt;
    end
  end

  // context writes, two cycles after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < N; c++) begin
        ctx_q[c] <= '0;
      end
    end else begin
      for (int c = 0; c < N; c++) begin
        if (wb_valid && wb_onehot[c]) begin
          ctx_q[c] <= wb_ctx;
        end
      end
    end
  end

  // decide stage global state
  logic pend_next_valid;
  logic [2:0] pend_next_verdict;
  logic [CTX_W-1:0] pend_next_ctx;
  logic [SLOT_W-1:0] pend_next_slot;
  logic [LEN_W-1:0] pend_next_len;
  logic [NUM_SLOTS-1:0] link_reset_release;
  logic dropped;

  always_comb begin
    pend_next_valid = pend_valid;
    pend_next_verdict = pend_verdict;
    pend_next_ctx = pend_ctx;
    pend_next_slot = pend_slot;
    pend_next_len = pend_len;
    if (s2_valid && pend_write && s2_kind[EV_HDR]) begin
      pend_next_valid = 1'b1;
      pend_next_verdict = pend_new_verdict;
      pend_next_ctx = s2_idx;
      pend_next_slot = stock_slot;
      pend_next_len = s2_hdr.length;
    end else if (s2_valid && pend_write) begin
      pend_next_valid = 1'b0;
      pend_next_verdict = V_DROP;
    end else if (pend_retarget && pend_valid && pend_ctx == s2_idx && pend_has_ctx) begin
      pend_next_verdict = (pend_verdict == V_ACCEPT) ? V_RELEASE : V_DROP;
    end
  end

  // a link reset ends the packet being received; its slot is no longer written
  assign link_reset_release = (link_reset && pend_next_valid
                               && (pend_next_verdict == V_ACCEPT || pend_next_verdict == V_RELEASE))
                            ? slot_bit(pend_next_slot) : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
      pend_verdict <= V_DROP;
      pend_ctx <= '0;
      pend_slot <= '0;
      pend_len <= '0;
      orphan <= '0;
      dropped <= 1'b0;
      drop_count <= '0;
      retry_accepted <= 1'b0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        slot_len[s] <= '0;
      end
    end else begin
      pend_valid <= pend_next_valid & ~link_reset;
      pend_verdict <= pend_next_verdict;
      pend_ctx <= pend_next_ctx;
      pend_slot <= pend_next_slot;
      pend_len <= pend_next_len;
      orphan <= (orphan | orphan_set) & ~orphan_clear;
      dropped <= drop & s2_valid;
      if (dropped && drop_count != '1) begin
        drop_count <= drop_count + 1'b1;
      end
      retry_accepted <= retry_new & ~link_reset;
      if (len_write) begin
        slot_len[s2_slot] <= s2_len;
      end
    end
  end

  // acknowledgements and flushes toward the TRB completions
  always_ff @(posedge clk) begin
    if (rst) begin
      in_note <= '0;
    end else begin
      in_note.ack <= note_ack;
      in_note.drop <= note_drop;
      in_note.flush <= note_flush;
      in_note.ctx <= s2_idx;
      in_note.status <= note_status;
    end
  end

  // slot accounting and the free list ports
  logic [NUM_SLOTS-1:0] release_all;
  logic take_now;

  assign take_now = take & s2_valid;
  assign release_all = release_mask | link_reset_release;

  usbd_txn_slots u_slots (
    .clk           (clk),
    .rst           (rst),
    .link_reset    (link_reset),
    .region_en     (region_en),
    .alloc_valid   (alloc_valid),
    .alloc_ready   (alloc_ready),
    .alloc_slot    (alloc_slot),
    .free_valid    (free_valid),
    .free_ready    (free_ready),
    .free_slot     (free_slot),
    .take          (take_now),
    .take_class    (take_class),
    .release_mask  (release_all),
    .park_mask     (park_mask),
    .lane_held     (tx_held_slots),
    .park_last     (park_last),
    .queue_drained (queue_drained),
    .stock_valid   (stock_valid),
    .stock_slot    (stock_slot),
    .may_take      (may_take),
    .out_headroom  (out_headroom),
    .alloc_pending (alloc_pending),
    .free_pending  (free_pending),
    .busy          (slots_busy)
  );

  // transmit commands: one output register fed by the retry queue first, so a
  // reissue never waits behind main-lane commands that are not yet offered.
  // A main command is staged for a cycle before it joins its queue, which
  // keeps the queue's bookkeeping out of the decide stage; a reissue skips
  // the stage because its window is counted in cycles.
  // A main command is loaded only after tx_cmd_ready, seen with the register
  // empty and its lane bit clear, showed room in the main lane. It is then
  // taken in the cycle it is offered, so a reissue never waits behind a main
  // command held up by a full lane. Room only grows between the look and the
  // offer, because every push into the lane comes from here.
  logic tx_done;
  logic tx_free;
  logic new_retry;
  logic load_retry;
  logic load_new_retry;
  logic load_main;
  logic retry_push;
  logic stage_valid;
  tx_cmd_t stage_cmd;
  logic main_room;
  logic main_cancelled;
  logic skip_main;
  tx_cmd_t main_stored [MAIN_DEPTH];
  logic [MAIN_DEPTH-1:0] main_cancel;
  logic stage_cancel;

  assign tx_done = tx_out_valid & tx_cmd_ready & region_en[REG_TXN] & region_en[REG_LINK];
  assign tx_free = ~tx_out_valid | tx_done;
  assign new_retry = tx_new_valid & retry_new & s2_valid & ~link_reset;
  assign load_retry = tx_free & retry_valid;
  assign load_new_retry = tx_free & ~retry_valid & new_retry;
  assign load_main = ~tx_out_valid & main_room & ~retry_valid & ~new_retry & main_valid & ~main_cancelled;
  assign skip_main = main_valid & main_cancelled;

  // A reissue cancels the queued data packets of its endpoint, which the
  // retry sends again after it. They were decided before the retry and would
  // otherwise reach the link behind the reissue, out of sequence. u_link_tx
  // does the same for those already passed to it.
  function automatic logic stale(input tx_cmd_t cmd, input logic [3:0] ep);
    return (cmd.hdr.ptype == PT_DP) & cmd.hdr.dir & (cmd.hdr.ep_num == ep) & ~cmd.reissue;
  endfunction

  always_comb begin
    for (int e = 0; e < MAIN_DEPTH; e++) begin
      main_cancel[e] = new_retry & stale(main_stored[e], tx_new.hdr.ep_num);
    end
    stage_cancel = new_retry & stale(stage_cmd, tx_new.hdr.ep_num);
  end

  always_ff @(posedge clk) begin
    if (rst || link_reset) begin
      main_room <= 1'b0;
    end else begin
      main_room <= ~tx_out_valid & ~tx_out.reissue & tx_cmd_ready & ~load_main;
    end
  end

  assign retry_push = new_retry & ~load_new_retry;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_cmd <= '0;
    end else begin
      stage_valid <= tx_new_valid & ~retry_new & s2_valid & ~link_reset;
      stage_cmd <= tx_new;
    end
  end

  usbd_txn_queue #(
    .WIDTH ($bits(tx_cmd_t)),
    .DEPTH (MAIN_DEPTH)
  ) u_main_queue (
    .clk       (clk),
    .rst       (rst),
    .clear     (link_reset),
    .push      (stage_valid & ~link_reset & ~stage_cancel),
    .push_data (stage_cmd),
    .pop       (load_main | skip_main),
    .valid     (main_valid),
    .head      (main_head),
    .count     (main_count),
    .stored    (main_stored),
    .cancel    (main_cancel),
    .head_cancelled (main_cancelled)
  );

  tx_cmd_t retry_stored [RETRY_DEPTH];
  logic retry_cancelled;

  usbd_txn_queue #(
    .WIDTH ($bits(tx_cmd_t)),
    .DEPTH (RETRY_DEPTH)
  ) u_retry_queue (
    .clk       (clk),
    .rst       (rst),
    .clear     (link_reset),
    .push      (retry_push),
    .push_data (tx_new),
    .pop       (load_retry),
    .valid     (retry_valid),
    .head      (retry_head),
    .count     (retry_count),
    .stored    (retry_stored),
    .cancel    ('0),
    .head_cancelled (retry_cancelled)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_out_valid <= 1'b0;
      tx_out <= '0;
    end else if (link_reset) begin
      tx_out_valid <= 1'b0;
      tx_out.reissue <= 1'b0;
    end else if (tx_free) begin
      tx_out_valid <= load_retry | load_new_retry | load_main;
      if (load_retry) begin
        tx_out <= retry_head;
      end else if (load_new_retry) begin
        tx_out <= tx_new;
      end else if (load_main) begin
        tx_out <= main_head;
      end else begin
        tx_out.reissue <= 1'b0;
      end
    end
  end

  assign tx_cmd_valid = tx_out_valid;
  assign tx_cmd = tx_out;

  // Commands that were in the transmit queues when slots were last parked, by
  // lane. One of them may still name a parked slot, so no parked slot returns
  // until all of them have been passed to u_link_tx or dropped. The count is
  // taken in the cycle after the park: a command that left the queues in the
  // park cycle is by then in a lane, where u_link_tx reports its slot. Each
  // lane's queue is in order (output register, queue, stage register), and an
  // entry that leaves at position p was counted if p is below the count.
  logic park_last;
  logic [2:0] ahead_main;
  logic [1:0] ahead_retry;
  logic [2:0] queued_main;
  logic [1:0] queued_retry;
  logic [2:0] base_main;
  logic [1:0] base_retry;
  logic out_main;
  logic out_retry;
  logic left_sent;
  logic left_skipped;
  logic left_cancelled;
  logic left_retry;

  assign out_main = tx_out_valid & ~tx_out.reissue;
  assign out_retry = tx_out_valid & tx_out.reissue;
  assign queued_main = 3'(out_main) + 3'(main_count) + 3'(stage_valid);
  assign queued_retry = 2'(out_retry) + retry_count;
  assign base_main = park_last ? queued_main : ahead_main;
  assign base_retry = park_last ? queued_retry : ahead_retry;
  assign left_sent = tx_done & out_main & (base_main != '0);
  assign left_skipped = skip_main & (base_main > 3'(out_main));
  assign left_cancelled = stage_valid & stage_cancel & (base_main == queued_main);
  assign left_retry = tx_done & out_retry & (base_retry != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      park_last <= 1'b0;
    end else begin
      park_last <= park_mask != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || link_reset) begin
      ahead_main <= '0;
      ahead_retry <= '0;
    end else begin
      ahead_main <= base_main - 3'(left_sent) - 3'(left_skipped) - 3'(left_cancelled);
      ahead_retry <= base_retry - 2'(left_retry);
    end
  end

  assign queue_drained = (base_main == '0) & (base_retry == '0);

  // receive grant
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
      grant_q <= '0;
    end else if (link_reset) begin
      grant_valid <= 1'b0;
    end else if (grant_new_valid && s2_valid) begin
      grant_valid <= 1'b1;
      grant_q <= grant_new;
    end else if (rx_grant_ready && region_en[REG_TXN] && region_en[REG_LINK]) begin
      grant_valid <= 1'b0;
    end
  end

  assign rx_grant_valid = grant_valid;
  assign rx_grant = grant_q;

  // OUT packets toward u_trb, with a SETUP's flush of context 0 in their
  // order, so that the flush reaches every packet decided before it
  logic opq_done;
  logic outpkt_push;

  assign outpkt_push = outpkt_new_valid & s2_valid;
  assign opq_done = opq_valid & out_pkt_ready & region_en[REG_TXN];

  out_pkt_t opq_stored [OUT_DEPTH];
  logic opq_cancelled;

  usbd_txn_queue #(
    .WIDTH ($bits(out_pkt_t)),
    .DEPTH (OUT_DEPTH)
  ) u_out_queue (
    .clk       (clk),
    .rst       (rst),
    .clear     (1'b0),
    .push      (outpkt_push),
    .push_data (outpkt_new),
    .pop       (opq_done),
    .valid     (opq_valid),
    .head      (opq_head),
    .count     (opq_count),
    .stored    (opq_stored),
    .cancel    ('0),
    .head_cancelled (opq_cancelled)
  );

  assign out_pkt_valid = opq_valid;
  assign out_pkt = opq_head;

  // OUT packets of each context from their decision to their out_done. Every
  // packet handed on comes back on out_done, flushed ones included. The next
  // packet may drain while the cached TRBs surely take it after these. A
  // full-size packet takes 1,024 bytes of its TRB and a shorter one ends it,
  // so after a short packet, until the context's packets are all back, each
  // packet is counted as ending a TRB.
  logic [N-1:0][4:0] out_held;
  logic [N-1:0] out_receiving;
  logic [N-1:0] receiving_short;
  logic [N-1:0] short_held;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      out_receiving[c] = pend_valid & (pend_verdict == V_ACCEPT) & (pend_ctx == CTX_W'(c));
      receiving_short[c] = out_receiving[c] & (pend_len < MAX_PACKET);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_held <= '0;
      short_held <= '0;
      drain_ready <= '0;
    end else begin
      for (int c = 0; c < N; c++) begin
        logic counted;
        logic [5:0] ahead;
        counted = outpkt_push && !outpkt_new.flush && outpkt_new.ctx == CTX_W'(c);
        out_held[c] <= out_held[c] + 5'(counted) - 5'(take_outdone && outdone_q.ctx == CTX_W'(c));
        if (counted && outpkt_new.len < MAX_PACKET) begin
          short_held[c] <= 1'b1;
        end else if (out_held[c] == '0) begin
          short_held[c] <= 1'b0;
        end
        ahead = 6'(out_held[c]) + 6'(out_receiving[c]);
        drain_ready[c] <= trb_avail[c]
                        & ((short_held[c] | receiving_short[c]) ? ({1'b0, trb_cached[c]} > ahead)
                                                                : (trb_room[c] > ahead));
      end
    end
  end

  // Zero-length OUT packets from their ACK to their out_done. They hold no
  // slot, so this count alone bounds them in u_trb's parking area.
  logic empty_admitted;
  logic empty_answered;

  assign empty_admitted = outpkt_push & outpkt_new_zero;
  assign empty_answered = s2_valid & s2_kind[EV_OUTDONE] & s2_empty;
  assign empty_room = empty_count != 2'(EMPTY_LIMIT);

  // the last place is kept for packets of an endpoint with a TRB cached and
  // of context 0, so that zero-length packets waiting for TRBs hold off no
  // endpoint that can drain
  assign empty_room_notrb = empty_count < 2'(EMPTY_LIMIT - 1);
  assign empty_fits = (out_class == C_OUT_NOTRB) ? empty_room_notrb : empty_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      empty_count <= '0;
    end else begin
      empty_count <= empty_count + 2'(empty_admitted) - 2'(empty_answered);
    end
  end

  // events toward u_trb
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_full <= 1'b0;
      evt_type <= '0;
      evt_ctx <= '0;
      evt_status <= '0;
      evt_data <= '0;
    end else if (evt_new_valid && s2_valid) begin
      evt_full <= 1'b1;
      evt_type <= evt_new_type;
      evt_ctx <= s2_idx;
      evt_status <= evt_new_status;
      evt_data <= (evt_new_type == EVT_SETUP) ? s2_data0 : '0;
    end else if (evt_ready && region_en[REG_TXN]) begin
      evt_full <= 1'b0;
    end
  end

  assign evt_valid = evt_full;
  assign evt = {evt_data, 32'h0, 16'h0, evt_status, evt_ctx, evt_type};

  // prefetch commands
  always_ff @(posedge clk) begin
    if (rst) begin
      pf_full <= 1'b0;
      pf_q <= '0;
    end else if (pf_new_valid && s2_valid) begin
      pf_full <= 1'b1;
      pf_q.ctx <= s2_idx;
      pf_q.slot <= stock_slot;
    end else if (pf_cmd_ready && region_en[REG_TXN]) begin
      pf_full <= 1'b0;
    end
  end

  assign pf_cmd_valid = pf_full;
  assign pf_cmd = pf_q;

  // link reset walk over every context
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_busy <= 1'b0;
      walk_idx <= '0;
    end else if (link_reset) begin
      walk_busy <= 1'b1;
      walk_idx <= '0;
    end else if (take_flush) begin
      walk_busy <= 32'(walk_idx) != N - 1;
      walk_idx <= walk_idx + 1'b1;
    end
  end

  // scheduler: candidates from the tables, one cycle old
  logic [N-1:0] send_wait;
  logic [N-1:0] answer_wait;
  logic [N-1:0] erdy_wait;
  logic [N-1:0] erdy_out_wait;
  logic [N-1:0] fetch_wait;
  logic [N-1:0] ack_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      send_wait <= '0;
      answer_wait <= '0;
      erdy_wait <= '0;
      erdy_out_wait <= '0;
      fetch_wait <= '0;
      ack_wait <= '0;
    end else begin
      for (int c = 0; c < N; c++) begin
        logic active;
        logic held_reading;
        logic in_dir;
        logic [2:0] class_in;
        logic [3:0] held;
        active = bind_q[c].enabled & ~ctx_q[c].halted;
        held = 4'(ctx_q[c].alloc_seq - ctx_q[c].ack_seq);
        held_reading = ctx_q[c].wanted | (ctx_q[c].send_seq != ctx_q[c].ack_seq);
        in_dir = (c == 0) ? ctx_q[c].ctrl_in : bind_q[c].dir;
        class_in = (c == 0) ? C_IN_CTL : held_reading ? C_IN_DRAIN : C_IN_AHEAD;
        send_wait[c] <= active & (ctx_q[c].credit != '0)
                      & (ctx_q[c].send_seq != ctx_q[c].ready_seq);
        answer_wait[c] <= bind_q[c].enabled & (ctx_q[c].credit != '0)
                        & (ctx_q[c].send_seq == ctx_q[c].ack_seq)
                        & (ctx_q[c].send_seq == ctx_q[c].ready_seq);
        erdy_wait[c] <= active & ctx_q[c].nrdy
                      & (((ctx_q[c].nrdy_kind == WAIT_IN)
                          & (ctx_q[c].send_seq != ctx_q[c].ready_seq))
                         | ((ctx_q[c].nrdy_kind == WAIT_STATUS) & ctx_q[c].status_ok));
        erdy_out_wait[c] <= active & ctx_q[c].nrdy
                          & ((ctx_q[c].nrdy_kind == WAIT_OUT)
                             | ((ctx_q[c].nrdy_kind == WAIT_EMPTY)
                                & (((c == 0) | drain_ready[c]) ? empty_room : empty_room_notrb)));
        fetch_wait[c] <= active & in_dir & (held < (held_reading ? 4'(RING) : 4'd4))
                       & may_take[class_in];
        ack_wait[c] <= ctx_q[c].send_seq != ctx_q[c].ack_seq;
      end
    end
  end

  logic [N-1:0] out_room;
  logic [N-1:0] in_flight;
  logic [N-1:0] in_service;
  logic [N-1:0] candidate;
  logic pick_found;
  logic [$clog2(N)-1:0] pick_index;
  logic tx_space;

  assign tx_space = 3'(main_count) + 3'(stage_valid) < 3'(MAIN_DEPTH);

  always_comb begin
    for (int c = 0; c < N; c++) begin
      out_room[c] = (c == 0) ? may_take[C_OUT_CTL]
                  : drain_ready[c] ? may_take[C_OUT_DRAIN] : may_take[C_OUT_NOTRB];
    end
    in_flight = '0;
    if (s2_valid && s2_kind[EV_SVC]) begin
      in_flight = in_flight | s2_onehot;
    end
    if (wb_svc) begin
      in_flight = in_flight | wb_onehot;
    end
    in_service = in_flight;
    if (svc_valid) begin
      in_service = in_service | decode(svc_idx);
    end
    candidate = (((send_wait | answer_wait | ((erdy_wait | (erdy_out_wait & out_room))
                                & {N{link_ustate != U3}})) & {N{tx_space}})
                 | (fetch_wait & trb_avail & {N{stock_valid & ~pf_full}}))
              & ~in_service & {N{~walk_busy}};
  end

  // the pick works from the candidates of the cycle before, and only while the
  // service register is empty; wake uses the candidates at once
  logic [N-1:0] candidate_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_q <= '0;
    end else begin
      candidate_q <= candidate;
    end
  end

  usbd_txn_pick #(
    .WIDTH (N)
  ) u_pick (
    .clk     (clk),
    .rst     (rst),
    .request (candidate_q & ~in_flight),
    .advance (~svc_valid),
    .found   (pick_found),
    .index   (pick_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      svc_valid <= 1'b0;
      svc_idx <= '0;
    end else if (!svc_valid) begin
      svc_valid <= pick_found;
      svc_idx <= CTX_W'(pick_index);
    end else if (take_svc) begin
      svc_valid <= 1'b0;
    end
  end

  // wake requests
  logic work;
  logic toward_link;

  assign toward_link = tx_out_valid | stage_valid | main_valid | retry_valid | grant_valid;
  assign work = ack_valid | other_valid | done_full | inpkt_full | outdone_full | cfg_full | svc_valid
              | (answer_count != '0)
              | (candidate != '0) | s2_valid | wb_valid | walk_busy | toward_link | opq_valid
              | evt_full | pf_full | slots_busy | (ack_wait != '0) | retry_accepted | dropped;

  always_comb begin
    wake = '0;
    wake[REG_TXN] = work;
    wake[REG_LINK] = toward_link | (ack_wait != '0);
    wake[REG_BUF] = alloc_pending | free_pending | (ack_wait != '0);
  end

  // checks
  ahead_in_queues: assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (link_reset !== 1'b0))
    (ahead_main <= queued_main) && (ahead_retry <= queued_retry));

  done_after_grant: assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (link_reset !== 1'b0))
    take_done |-> pend_valid);

  in_packet_in_order: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (s2_valid && s2_kind[EV_INPKT] && s2_has_ctx && !orphan[s2_slot] && !s2_error)
      |-> (cur.ready_seq != cur.alloc_seq) && (cur.ring[cur.ready_seq[2:0]] == s2_slot));

  empty_answer_counted: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    empty_answered |-> (empty_count != '0));

  out_return_counted: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    take_outdone |-> (out_held[outdone_q.ctx] != '0));

  out_held_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    outpkt_push && !outpkt_new.flush |-> (out_held[outpkt_new.ctx] != '1));

  empty_within_limit: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    empty_admitted |-> empty_room);

  answer_within_depth: assert property (@(posedge clk) disable iff ((rst !== 1'b0) || (link_reset !== 1'b0))
    answer_pushed |-> (answer_count < 4'(ANSWER_DEPTH)) || take_answer);

  ring_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    s2_valid |-> (cur.alloc_seq - cur.ack_seq) <= SEQ_W'(RING));

  peak_in_window: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (s2_valid && s2_has_ctx) |-> (dist_send <= dist_peak) && (dist_peak <= dist_ready));

endmodule
