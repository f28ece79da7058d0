module usbd_cfg
  import usbd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [NUM_REGIONS-1:0] region_en,
  output logic [NUM_REGIONS-1:0] wake,

  output logic                   ep_cfg_valid,
  input  logic                   ep_cfg_ready,
  output ep_cfg_t                ep_cfg,
  output logic                   ring_cfg_valid,
  input  logic                   ring_cfg_ready,
  output ring_cfg_t              ring_cfg,
  output logic                   evt_valid,
  input  logic                   evt_ready,
  output evt_t                   evt,

  output logic [6:0]             dev_addr,
  output logic [63:4]            evt_base,
  output logic [3:0]             evt_size_log2,
  output logic [15:0]            evt_deq,
  input  logic [15:0]            evt_enq,
  input  logic [15:0]            drop_count,
  input  logic [1:0]             link_ustate,

  input  logic                   fabric_clk,
  input  logic                   fabric_srst,
  input  logic                   fabric_close,
  input  logic                   fabric_core_reset,
  output logic                   fabric_quiet,
  input  logic                   cmd_tvalid,
  output logic                   cmd_tready,
  input  logic [31:0]            cmd_tdata,
  input  logic                   cmd_tlast,
  output logic                   irq
);

  localparam logic [23:0] ERR_OPCODE = 24'd1;
  localparam logic [23:0] ERR_LENGTH = 24'd2;
  localparam logic [23:0] ERR_ARGUMENT = 24'd3;
  localparam logic [23:0] ERR_CONTEXT = 24'd4;
  localparam logic [23:0] ERR_BOUND = 24'd5;

  localparam logic [11:0] OFS_DEVADDR = 12'h000;
  localparam logic [11:0] OFS_CTRL = 12'h004;
  localparam logic [11:0] OFS_EVT_BASE_LO = 12'h008;
  localparam logic [11:0] OFS_EVT_BASE_HI = 12'h00c;
  localparam logic [11:0] OFS_EVT_SIZE = 12'h010;
  localparam logic [11:0] OFS_EVT_DEQ = 12'h014;
  localparam logic [11:0] OFS_EVT_ENQ = 12'h018;
  localparam logic [11:0] OFS_STATUS = 12'h01c;
  localparam logic [11:0] OFS_ERRCOUNT = 12'h020;

  localparam logic [1:0] EX_IDLE = 2'd0;
  localparam logic [1:0] EX_APPLY = 2'd1;
  localparam logic [1:0] EX_FIRST = 2'd2;
  localparam logic [1:0] EX_SECOND = 2'd3;

  logic txn_on;

  assign txn_on = region_en[REG_TXN];

  // fabric half and crossing

  logic        port_valid;
  logic        port_ready;
  logic [33:0] port_data;
  logic        fifo_valid;
  logic        fifo_ready;
  logic [33:0] fifo_data;
  logic        fifo_nonempty;
  logic        irq_core;

  usbd_cfg_port u_port (
    .fabric_clk   (fabric_clk),
    .fabric_srst  (fabric_srst),
    .fabric_close (fabric_close),
    .fabric_core_reset (fabric_core_reset),
    .fabric_quiet (fabric_quiet),
    .cmd_tvalid   (cmd_tvalid),
    .cmd_tready   (cmd_tready),
    .cmd_tdata    (cmd_tdata),
    .cmd_tlast    (cmd_tlast),
    .fifo_valid   (port_valid),
    .fifo_ready   (port_ready),
    .fifo_data    (port_data),
    .irq_core     (irq_core),
    .irq          (irq)
  );

  // The write half is cleared by the core reset as the fabric domain sees it,
  // which follows the read half's reset, so the two halves never hold
  // pointers from different resets. A fabric reset alone clears neither, so
  // the commands taken before it still run.
  usbd_async_fifo #(
    .WIDTH      (34),
    .DEPTH_LOG2 (4)
  ) u_fifo (
    .wr_clk      (fabric_clk),
    .wr_rst      (fabric_core_reset),
    .wr_valid    (port_valid),
    .wr_ready    (port_ready),
    .wr_data     (port_data),
    .wr_nonempty (fifo_nonempty),
    .rd_clk      (clk),
    .rd_rst      (rst),
    .rd_valid    (fifo_valid),
    .rd_ready    (fifo_ready),
    .rd_data     (fifo_data)
  );

  // command assembly, counting words past the fourth without keeping them;
  // a cut word drops the command being assembled

  logic        cmd_held;
  logic [2:0]  word_count;
  logic [2:0]  cmd_words;
  logic [31:0] word0;
  logic [31:0] word1;
  logic [31:0] word2;
  logic [31:0] word3;
  logic        word_take;
  logic        word_cut;
  logic        cmd_done;
  logic [2:0]  word_count_next;

  assign fifo_ready = ~cmd_held;
  assign word_take = fifo_valid & fifo_ready;
  assign word_cut = fifo_data[33];
  assign word_count_next = (word_count == 3'd5) ? 3'd5 : word_count + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_held <= 1'b0;
      word_count <= '0;
      cmd_words <= '0;
    end else begin
      if (word_take) begin
        word_count <= (word_cut || fifo_data[32]) ? 3'd0 : word_count_next;
      end
      if (word_take && fifo_data[32]) begin
        cmd_held <= 1'b1;
        cmd_words <= word_count_next;
      end else if (cmd_done) begin
        cmd_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_take && !word_cut) begin
      case (word_count)
        3'd0: word0 <= fifo_data[31:0];
        3'd1: word1 <= fifo_data[31:0];
        3'd2: word2 <= fifo_data[31:0];
        3'd3: word3 <= fifo_data[31:0];
        default: ;
      endcase
    end
  end

  // registers

  logic [6:0]  dev_addr_q;
  logic        irq_enable;
  logic [63:4] evt_base_q;
  logic [3:0]  evt_size_q;
  logic [15:0] evt_deq_q;
  logic [15:0] dropped_commands;
  logic [11:0] evt_mask;
  logic        evt_size_ok;
  logic        evt_full;

  assign evt_size_ok = (evt_size_q >= 4'd4) && (evt_size_q <= 4'd12);
  assign evt_mask = evt_size_ok ? ~(12'hfff << evt_size_q) : 12'h000;

  // full flag one cycle behind the indices
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_full <= 1'b0;
    end else begin
      evt_full <= ((evt_enq[11:0] + 12'd1) & evt_mask) == (evt_deq_q[11:0] & evt_mask);
    end
  end

  // endpoint bindings, for argument checks
  logic [NUM_EP-1:0] ring_on;
  logic [NUM_EP-1:0] ep_on;
  logic [3:0]        ep_number [NUM_EP];
  logic [NUM_EP-1:0] ep_dir;

  // decode

  logic [3:0]  opcode;
  logic [3:0]  cmd_context;
  logic [11:0] offset;
  logic [3:0]  cfg_ep_number;
  logic        cfg_ep_dir;
  logic [1:0]  cfg_ep_type;
  logic [4:0]  cfg_max_burst;
  logic        known;
  logic [2:0]  expected_words;
  logic        write_offset_ok;
  logic        read_offset_ok;
  logic        size_arg_ok;
  logic        bound_elsewhere;
  logic [23:0] reason;
  logic [31:0] read_value;

  assign opcode = word0[31:28];
  assign cmd_context = word0[27:24];
  assign offset = word0[11:0];
  assign cfg_ep_number = word0[23:20];
  assign cfg_ep_dir = word0[19];
  assign cfg_ep_type = word0[18:17];
  assign cfg_max_burst = word0[16:12];

  always_comb begin
    known = 1'b1;
    expected_words = 3'd1;
    case (opcode)
      CMD_REG_WRITE: expected_words = 3'd2;
      CMD_REG_READ: expected_words = 3'd1;
      CMD_EP_CONFIG: expected_words = 3'd4;
      CMD_EP_DISABLE, CMD_DOORBELL, CMD_EP_HALT, CMD_EP_CLEAR_HALT, CMD_CTRL_STATUS: expected_words = 3'd1;
      default: known = 1'b0;
    endcase
  end

  always_comb begin
    case (offset)
      OFS_DEVADDR, OFS_CTRL, OFS_EVT_BASE_HI, OFS_EVT_DEQ: write_offset_ok = 1'b1;
      OFS_EVT_BASE_LO: write_offset_ok = word1[3:0] == 4'h0;
      OFS_EVT_SIZE: write_offset_ok = (word1[3:0] >= 4'd4) && (word1[3:0] <= 4'd12);
      default: write_offset_ok = 1'b0;
    endcase
  end

  always_comb begin
    read_offset_ok = 1'b1;
    read_value = '0;
    case (offset)
      OFS_DEVADDR: read_value = {25'd0, dev_addr_q};
      OFS_CTRL: read_value = {31'd0, irq_enable};
      OFS_EVT_BASE_LO: read_value = {evt_base_q[31:4], 4'h0};
      OFS_EVT_BASE_HI: read_value = evt_base_q[63:32];
      OFS_EVT_SIZE: read_value = {28'd0, evt_size_q};
      OFS_EVT_DEQ: read_value = {16'd0, evt_deq_q};
      OFS_EVT_ENQ: read_value = {16'd0, evt_enq};
      OFS_STATUS: read_value = {23'd0, evt_full & evt_size_ok, 6'd0, link_ustate};
      OFS_ERRCOUNT: read_value = {dropped_commands, drop_count};
      default: read_offset_ok = 1'b0;
    endcase
  end

  assign size_arg_ok = (word3[3:0] >= 4'd4) && (word3[3:0] <= 4'd12) && (word1[3:0] == 4'h0);

  always_comb begin
    bound_elsewhere = cfg_ep_number == 4'd0;
    for (int c = 1; c < NUM_EP; c++) begin
      if (CTX_W'(c) != cmd_context && ep_on[c] && ep_number[c] == cfg_ep_number && ep_dir[c] == cfg_ep_dir) begin
        bound_elsewhere = 1'b1;
      end
    end
  end

  always_comb begin
    reason = '0;
    if (!known) begin
      reason = ERR_OPCODE;
    end else if (cmd_words != expected_words) begin
      reason = ERR_LENGTH;
    end else if (opcode != CMD_REG_WRITE && opcode != CMD_REG_READ && 32'(cmd_context) >= NUM_EP) begin
      reason = ERR_ARGUMENT;
    end else begin
      case (opcode)
        CMD_REG_WRITE: begin
          if (!write_offset_ok) begin
            reason = ERR_ARGUMENT;
          end
        end
        CMD_REG_READ: begin
          if (!read_offset_ok) begin
            reason = ERR_ARGUMENT;
          end
        end
        CMD_EP_CONFIG: begin
          if (!size_arg_ok) begin
            reason = ERR_ARGUMENT;
          end else if (cmd_context != '0 && (cfg_ep_type == 2'd1 || cfg_max_burst > 5'd15)) begin
            reason = ERR_ARGUMENT;
          end else if (cmd_context != '0 && bound_elsewhere) begin
            reason = ERR_BOUND;
          end
        end
        CMD_EP_DISABLE: begin
          if (cmd_context == '0 ? !ring_on[0] : !ep_on[cmd_context]) begin
            reason = ERR_CONTEXT;
          end
        end
        CMD_DOORBELL: begin
          if (!ring_on[cmd_context]) begin
            reason = ERR_CONTEXT;
          end
        end
        CMD_EP_HALT, CMD_EP_CLEAR_HALT: begin
          if (cmd_context != '0 && !ep_on[cmd_context]) begin
            reason = ERR_CONTEXT;
          end
        end
        CMD_CTRL_STATUS: begin
          if (cmd_context != '0) begin
            reason = ERR_ARGUMENT;
          end
        end
        default: ;
      endcase
    end
  end

  // decoded command
  // The hand-offs read the command words, which stay put until the command
  // is done.

  logic [1:0]  exec_state;
  logic        dec_error;
  logic [23:0] dec_reason;
  logic [31:0] dec_value;
  logic        dec_ring;
  logic        dec_ep;
  logic        dec_ep_first;
  logic [1:0]  dec_ring_op;
  logic [2:0]  dec_ep_op;

  always_ff @(posedge clk) begin
    if (exec_state == EX_IDLE) begin
      dec_error <= reason != '0;
      dec_reason <= reason;
      dec_value <= read_value;
      dec_ep_first <= opcode == CMD_EP_DISABLE;
      dec_ring <= 1'b0;
      dec_ring_op <= RINGOP_CONFIG;
      dec_ep <= 1'b0;
      dec_ep_op <= EPOP_CONFIG;
      case (opcode)
        CMD_EP_CONFIG: begin
          dec_ring <= 1'b1;
          dec_ep <= cmd_context != '0;
        end
        CMD_EP_DISABLE: begin
          dec_ring <= 1'b1;
          dec_ring_op <= RINGOP_DISABLE;
          dec_ep <= cmd_context != '0;
          dec_ep_op <= EPOP_DISABLE;
        end
        CMD_DOORBELL: begin
          dec_ring <= 1'b1;
          dec_ring_op <= RINGOP_DOORBELL;
        end
        CMD_EP_HALT: begin
          dec_ep <= 1'b1;
          dec_ep_op <= EPOP_HALT;
        end
        CMD_EP_CLEAR_HALT: begin
          dec_ep <= 1'b1;
          dec_ep_op <= EPOP_CLEAR_HALT;
        end
        CMD_CTRL_STATUS: begin
          dec_ep <= 1'b1;
          dec_ep_op <= EPOP_CTRL_STATUS;
        end
        default: ;
      endcase
    end
  end

  // execution: event, register write, then the hand-offs in order

  logic event_needed;
  logic event_wait;
  logic apply;
  logic ring_taken;
  logic ep_taken;
  logic evt_taken;
  logic ring_valid_q;
  logic ep_valid_q;
  logic answer_room;
  logic has_first;
  logic has_second;
  logic first_taken;

  assign event_needed = dec_error | (opcode == CMD_REG_READ);
  assign event_wait = event_needed & ~answer_room;
  assign apply = (exec_state == EX_APPLY) & ~event_wait;

  assign ring_taken = ring_valid_q & ring_cfg_ready & txn_on;
  assign ep_taken = ep_valid_q & ep_cfg_ready & txn_on;
  assign evt_taken = evt_valid & evt_ready & txn_on;

  assign has_first = ~dec_error & (dec_ring | dec_ep);
  assign has_second = ~dec_error & dec_ring & dec_ep;
  assign first_taken = ring_valid_q ? ring_taken : ep_taken;
  assign cmd_done = (apply & ~has_first)
                  | ((exec_state == EX_FIRST) & first_taken & ~has_second)
                  | ((exec_state == EX_SECOND) & (ring_taken | ep_taken));

  always_ff @(posedge clk) begin
    if (rst) begin
      exec_state <= EX_IDLE;
      ring_valid_q <= 1'b0;
      ep_valid_q <= 1'b0;
    end else begin
      case (exec_state)
        EX_IDLE: begin
          if (cmd_held) begin
            exec_state <= EX_APPLY;
          end
        end
        EX_APPLY: begin
          if (apply) begin
            if (has_first) begin
              exec_state <= EX_FIRST;
              ring_valid_q <= dec_ring & (~dec_ep_first | ~dec_ep);
              ep_valid_q <= dec_ep & (dec_ep_first | ~dec_ring);
            end else begin
              exec_state <= EX_IDLE;
            end
          end
        end
        EX_FIRST: begin
          if (first_taken) begin
            ring_valid_q <= 1'b0;
            ep_valid_q <= 1'b0;
            if (has_second) begin
              exec_state <= EX_SECOND;
              ring_valid_q <= dec_ep_first;
              ep_valid_q <= ~dec_ep_first;
            end else begin
              exec_state <= EX_IDLE;
            end
          end
        end
        default: begin
          if (ring_taken || ep_taken) begin
            ring_valid_q <= 1'b0;
            ep_valid_q <= 1'b0;
            exec_state <= EX_IDLE;
          end
        end
      endcase
    end
  end

  assign ring_cfg_valid = ring_valid_q;
  assign ring_cfg.op = dec_ring_op;
  assign ring_cfg.ctx = cmd_context;
  assign ring_cfg.base = {word2, word1[31:4]};
  assign ring_cfg.size_log2 = word3[3:0];
  assign ring_cfg.enq = word0[15:0];
  assign ep_cfg_valid = ep_valid_q;
  assign ep_cfg.op = dec_ep_op;
  assign ep_cfg.ctx = cmd_context;
  assign ep_cfg.ep_num = cfg_ep_number;
  assign ep_cfg.dir = cfg_ep_dir;
  assign ep_cfg.ep_type = cfg_ep_type;
  assign ep_cfg.max_burst = cfg_max_burst;

  // answers wait here in command order, so that commands behind them, the
  // EVT_DEQ write among them, go on while the event ring is full
  localparam int ANSWERS = 4;

  logic [ANSWERS-1:0] answer_error;
  logic [31:0]        answer_data [ANSWERS];
  logic [23:0]        answer_field [ANSWERS];
  logic [7:0]         answer_tag [ANSWERS];
  logic [1:0]         answer_head;
  logic [1:0]         answer_tail;
  logic [2:0]         answer_count;
  logic               answer_push;

  assign answer_room = answer_count != 3'(ANSWERS);
  assign answer_push = apply & event_needed;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_head <= '0;
      answer_tail <= '0;
      answer_count <= '0;
    end else begin
      if (answer_push) begin
        answer_tail <= answer_tail + 2'd1;
      end
      if (evt_taken) begin
        answer_head <= answer_head + 2'd1;
      end
      answer_count <= answer_count + 3'(answer_push) - 3'(evt_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (answer_push) begin
      answer_error[answer_tail] <= dec_error;
      answer_data[answer_tail] <= dec_error ? word0 : dec_value;
      answer_field[answer_tail] <= dec_error ? dec_reason : {12'd0, offset};
      answer_tag[answer_tail] <= word0[23:16];
    end
  end

  // CMD_ERROR carries the command's first word, REG_VALUE the value
  logic [31:0] head_data;

  assign head_data = answer_data[answer_head];
  assign evt_valid = answer_count != '0;

  always_comb begin
    if (answer_error[answer_head]) begin
      evt = {32'd0, head_data, 8'd0, answer_field[answer_head], head_data[31:16], EST_SUCCESS,
             head_data[27:24], EVT_CMD_ERROR};
    end else begin
      evt = {32'd0, head_data, 8'd0, answer_field[answer_head], 8'd0, answer_tag[answer_head], EST_SUCCESS,
             4'd0, EVT_REG_VALUE};
    end
  end

  // register writes and counters
  always_ff @(posedge clk) begin
    if (rst) begin
      dev_addr_q <= '0;
      irq_enable <= 1'b0;
      evt_base_q <= '0;
      evt_size_q <= '0;
      evt_deq_q <= '0;
      dropped_commands <= '0;
    end else if (apply) begin
      if (!dec_error && opcode == CMD_REG_WRITE) begin
        case (offset)
          OFS_DEVADDR: dev_addr_q <= word1[6:0];
          OFS_CTRL: irq_enable <= word1[0];
          OFS_EVT_BASE_LO: evt_base_q[31:4] <= word1[31:4];
          OFS_EVT_BASE_HI: evt_base_q[63:32] <= word1;
          OFS_EVT_SIZE: evt_size_q <= word1[3:0];
          OFS_EVT_DEQ: evt_deq_q <= word1[15:0];
          default: ;
        endcase
      end
      if (dec_error && dropped_commands != 16'hffff) begin
        dropped_commands <= dropped_commands + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_on <= '0;
      ep_on <= '0;
      ep_dir <= '0;
      for (int c = 0; c < NUM_EP; c++) begin
        ep_number[c] <= '0;
      end
    end else if (apply && !dec_error) begin
      if (opcode == CMD_EP_CONFIG) begin
        ring_on[cmd_context] <= 1'b1;
        if (cmd_context != '0) begin
          ep_on[cmd_context] <= 1'b1;
          ep_number[cmd_context] <= cfg_ep_number;
          ep_dir[cmd_context] <= cfg_ep_dir;
        end
      end
      if (opcode == CMD_EP_DISABLE) begin
        ring_on[cmd_context] <= 1'b0;
        ep_on[cmd_context] <= 1'b0;
      end
    end
  end

  assign dev_addr = dev_addr_q;
  assign evt_base = evt_base_q;
  assign evt_size_log2 = evt_size_q;
  assign evt_deq = evt_deq_q;

  // interrupt request toward the fabric flop
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_core <= 1'b0;
    end else begin
      irq_core <= irq_enable & evt_size_ok & ((evt_enq[11:0] & evt_mask) != (evt_deq_q[11:0] & evt_mask));
    end
  end

  // wake the transaction region while a command waits or is handed on
  always_comb begin
    wake = '0;
    wake[REG_TXN] = fifo_valid | cmd_held | ring_valid_q | ep_valid_q | evt_valid;
  end

endmodule
