module usbd_reset_ctrl
  import usbd_pkg::*;
(
  input  logic core_clk,
  input  logic link_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic link_rst_n,
  input  logic fabric_rst_n,
  input  logic test_mode,
  input  logic link_quiet,
  input  logic fabric_quiet,
  input  logic fabric_drained,
  input  logic core_fabric_drained,

  output logic core_srst,
  output logic core_flush_link,
  output logic core_flush_fabric,
  output logic reset_busy,

  output logic link_srst,
  output logic link_close,
  output logic link_flush,

  output logic fabric_srst,
  output logic fabric_close,
  output logic fabric_flush,
  output logic fabric_core_reset
);

  localparam int NUM_PARTNERS = 2;
  localparam int LINK = 0;
  localparam int FABRIC = 1;
  localparam int RESET_CYCLES = 8;

  // partner domain states
  typedef enum logic [2:0] {
    PS_OPEN,
    PS_CLOSING,
    PS_CLOSED,
    PS_FLUSHED,
    PS_RESET,
    PS_RESET_FLUSHED,
    PS_HELD
  } partner_state_t;

  // core domain states
  typedef enum logic [1:0] {
    CS_RUN,
    CS_CLOSE,
    CS_RESET,
    CS_OPEN
  } core_state_t;

  typedef enum logic [1:0] {
    FS_IDLE,
    FS_DRAIN,
    FS_FLUSH,
    FS_OPEN
  } flush_state_t;

  logic [NUM_PARTNERS-1:0] partner_clk;
  logic [NUM_PARTNERS-1:0] partner_rst_n;
  logic [NUM_PARTNERS-1:0] partner_quiet;
  logic [NUM_PARTNERS-1:0] partner_srst;
  logic [NUM_PARTNERS-1:0] partner_close;
  logic [NUM_PARTNERS-1:0] partner_flush;

  assign partner_clk = {fabric_clk, link_clk};
  assign partner_rst_n = {fabric_rst_n, link_rst_n};
  assign partner_quiet = {fabric_quiet, link_quiet};

  assign link_srst = partner_srst[LINK];
  assign link_close = partner_close[LINK];
  assign link_flush = partner_flush[LINK];
  assign fabric_srst = partner_srst[FABRIC];
  assign fabric_close = partner_close[FABRIC];
  assign fabric_flush = partner_flush[FABRIC];

  // levels between the core and each partner
  logic [NUM_PARTNERS-1:0] close_request;
  logic [NUM_PARTNERS-1:0] flush_request;
  logic [NUM_PARTNERS-1:0] closed_ack;
  logic [NUM_PARTNERS-1:0] flushed_ack;
  logic [NUM_PARTNERS-1:0] reset_request;
  logic [NUM_PARTNERS-1:0] closed_ack_core;
  logic [NUM_PARTNERS-1:0] flushed_ack_core;
  logic [NUM_PARTNERS-1:0] reset_request_core;
  logic                    drained_ack_core;

  // partner domains
  for (genvar p = 0; p < NUM_PARTNERS; p++) begin : gen_partner
    logic pin_reset;
    logic close_seen;
    logic flush_seen;
    logic quiet_q;
    partner_state_t state;
    partner_state_t state_next;
    logic close_q;
    logic core_pin;
    logic core_hold_next;

    usbd_reset_sync u_reset_sync (
      .clk       (partner_clk[p]),
      .rst_n_in  (partner_rst_n[p]),
      .test_mode (test_mode),
      .rst_out   (pin_reset)
    );

    usbd_sync_bit u_sync_close (
      .clk (partner_clk[p]),
      .rst (1'b0),
      .d   (close_request[p]),
      .q   (close_seen)
    );

    usbd_sync_bit u_sync_flush (
      .clk (partner_clk[p]),
      .rst (1'b0),
      .d   (flush_request[p]),
      .q   (flush_seen)
    );

    always_comb begin
      state_next = state;
      case (state)
        PS_OPEN: begin
          if (close_seen) begin
            state_next = PS_CLOSING;
          end
        end
        PS_CLOSING: begin
          if (quiet_q) begin
            state_next = PS_CLOSED;
          end
        end
        PS_CLOSED: begin
          if (flush_seen) begin
            state_next = PS_FLUSHED;
          end else if (!close_seen) begin
            state_next = PS_OPEN;
          end
        end
        PS_RESET: begin
          if (flush_seen) begin
            state_next = PS_RESET_FLUSHED;
          end
        end
        PS_RESET_FLUSHED: begin
          if (!flush_seen) begin
            state_next = PS_RESET;
          end else if (!pin_reset) begin
            state_next = PS_HELD;
          end
        end
        PS_FLUSHED,
        PS_HELD: begin
          if (!close_seen && !flush_seen) begin
            state_next = PS_OPEN;
          end
        end
        default: begin
          state_next = PS_RESET;
        end
      endcase
      if (pin_reset) begin
        if (flush_seen) begin
          state_next = PS_RESET_FLUSHED;
        end else begin
          state_next = PS_RESET;
        end
      end
    end

    // the halves take the flush at the edge after it rises, so the flush is
    // acknowledged one cycle after it is driven
    // quiet is taken one cycle late, so that a quiet computed before close
    // reached the unit cannot end the close early
    always_ff @(posedge partner_clk[p]) begin
      quiet_q <= partner_quiet[p] & partner_close[p] & (state == PS_CLOSING);
    end

    // the pin reset reaches the domain's logic without a register, so its
    // ports are closed from the first edge inside the reset
    logic srst_q;

    assign partner_srst[p] = srst_q | pin_reset;
    assign partner_close[p] = close_q | core_pin;

    always_ff @(posedge partner_clk[p]) begin
      state <= state_next;
      srst_q <= (state_next == PS_RESET) | (state_next == PS_RESET_FLUSHED) | (state_next == PS_HELD);
      close_q <= (state_next != PS_OPEN) | core_hold_next;
      partner_flush[p] <= (state_next == PS_FLUSHED) | (state_next == PS_RESET_FLUSHED)
                        | (state_next == PS_HELD);
      closed_ack[p] <= (state_next == PS_CLOSED) | (state_next == PS_FLUSHED) | (state_next == PS_HELD);
      flushed_ack[p] <= partner_flush[p] & ((state_next == PS_FLUSHED) | (state_next == PS_RESET_FLUSHED)
                                          | (state_next == PS_HELD));
      reset_request[p] <= (state_next == PS_RESET) | (state_next == PS_RESET_FLUSHED);
    end

    // The fabric ports close from the next fabric_clk edge after core_rst_n
    // falls, and stay closed until the core's own close has arrived after
    // the pin's release. One more edge lets a close still seen from a
    // sequence that ended just before the pin fell run out first.
    // In the fabric's own reset, drained_ack tells the core that the
    // responses the port took before it have all gone into the crossings.
    if (p == FABRIC) begin : gen_fabric
      logic core_pin_q;
      logic core_hold_q;
      logic drained_ack;

      usbd_reset_sync u_core_reset_sync (
        .clk       (partner_clk[p]),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_out   (core_pin)
      );

      assign core_hold_next = core_pin | core_pin_q | (core_hold_q & ~(close_seen & (state_next != PS_OPEN)));

      always_ff @(posedge partner_clk[p]) begin
        core_pin_q <= core_pin;
        core_hold_q <= core_hold_next;
      end

      always_ff @(posedge partner_clk[p]) begin
        drained_ack <= (state_next == PS_RESET) & fabric_drained;
      end

      usbd_sync_bit u_sync_drained (
        .clk (core_clk),
        .rst (1'b0),
        .d   (drained_ack),
        .q   (drained_ack_core)
      );
    end else begin : gen_link
      assign core_pin = 1'b0;
      assign core_hold_next = 1'b0;
    end

    usbd_sync_bit u_sync_closed (
      .clk (core_clk),
      .rst (1'b0),
      .d   (closed_ack[p]),
      .q   (closed_ack_core[p])
    );

    usbd_sync_bit u_sync_flushed (
      .clk (core_clk),
      .rst (1'b0),
      .d   (flushed_ack[p]),
      .q   (flushed_ack_core[p])
    );

    usbd_sync_bit u_sync_request (
      .clk (core_clk),
      .rst (1'b0),
      .d   (reset_request[p]),
      .q   (reset_request_core[p])
    );
  end

  // the core reset as the fabric domain sees it, for the command crossing,
  // which a fabric reset alone does not clear
  usbd_sync_bit u_sync_core_reset (
    .clk (fabric_clk),
    .rst (1'b0),
    .d   (core_srst),
    .q   (fabric_core_reset)
  );

  // core domain
  logic core_pin_reset;

  usbd_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (core_pin_reset)
  );

  core_state_t core_state;
  core_state_t core_state_next;
  flush_state_t [NUM_PARTNERS-1:0] flush_state;
  flush_state_t [NUM_PARTNERS-1:0] flush_state_next;
  logic [$clog2(RESET_CYCLES)-1:0] reset_count;
  logic reset_done;
  logic [NUM_PARTNERS-1:0] partner_down;
  logic [NUM_PARTNERS-1:0] partner_flushed;
  logic [NUM_PARTNERS-1:0] partner_up;
  logic [NUM_PARTNERS-1:0] want_close;
  logic [NUM_PARTNERS-1:0] want_flush;
  logic [NUM_PARTNERS-1:0] close_next;
  logic [NUM_PARTNERS-1:0] flush_next;
  logic [NUM_PARTNERS-1:0] halves_flush;
  logic [NUM_PARTNERS-1:0] halves_flush_next;
  logic [NUM_PARTNERS-1:0] drain_done;
  logic                    pin_hold;

  // a partner in its own reset has its ports closed and its halves idle,
  // and cannot leave that reset while the close is held
  assign partner_down = (close_request & closed_ack_core) | reset_request_core;
  assign partner_flushed = flush_request & flushed_ack_core;
  assign partner_up = ~closed_ack_core & ~flushed_ack_core;
  assign reset_done = reset_count == '1;
  assign pin_hold = core_pin_reset & (core_state_next == CS_RESET);

  always_comb begin
    core_state_next = core_state;
    if (core_pin_reset) begin
      if (core_state == CS_RESET || (&partner_down)) begin
        core_state_next = CS_RESET;
      end else begin
        core_state_next = CS_CLOSE;
      end
    end else begin
      case (core_state)
        CS_CLOSE: begin
          if (&partner_down) begin
            core_state_next = CS_RESET;
          end
        end
        CS_RESET: begin
          if (reset_done && (&partner_flushed)) begin
            core_state_next = CS_OPEN;
          end
        end
        CS_OPEN: begin
          if (&partner_up) begin
            core_state_next = CS_RUN;
          end
        end
        default: begin
          core_state_next = CS_RUN;
        end
      endcase
    end
  end

  // flushes for a partner's own reset while the core runs
  for (genvar p = 0; p < NUM_PARTNERS; p++) begin : gen_flush
    always_comb begin
      flush_state_next[p] = flush_state[p];
      if (core_pin_reset || core_state != CS_RUN || core_state_next != CS_RUN) begin
        flush_state_next[p] = FS_IDLE;
      end else begin
        case (flush_state[p])
          FS_IDLE: begin
            if (reset_request_core[p] && partner_up[p]) begin
              flush_state_next[p] = drain_done[p] ? FS_FLUSH : FS_DRAIN;
            end
          end
          FS_DRAIN: begin
            if (drain_done[p]) begin
              flush_state_next[p] = FS_FLUSH;
            end
          end
          FS_FLUSH: begin
            if (partner_flushed[p] && closed_ack_core[p] && !reset_request_core[p]) begin
              flush_state_next[p] = FS_OPEN;
            end
          end
          default: begin
            if (partner_up[p]) begin
              flush_state_next[p] = FS_IDLE;
            end
          end
        endcase
      end
    end

    // a close or flush interrupted by a core reset keeps its levels until
    // the core reset takes over
    assign halves_flush_next[p] = (core_state_next == CS_RESET) | (flush_state_next[p] == FS_FLUSH)
                                | ((core_state_next == CS_CLOSE) & halves_flush[p]);
    assign want_close[p] = (core_state_next == CS_CLOSE) | (core_state_next == CS_RESET)
                         | (flush_state_next[p] == FS_FLUSH);
    assign want_flush[p] = (core_state_next == CS_RESET) | (flush_state_next[p] == FS_FLUSH)
                         | ((core_state_next == CS_CLOSE) & flush_request[p]);

    // A request rises only after the last acknowledge has fallen, so a late
    // acknowledge from the previous request is never taken for this one.
    // While the pin holds the core in reset the requests rise at once, so
    // that they are known from the pin alone at power-up. The core cannot
    // leave that reset before 8 cycles after the pin's release.
    assign close_next[p] = want_close[p] & (close_request[p] | ~closed_ack_core[p] | pin_hold);
    assign flush_next[p] = want_flush[p] & (flush_request[p] | ~flushed_ack_core[p] | pin_hold);
  end

  // The fabric's own reset is flushed only once the responses that its port
  // took before the reset have been used on the core side. drained_ack rises
  // an edge after the last write into a crossing, so the core sees that
  // write no later than the level, and the level is taken one cycle late so
  // that the crossing's output register holds the write by then.
  logic drained_core_q;

  always_ff @(posedge core_clk) begin
    drained_core_q <= drained_ack_core;
  end

  assign drain_done[LINK] = 1'b1;
  assign drain_done[FABRIC] = drained_core_q & core_fabric_drained;

  assign core_flush_link = halves_flush[LINK];
  assign core_flush_fabric = halves_flush[FABRIC];

  always_ff @(posedge core_clk) begin
    core_state <= core_state_next;
    flush_state <= flush_state_next;
    close_request <= close_next;
    flush_request <= flush_next;
    halves_flush <= halves_flush_next;
    core_srst <= core_state_next == CS_RESET;
    reset_busy <= core_pin_reset | (core_state_next != CS_RUN)
                | (flush_state_next[LINK] != FS_IDLE) | (flush_state_next[FABRIC] != FS_IDLE);
  end

  always_ff @(posedge core_clk) begin
    if (core_state != CS_RESET || core_pin_reset) begin
      reset_count <= '0;
    end else if (!reset_done) begin
      reset_count <= reset_count + 1'b1;
    end
  end

endmodule
