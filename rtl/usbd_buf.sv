module usbd_buf
  import usbd_pkg::*;
(
  input  logic                   clk,
  input  logic                   test_en,
  input  logic                   rst,
  input  logic [NUM_REGIONS-1:0] region_en,
  output logic [NUM_REGIONS-1:0] wake,

  input  logic                   rxw_valid,
  output logic                   rxw_ready,
  input  logic [SLOT_W-1:0]      rxw_slot,
  input  logic [WORD_W-1:0]      rxw_word,
  input  logic [63:0]            rxw_data,

  input  logic                   txr_valid,
  output logic                   txr_ready,
  input  logic [SLOT_W-1:0]      txr_slot,
  input  logic [WORD_W-1:0]      txr_word,
  output logic                   txr_rvalid,
  output logic [63:0]            txr_rdata,

  input  logic                   dmr_valid,
  output logic                   dmr_ready,
  input  logic [SLOT_W-1:0]      dmr_slot,
  input  logic [WORD_W-1:0]      dmr_word,
  output logic                   dmr_rvalid,
  output logic [63:0]            dmr_rdata,

  input  logic                   dmw_valid,
  output logic                   dmw_ready,
  input  logic [SLOT_W-1:0]      dmw_slot,
  input  logic [WORD_W-1:0]      dmw_word,
  input  logic [63:0]            dmw_data,

  input  logic                   alloc_valid,
  output logic                   alloc_ready,
  output logic [SLOT_W-1:0]      alloc_slot,
  input  logic                   free_valid,
  output logic                   free_ready,
  input  logic [SLOT_W-1:0]      free_slot
);

  localparam int NUM_BANKS = 8;
  localparam int BANK_W = 3;
  localparam int NUM_PORTS = 4;
  localparam int NUM_READS = 2;
  localparam int ROW_W = 8;

  // port order is also the priority between ports that start in one cycle
  localparam int TXR = 0;
  localparam int RXW = 1;
  localparam int DMR = 2;
  localparam int DMW = 3;

  logic [NUM_PORTS-1:0] port_valid;
  logic [NUM_PORTS-1:0] port_src_en;
  logic [SLOT_W-1:0]    port_slot [NUM_PORTS];
  logic [WORD_W-1:0]    port_word [NUM_PORTS];
  logic [BANK_W-1:0]    port_bank [NUM_PORTS];

  assign port_valid = {dmw_valid, dmr_valid, rxw_valid, txr_valid};
  assign port_src_en = {region_en[REG_DMA], region_en[REG_DMA], region_en[REG_LINK], region_en[REG_LINK]};
  assign port_slot[TXR] = txr_slot;
  assign port_slot[RXW] = rxw_slot;
  assign port_slot[DMR] = dmr_slot;
  assign port_slot[DMW] = dmw_slot;
  assign port_word[TXR] = txr_word;
  assign port_word[RXW] = rxw_word;
  assign port_word[DMR] = dmr_word;
  assign port_word[DMW] = dmw_word;

  // Writes reach their bank a cycle after they are accepted, from a register
  // here, so they are scheduled as if on the bank before: a write of word w
  // holds the phase that a read of word w - 1 would hold in the same cycle.
  logic [NUM_PORTS-1:0] port_write;
  logic [BANK_W-1:0]    port_phase [NUM_PORTS];

  assign port_write = {1'b1, 1'b0, 1'b1, 1'b0};

  for (genvar i = 0; i < NUM_PORTS; i++) begin : gen_port_bank
    assign port_bank[i] = port_word[i][BANK_W-1:0];
    assign port_phase[i] = port_bank[i] - BANK_W'(port_write[i]);
  end

  // bank phases
  // A port that was accepted in the previous cycle and asks for the next bank is
  // streaming, and has that bank before anyone else, so it never waits. Two
  // streams never meet, because they held different banks a cycle ago. Other
  // requests for one free bank go by age, then by port order, so a port that
  // starts later never takes a bank from one that is already waiting. A read
  // that starts also keeps off the bank that a write accepted in the cycle
  // before is writing now.
  localparam int AGE_W = 2;

  logic [NUM_PORTS-1:0] own_q;
  logic [BANK_W-1:0]    next_bank_q [NUM_PORTS];
  logic [AGE_W-1:0]     age_q [NUM_PORTS];
  logic [NUM_PORTS-1:0] port_live;
  logic [NUM_PORTS-1:0] port_stream;
  logic [NUM_PORTS-1:0] port_conflict;
  logic [NUM_PORTS-1:0] port_ready;
  logic [NUM_PORTS-1:0] port_accept;
  logic                 buf_en;

  assign buf_en = region_en[REG_BUF];
  assign port_live = port_valid & port_src_en;

  logic [NUM_BANKS-1:0] written_q;

  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      port_stream[i] = own_q[i] & (port_phase[i] == next_bank_q[i]);
    end
    for (int i = 0; i < NUM_PORTS; i++) begin
      port_conflict[i] = ~port_write[i] & written_q[port_bank[i]];
      for (int j = 0; j < NUM_PORTS; j++) begin
        if (j != i && port_live[j] && port_phase[j] == port_phase[i]) begin
          if (port_stream[j] || age_q[j] > age_q[i] || (age_q[j] == age_q[i] && j < i)) begin
            port_conflict[i] = 1'b1;
          end
        end
      end
      port_ready[i] = ~rst & port_valid[i] & (port_stream[i] | ~port_conflict[i]);
      port_accept[i] = port_ready[i] & port_src_en[i] & buf_en;
    end
  end

  assign txr_ready = port_ready[TXR];
  assign rxw_ready = port_ready[RXW];
  assign dmr_ready = port_ready[DMR];
  assign dmw_ready = port_ready[DMW];

  always_ff @(posedge clk) begin
    if (rst) begin
      own_q <= '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        next_bank_q[i] <= '0;
        age_q[i] <= '0;
      end
    end else begin
      own_q <= port_accept;
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (port_accept[i]) begin
          next_bank_q[i] <= port_phase[i] + 1'b1;
        end
        if (!port_valid[i] || port_accept[i]) begin
          age_q[i] <= '0;
        end else if (age_q[i] != '1) begin
          age_q[i] <= age_q[i] + 1'b1;
        end
      end
    end
  end

  // write stage: one register for each write port next to the crossbar
  localparam int NUM_WRITES = 2;

  logic [NUM_WRITES-1:0] write_accept;
  logic [NUM_WRITES-1:0] write_valid_q;
  logic [NUM_WRITES-1:0] write_hit_q [NUM_BANKS];
  logic [ROW_W-1:0]      write_row_q [NUM_WRITES];
  logic [63:0]           write_data_q [NUM_WRITES];
  logic [63:0]           write_data [NUM_WRITES];
  logic [SLOT_W-1:0]     write_slot [NUM_WRITES];
  logic [WORD_W-1:0]     write_word [NUM_WRITES];

  assign write_accept = {port_accept[DMW], port_accept[RXW]};
  assign write_data[0] = rxw_data;
  assign write_data[1] = dmw_data;
  assign write_slot[0] = rxw_slot;
  assign write_slot[1] = dmw_slot;
  assign write_word[0] = rxw_word;
  assign write_word[1] = dmw_word;

  // the bank of each staged write is held decoded, one register for each bank
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= '0;
      written_q <= '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        write_hit_q[b] <= '0;
      end
    end else begin
      write_valid_q <= write_accept;
      written_q <= '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        write_hit_q[b] <= '0;
      end
      for (int k = 0; k < NUM_WRITES; k++) begin
        if (write_accept[k]) begin
          written_q[write_word[k][BANK_W-1:0]] <= 1'b1;
          write_hit_q[write_word[k][BANK_W-1:0]][k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_WRITES; k++) begin
      if (write_accept[k]) begin
        write_row_q[k] <= {write_slot[k], write_word[k][WORD_W-1:BANK_W]};
        write_data_q[k] <= write_data[k];
      end
    end
  end

  // bank selection: reads straight from the ports, writes from the write stage
  logic [NUM_READS-1:0]  read_hit [NUM_BANKS];
  logic [NUM_WRITES-1:0] write_hit [NUM_BANKS];
  logic [NUM_BANKS-1:0]  bank_ce;
  logic [NUM_BANKS-1:0]  bank_we;
  logic [ROW_W-1:0]      bank_addr [NUM_BANKS];
  logic [63:0]           bank_wdata [NUM_BANKS];
  logic [63:0]           bank_rdata [NUM_BANKS];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_addr[b] = '0;
      read_hit[b][0] = port_accept[TXR] & (port_bank[TXR] == BANK_W'(b));
      read_hit[b][1] = port_accept[DMR] & (port_bank[DMR] == BANK_W'(b));
      if (read_hit[b][0]) begin
        bank_addr[b] = bank_addr[b] | {port_slot[TXR], port_word[TXR][WORD_W-1:BANK_W]};
      end
      if (read_hit[b][1]) begin
        bank_addr[b] = bank_addr[b] | {port_slot[DMR], port_word[DMR][WORD_W-1:BANK_W]};
      end
      for (int k = 0; k < NUM_WRITES; k++) begin
        write_hit[b][k] = write_hit_q[b][k];
        if (write_hit[b][k]) begin
          bank_addr[b] = bank_addr[b] | write_row_q[k];
        end
      end
      bank_ce[b] = (|read_hit[b]) | (|write_hit[b]);
      bank_we[b] = |write_hit[b];
      bank_wdata[b] = write_hit[b][0] ? write_data_q[0] : write_data_q[1];
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    usbd_sram_256x64 u_bank (
      .clk     (clk),
      .test_en (test_en),
      .ce      (bank_ce[b]),
      .we      (bank_we[b]),
      .addr    (bank_addr[b]),
      .wdata   (bank_wdata[b]),
      .rdata   (bank_rdata[b])
    );
  end

  // read returns: three cycles to the bank's read register, then the return register here
  localparam int RETURN_STAGES = BUF_READ_LATENCY - 1;

  logic [NUM_READS-1:0] read_accept;
  logic [BANK_W-1:0]    read_bank [NUM_READS];
  logic [NUM_READS-1:0] stage_valid_q [RETURN_STAGES];
  logic [BANK_W-1:0]    stage_bank_q [RETURN_STAGES][NUM_READS];
  logic [NUM_READS-1:0] rvalid_q;
  logic [63:0]          rdata_q [NUM_READS];

  assign read_accept = {port_accept[DMR], port_accept[TXR]};
  assign read_bank[0] = port_bank[TXR];
  assign read_bank[1] = port_bank[DMR];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < RETURN_STAGES; k++) begin
        stage_valid_q[k] <= '0;
      end
      rvalid_q <= '0;
    end else begin
      stage_valid_q[0] <= read_accept;
      for (int k = 1; k < RETURN_STAGES; k++) begin
        stage_valid_q[k] <= stage_valid_q[k-1];
      end
      rvalid_q <= stage_valid_q[RETURN_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < NUM_READS; r++) begin
      if (read_accept[r]) begin
        stage_bank_q[0][r] <= read_bank[r];
      end
      for (int k = 1; k < RETURN_STAGES; k++) begin
        if (stage_valid_q[k-1][r]) begin
          stage_bank_q[k][r] <= stage_bank_q[k-1][r];
        end
      end
      if (stage_valid_q[RETURN_STAGES-1][r]) begin
        rdata_q[r] <= bank_rdata[stage_bank_q[RETURN_STAGES-1][r]];
      end
    end
  end

  assign txr_rvalid = rvalid_q[0];
  assign txr_rdata = rdata_q[0];
  assign dmr_rvalid = rvalid_q[1];
  assign dmr_rdata = rdata_q[1];

  // free list
  logic alloc_take;
  logic free_take;

  assign alloc_take = alloc_valid & alloc_ready & region_en[REG_TXN] & buf_en;
  assign free_take = free_valid & free_ready & region_en[REG_TXN] & buf_en;

  usbd_buf_free u_free (
    .clk         (clk),
    .rst         (rst),
    .alloc_take  (alloc_take),
    .alloc_ready (alloc_ready),
    .alloc_slot  (alloc_slot),
    .free_take   (free_take),
    .free_ready  (free_ready),
    .free_slot   (free_slot)
  );

  // regions to keep clocked while reads are on their way back
  logic [NUM_READS-1:0] reads_in_flight;

  always_comb begin
    reads_in_flight = '0;
    for (int k = 0; k < RETURN_STAGES; k++) begin
      reads_in_flight = reads_in_flight | stage_valid_q[k];
    end
  end

  always_comb begin
    wake = '0;
    wake[REG_BUF] = |reads_in_flight | (|rvalid_q) | (|write_valid_q);
    wake[REG_LINK] = reads_in_flight[0];
    wake[REG_DMA] = reads_in_flight[1];
  end

  // checks start with the first reset, so that power-up values do not trip them
  logic reset_seen_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen_q <= 1'b1;
    end
  end

  // no bank is asked for twice in a cycle, and a read stream never meets a write
  always_ff @(posedge clk) begin
    if (reset_seen_q && !rst) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        assert ($onehot0({read_hit[b], write_hit[b]}));
      end
      for (int i = 0; i < NUM_PORTS; i++) begin
        assert (!(port_valid[i] && port_stream[i] && !port_write[i] && written_q[port_bank[i]]));
      end
    end
  end

endmodule
