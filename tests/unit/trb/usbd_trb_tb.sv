`timescale 1ns/1ps

module usbd_trb_tb;
  import usbd_pkg::*;

  logic clk = 1'b0;
  logic test_en = 1'b0;
  logic rst = 1'b1;
  always #0.4 clk = ~clk;

  // dut ports
  logic [NUM_REGIONS-1:0] region_en;
  logic [NUM_REGIONS-1:0] wake;
  logic pf_cmd_valid;
  logic pf_cmd_ready;
  pf_cmd_t pf_cmd;
  logic in_pkt_valid;
  logic in_pkt_ready;
  in_pkt_t in_pkt;
  logic out_pkt_valid;
  logic out_pkt_ready;
  out_pkt_t out_pkt;
  logic out_done_valid;
  logic out_done_ready;
  out_done_t out_done;
  logic [NUM_EP-1:0] trb_avail;
  logic [NUM_EP-1:0][4:0] trb_cached;
  logic [NUM_EP-1:0][5:0] trb_room;
  logic evt_txn_valid;
  logic evt_txn_ready;
  evt_t evt_txn;
  logic evt_cfg_valid;
  logic evt_cfg_ready;
  evt_t evt_cfg;
  logic ring_cfg_valid;
  logic ring_cfg_ready;
  ring_cfg_t ring_cfg;
  logic [63:4] evt_base;
  logic [3:0] evt_size_log2;
  logic [15:0] evt_deq;
  logic [15:0] evt_enq;
  logic dma_req_valid;
  logic dma_req_ready;
  dma_req_t dma_req;
  logic dma_cpl_valid;
  logic dma_cpl_ready;
  dma_cpl_t dma_cpl;
  logic dma_trb_valid;
  logic [127:0] dma_trb_data;
`ifdef USBD_1_1
  in_note_t in_note;
`endif

  usbd_trb dut (.*);

  int cycle = 0;
  int errors = 0;
  string test_name;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR @%0d: %s", cycle, message);
  endfunction

  // no unknown control output after reset, and known payloads while valid
  always @(negedge clk) begin
    if (!rst) begin
      if ($isunknown({wake, trb_avail, pf_cmd_ready, in_pkt_valid, out_pkt_ready, out_done_valid,
                      evt_txn_ready, evt_cfg_ready, ring_cfg_ready, dma_req_valid, dma_cpl_ready, evt_enq}))
        fail("unknown control output");
      if (in_pkt_valid && $isunknown(in_pkt)) fail("unknown in_pkt");
      if (out_done_valid && $isunknown(out_done)) fail("unknown out_done");
      if (dma_req_valid && $isunknown({dma_req.op, dma_req.ctx, dma_req.slot, dma_req.addr, dma_req.len}))
        fail("unknown dma request");
      if (dma_req_valid && dma_req.op == DMA_EVENT_WRITE && $isunknown(dma_req.data)) fail("unknown event data");
    end
  end

  // host memory in bytes
  logic [7:0] host [longint];

  function automatic logic [7:0] host_byte(input longint addr);
    return host.exists(addr) ? host[addr] : 8'h00;
  endfunction

  function automatic logic [127:0] host_word(input longint addr);
    logic [127:0] word;
    for (int i = 0; i < 16; i++) word[i*8 +: 8] = host_byte(addr + i);
    return word;
  endfunction

  function automatic void host_put_word(input longint addr, input logic [127:0] word);
    for (int i = 0; i < 16; i++) host[addr + i] = word[i*8 +: 8];
  endfunction

  // failing address ranges
  longint bad_lo [$];
  longint bad_hi [$];

  function automatic bit is_bad(input longint addr, input int len);
    for (int i = 0; i < bad_lo.size(); i++) begin
      if (addr < bad_hi[i] && addr + len > bad_lo[i]) return 1;
    end
    return 0;
  endfunction

  // packet buffer slots
  logic [7:0] slot_mem [16][1024];

  // dma model: one engine per kind, in order within a kind
  typedef struct {
    dma_req_t req;
    int accepted;
  } job_t;

  job_t read_jobs [$];
  job_t write_jobs [$];
  job_t trb_jobs [$];
  job_t event_jobs [$];
  dma_cpl_t cpl_fifo [$];

  int dma_latency = 12;
  bit dma_stall = 0;
  int write_accepted = 0;
  int dma_ready_percent = 100;
  int trb_gap_percent = 0;
  int read_busy = 0;
  int write_busy = 0;
  job_t read_current;
  job_t write_current;
  int trb_beats_left = 0;
  int trb_wait = 0;
  job_t trb_current;
  int event_wait = 0;
  bit event_active = 0;
  job_t event_current;
  bit trb_active = 0;
  int read_done_cycles [$];
  int write_done_cycles [$];
  int payload_cycles_per_word = 1;

  function automatic void push_cpl(input dma_req_t req, input bit error);
    dma_cpl_t cpl;
    cpl.op = req.op;
    cpl.ctx = req.ctx;
    cpl.slot = req.slot;
    cpl.error = error;
    cpl_fifo.push_back(cpl);
  endfunction

  always @(negedge clk) begin
    if (rst) begin
      dma_req_ready = 1'b0;
      dma_cpl_valid = 1'b0;
      dma_trb_valid = 1'b0;
    end else begin
      // request acceptance
      dma_req_ready = !dma_stall && ($urandom_range(99) < dma_ready_percent);
      if (dma_req_valid && dma_req_ready) begin
        job_t job;
        job.req = dma_req;
        job.accepted = cycle;
        if (dma_req.addr[3:0] != 4'h0) fail("unaligned dma address");
        case (dma_req.op)
          DMA_PAYLOAD_READ: read_jobs.push_back(job);
          DMA_PAYLOAD_WRITE: begin
            write_jobs.push_back(job);
            write_accepted++;
          end
          DMA_TRB_READ: trb_jobs.push_back(job);
          default: event_jobs.push_back(job);
        endcase
        if (dma_req.op == DMA_TRB_READ && (dma_req.addr[11:0] + dma_req.len > 13'd4096))
          fail("TRB read crosses 4 KB");
      end

      // payload reads
      if (read_busy > 0) begin
        read_busy--;
        if (read_busy == 0) begin
          for (int i = 0; i < read_current.req.len; i++)
            slot_mem[read_current.req.slot][i] = host_byte(read_current.req.addr + i);
          push_cpl(read_current.req, is_bad(read_current.req.addr, read_current.req.len));
          read_done_cycles.push_back(cycle);
        end
      end
      if (read_busy == 0) begin
        if (read_jobs.size() > 0 && cycle >= read_jobs[0].accepted + dma_latency) begin
          read_current = read_jobs.pop_front();
          read_busy = (read_current.req.len + 7) / 8 * payload_cycles_per_word;
          if (read_busy == 0) read_busy = 1;
        end
      end

      // payload writes
      if (write_busy > 0) begin
        write_busy--;
        if (write_busy == 0) begin
          if (!is_bad(write_current.req.addr, write_current.req.len))
            for (int i = 0; i < write_current.req.len; i++)
              host[write_current.req.addr + i] = slot_mem[write_current.req.slot][i];
          push_cpl(write_current.req, is_bad(write_current.req.addr, write_current.req.len));
          write_done_cycles.push_back(cycle);
        end
      end
      if (write_busy == 0) begin
        if (write_jobs.size() > 0 && cycle >= write_jobs[0].accepted + dma_latency) begin
          write_current = write_jobs.pop_front();
          write_busy = (write_current.req.len + 7) / 8 * payload_cycles_per_word;
          if (write_busy == 0) write_busy = 1;
        end
      end

      // TRB reads: every beat is delivered, then the completion
      dma_trb_valid = 1'b0;
      if (trb_active) begin
        if (trb_wait > 0) begin
          trb_wait--;
        end else if (trb_beats_left > 0) begin
          if ($urandom_range(99) >= trb_gap_percent) begin
            int beat;
            beat = trb_current.req.len / 16 - trb_beats_left;
            dma_trb_valid = 1'b1;
            dma_trb_data = host_word(trb_current.req.addr + beat * 16);
            trb_beats_left--;
          end
        end else begin
          push_cpl(trb_current.req, is_bad(trb_current.req.addr, trb_current.req.len));
          trb_active = 0;
        end
      end else if (trb_jobs.size() > 0 && cycle >= trb_jobs[0].accepted + dma_latency) begin
        trb_current = trb_jobs.pop_front();
        trb_active = 1;
        trb_wait = 0;
        trb_beats_left = trb_current.req.len / 16;
      end

      // event writes
      if (event_active) begin
        if (event_wait > 0) begin
          event_wait--;
        end else begin
          host_put_word(event_current.req.addr, event_current.req.data);
          push_cpl(event_current.req, 1'b0);
          event_active = 0;
        end
      end else if (event_jobs.size() > 0) begin
        event_current = event_jobs.pop_front();
        event_active = 1;
        event_wait = 6;
      end

      // completions
      if (dma_cpl_valid && dma_cpl_ready) begin
        void'(cpl_fifo.pop_front());
      end
      dma_cpl_valid = cpl_fifo.size() > 0;
      if (cpl_fifo.size() > 0) dma_cpl = cpl_fifo[0];
    end
  end

  // The queue arrays have 16 rows whatever NUM_EP is, because the simulator
  // loses a push into a row of an array whose size is not a power of two.
  localparam int QUEUE_ROWS = 16;

  // firmware view of the rings
  longint ring_base [NUM_EP];
  int ring_size [NUM_EP];
  int ring_posted [NUM_EP];
  longint trb_buffer [QUEUE_ROWS][$];
  int trb_length [QUEUE_ROWS][$];
  bit trb_ioc [QUEUE_ROWS][$];

  task automatic ring_command(input logic [1:0] op, input int ctx, input longint base,
                              input int size_log2, input int enq);
`ifdef USBD_1_1
    // EP_DISABLE flushes the context in the transaction engine ahead of the
    // ring's disable, and EP_CONFIG after the ring's configuration
    if (op == RINGOP_DISABLE && ctx != 0) in_flush(ctx, EST_DISABLED);
`endif
    @(negedge clk);
    ring_cfg_valid = 1'b1;
    ring_cfg.op = op;
    ring_cfg.ctx = CTX_W'(ctx);
    ring_cfg.base = base[63:4];
    ring_cfg.size_log2 = 4'(size_log2);
    ring_cfg.enq = 16'(enq);
    while (!ring_cfg_ready) @(negedge clk);
    @(negedge clk);
    ring_cfg_valid = 1'b0;
`ifdef USBD_1_1
    if (op == RINGOP_CONFIG && ctx != 0) begin
      in_closed[ctx] = 0;
      in_flush(ctx, EST_DROPPED);
    end
`endif
  endtask

  task automatic configure_ring(input int ctx, input longint base, input int size_log2);
    ring_base[ctx] = base;
    ring_size[ctx] = 1 << size_log2;
    ring_posted[ctx] = 0;
    trb_buffer[ctx].delete();
    trb_length[ctx].delete();
    trb_ioc[ctx].delete();
`ifdef USBD_1_1
    in_ring[ctx] = 0;
    in_next_trb[ctx] = 0;
    in_acked[ctx] = 0;
    in_acked_driven[ctx] = 0;
`endif
    ring_command(RINGOP_CONFIG, ctx, base, size_log2, 0);
  endtask

  function automatic void post_trb(input int ctx, input longint buffer, input int length, input bit ioc);
    logic [127:0] trb;
    int index;
    index = ring_posted[ctx] % ring_size[ctx];
    trb = '0;
    trb[63:0] = buffer;
    trb[87:64] = 24'(length);
    trb[96] = ioc;
    host_put_word(ring_base[ctx] + index * 16, trb);
    ring_posted[ctx]++;
    trb_buffer[ctx].push_back(buffer);
    trb_length[ctx].push_back(length);
    trb_ioc[ctx].push_back(ioc);
  endfunction

  task automatic doorbell(input int ctx);
    ring_command(RINGOP_DOORBELL, ctx, 0, 0, ring_posted[ctx] % ring_size[ctx]);
  endtask

  // transaction engine model
  // An OUT length of -1 stands for a flush of the context, which goes down
  // the packet port in order with the packets. A zero-length packet takes no
  // slot.
  int slot_owner [16];
  int out_todo_len [QUEUE_ROWS][$];
  int out_sent_len [QUEUE_ROWS][$];
  bit out_sent_empty [QUEUE_ROWS][$];
  int out_sent_count [NUM_EP];
  int out_pending = 0;
  int in_want [NUM_EP];
  int in_issued [NUM_EP];
  int in_outstanding [NUM_EP];
  int in_got_len [QUEUE_ROWS][$];
  bit in_got_error [QUEUE_ROWS][$];
  logic [7:0] in_got_data [QUEUE_ROWS][$];
  int out_done_count [NUM_EP];
  int out_done_errors [NUM_EP];
  int in_errors [NUM_EP];
  bit txn_hold = 0;
  int in_limit = 4;
  int out_rr = 0;
  int in_rr = 0;

  function automatic int free_slot();
    for (int s = 0; s < 16; s++) if (slot_owner[s] < 0) return s;
    return -1;
  endfunction

  // out_pkt_ready falls when a packet fills the parking area, so a packet is
  // taken at the edge that sees it high, not at the next negedge
  bit out_taken = 0;

  always @(posedge clk) begin
    if (!rst && out_pkt_valid && out_pkt_ready) out_taken = 1;
  end

  function automatic logic [7:0] out_pattern(input int ctx, input int packet, input int index);
    return 8'(ctx * 37 + packet * 11 + index * 3 + (index >> 8));
  endfunction

  always @(negedge clk) begin
    if (rst) begin
      pf_cmd_valid = 1'b0;
      out_pkt_valid = 1'b0;
      in_pkt_ready = 1'b0;
      out_done_ready = 1'b0;
      for (int s = 0; s < 16; s++) slot_owner[s] = -1;
    end else begin
      // answers
      in_pkt_ready = ($urandom_range(3) != 0);
      out_done_ready = ($urandom_range(3) != 0);
      if (in_pkt_valid && in_pkt_ready) begin
        int c;
        c = in_pkt.ctx;
        if (slot_owner[in_pkt.slot] != 100 + c) fail($sformatf("in_pkt slot %0d not owned by ctx %0d", in_pkt.slot, c));
`ifdef USBD_1_1
        in_answer(in_pkt.slot, c, in_pkt.error, in_pkt.cut);
`else
        slot_owner[in_pkt.slot] = -1;
`endif
        in_outstanding[c]--;
        in_got_len[c].push_back(in_pkt.len);
        in_got_error[c].push_back(in_pkt.error);
        if (in_pkt.error) in_errors[c]++;
        for (int i = 0; i < in_pkt.len; i++) in_got_data[c].push_back(slot_mem[in_pkt.slot][i]);
      end
      if (out_done_valid && out_done_ready) begin
        int c;
        bit empty;
        c = out_done.ctx;
        empty = 0;
        if (out_sent_empty[c].size() == 0) fail($sformatf("out_done for ctx %0d with no packet out", c));
        else empty = out_sent_empty[c].pop_front();
        if (out_done.empty != empty) fail($sformatf("out_done of ctx %0d has empty %0b for a packet of length%s 0",
                                                    c, out_done.empty, empty ? "" : " above"));
        if (!empty) begin
          if (slot_owner[out_done.slot] != c) fail($sformatf("out_done slot %0d not owned by ctx %0d", out_done.slot, c));
          slot_owner[out_done.slot] = -1;
        end
        out_done_count[c]++;
        out_pending--;
        if (out_done.error) out_done_errors[c]++;
      end

      // commands are presented only while trb_avail is high in the same cycle
`ifdef USBD_1_1
      if (pf_cmd_valid && pf_taken) begin
        pf_cmd_valid = 1'b0;
        pf_taken = 0;
      end
`else
      if (pf_cmd_valid && pf_cmd_ready) begin
        pf_cmd_valid = 1'b0;
      end
`endif
      if (!pf_cmd_valid && !txn_hold) begin
        for (int k = 0; k < NUM_EP; k++) begin
          int c;
          int s;
          c = (in_rr + k) % NUM_EP;
          s = free_slot();
          if (!pf_cmd_valid && s >= 0 && in_issued[c] < in_want[c] && in_outstanding[c] < in_limit && trb_avail[c]
`ifdef USBD_1_1
              && !in_closed[c]
`endif
              ) begin
            pf_cmd_valid = 1'b1;
            pf_cmd.ctx = CTX_W'(c);
            pf_cmd.slot = SLOT_W'(s);
            slot_owner[s] = 100 + c;
`ifdef USBD_1_1
            in_state[s] = IN_READING;
            in_orphan[s] = 0;
            in_ring[c] = 1;
`endif
            in_issued[c]++;
            in_outstanding[c]++;
            in_rr = c + 1;
          end
        end
      end

      if (out_pkt_valid && out_taken) begin
        out_pkt_valid = 1'b0;
        out_taken = 0;
      end
      if (!out_pkt_valid && !txn_hold) begin
        for (int k = 0; k < NUM_EP; k++) begin
          int c;
          int s;
          c = (out_rr + k) % NUM_EP;
          s = free_slot();
          // like the transaction engine, OUT packets do not wait for trb_avail
          if (!out_pkt_valid && out_todo_len[c].size() > 0 && (out_todo_len[c][0] <= 0 || s >= 0)) begin
            int n;
            n = out_todo_len[c].pop_front();
            out_pkt_valid = 1'b1;
            out_pkt.ctx = CTX_W'(c);
            out_pkt.slot = '0;
            out_pkt.len = '0;
            out_pkt.flush = n < 0;
            if (n > 0) begin
              for (int i = 0; i < 1024; i++) slot_mem[s][i] = out_pattern(c, out_sent_count[c], i);
              out_pkt.slot = SLOT_W'(s);
              slot_owner[s] = c;
            end
            if (n >= 0) begin
              out_pkt.len = LEN_W'(n);
              out_sent_len[c].push_back(n);
              out_sent_empty[c].push_back(n == 0);
              out_sent_count[c]++;
              out_pending++;
            end
            out_rr = c + 1;
          end
        end
      end
    end
  end

`ifdef USBD_1_1
  // host acknowledgements and flushes as the transaction engine notes them,
  // one report a cycle
  localparam int IN_IDLE = 0;
  localparam int IN_READING = 1;
  localparam int IN_SENT = 2;
  localparam int IN_NOTED = 3;

  typedef struct {
    in_note_t note;
    logic [15:0] release_slots;
  } note_job_t;

  note_job_t note_jobs [$];
  int in_state [16];
  bit in_orphan [16];
  int in_sent_slot [QUEUE_ROWS][$];
  int in_sent_due [QUEUE_ROWS][$];
  bit in_closed [NUM_EP];
  bit in_ring [NUM_EP];
  int in_next_trb [NUM_EP];
  int in_acked [NUM_EP];
  int in_acked_driven [NUM_EP];
  int ack_delay_max = 40;
  bit pf_taken = 0;
  int ack_rr = 0;
  int in_completions_checked = 0;

  // A read still out when its context is flushed comes back to an orphan
  // slot, which the engine gives up with a drop report. Packets sent and not
  // yet acknowledged are given up with the flush itself.
  function automatic void in_flush(input int ctx, input logic [3:0] status);
    note_job_t job;
    job.note = '0;
    job.note.flush = 1'b1;
    job.note.ctx = CTX_W'(ctx);
    job.note.status = status;
    job.release_slots = '0;
    for (int s = 0; s < 16; s++) begin
      if (slot_owner[s] == 100 + ctx && in_state[s] == IN_READING) in_orphan[s] = 1;
      if (slot_owner[s] == 100 + ctx && in_state[s] == IN_SENT) begin
        job.release_slots[s] = 1'b1;
        in_state[s] = IN_NOTED;
      end
    end
    in_sent_slot[ctx].delete();
    in_sent_due[ctx].delete();
    if (status == EST_DISABLED) in_closed[ctx] = 1;
    note_jobs.push_back(job);
  endfunction

  function automatic void in_answer(input int slot, input int ctx, input bit error, input bit cut);
    if (in_orphan[slot]) begin
      note_job_t job;
      in_orphan[slot] = 0;
      in_state[slot] = IN_NOTED;
      job.note = '0;
      job.note.drop[slot] = 1'b1;
      job.release_slots = '0;
      job.release_slots[slot] = 1'b1;
      note_jobs.push_back(job);
    end else if (error) begin
      in_state[slot] = IN_SENT;
      in_flush(ctx, cut ? EST_CUT_OFF : EST_DMA_ERROR);
    end else begin
      in_state[slot] = IN_SENT;
      in_sent_slot[ctx].push_back(slot);
      in_sent_due[ctx].push_back(cycle + $urandom_range(ack_delay_max));
    end
  endfunction

  // pf_cmd_ready falls while the offered slot still holds a record, so the
  // command is taken at the edge that sees it high, not at the next negedge
  always @(posedge clk) begin
    if (!rst && pf_cmd_valid && pf_cmd_ready) pf_taken = 1;
  end

  function automatic bit in_settled();
    if (note_jobs.size() > 0) return 0;
    for (int c = 0; c < NUM_EP; c++) if (in_sent_slot[c].size() > 0) return 0;
    return 1;
  endfunction

  // An ACK takes one to three packets of one context that are due, in order,
  // and frees their slots.
  always @(negedge clk) begin
    if (rst) begin
      in_note = '0;
      for (int s = 0; s < 16; s++) in_state[s] = IN_IDLE;
    end else begin
      in_note = '0;
      if (note_jobs.size() > 0) begin
        note_job_t job;
        job = note_jobs.pop_front();
        in_note = job.note;
        for (int s = 0; s < 16; s++) begin
          if (job.release_slots[s]) begin
            slot_owner[s] = -1;
            in_state[s] = IN_IDLE;
          end
        end
      end else begin
        for (int k = 0; k < NUM_EP && in_note.ack == '0; k++) begin
          int c;
          c = (ack_rr + k) % NUM_EP;
          if (in_sent_slot[c].size() > 0 && in_sent_due[c][0] <= cycle) begin
            int take;
            take = $urandom_range(1, 3);
            while (take > 0 && in_sent_slot[c].size() > 0 && in_sent_due[c][0] <= cycle) begin
              int s;
              s = in_sent_slot[c].pop_front();
              void'(in_sent_due[c].pop_front());
              in_note.ack[s] = 1'b1;
              slot_owner[s] = -1;
              in_state[s] = IN_IDLE;
              in_acked_driven[c]++;
              take--;
            end
            ack_rr = c + 1;
          end
        end
      end
    end
  end

  // Every TRB_COMPLETE with status 0 of an IN ring must follow the ACK of
  // the TRB's last packet. Acks count from the edge after the one that took
  // their report, so an event in that same cycle fails.
  function automatic int trb_packets(input int length);
    return (length == 0) ? 1 : (length + 1023) / 1024;
  endfunction

  function automatic void in_check_completion(input int ctx, input int index);
    int t;
    int packets;
    t = in_next_trb[ctx];
    while (t < trb_length[ctx].size() && !(trb_ioc[ctx][t] && t % ring_size[ctx] == index)) t++;
    if (t >= trb_length[ctx].size()) begin
      fail($sformatf("IN TRB_COMPLETE ctx %0d index %0d matches no posted TRB with IOC", ctx, index));
      return;
    end
    packets = 0;
    for (int u = 0; u <= t; u++) packets += trb_packets(trb_length[ctx][u]);
    if (in_acked[ctx] < packets) begin
      fail($sformatf("IN TRB_COMPLETE ctx %0d index %0d written with %0d packets of the ring acknowledged, and the TRB ends at packet %0d",
                     ctx, index, in_acked[ctx], packets));
    end
    in_next_trb[ctx] = t + 1;
    in_completions_checked++;
  endfunction

  always @(posedge clk) begin
    if (!rst && dma_req_valid && dma_req_ready && dma_req.op == DMA_EVENT_WRITE
        && dma_req.data[7:0] == EVT_TRB_COMPLETE && dma_req.data[15:12] == EST_SUCCESS
        && in_ring[dma_req.data[11:8]]) begin
      in_check_completion(int'(dma_req.data[11:8]), int'(dma_req.data[31:16]));
    end
    in_acked = in_acked_driven;
  end
`endif

  // event ring consumer
  longint event_base = 64'h0009_0000;
  int event_size_log2 = 6;
  bit event_hold = 0;
  logic [127:0] events [$];

  initial begin
    evt_deq = '0;
  end

  always @(negedge clk) begin
    if (!rst && !event_hold && evt_enq != evt_deq) begin
      events.push_back(host_word(event_base + 16 * evt_deq));
      evt_deq = (evt_deq + 16'd1) & 16'((1 << event_size_log2) - 1);
    end
  end

  // other event sources
  int txn_events_sent = 0;
  int cfg_events_sent = 0;

  task automatic send_txn_event(input logic [127:0] data);
    @(negedge clk);
    evt_txn_valid = 1'b1;
    evt_txn = data;
    while (!evt_txn_ready) @(negedge clk);
    @(negedge clk);
    evt_txn_valid = 1'b0;
    txn_events_sent++;
  endtask

  task automatic send_cfg_event(input logic [127:0] data);
    @(negedge clk);
    evt_cfg_valid = 1'b1;
    evt_cfg = data;
    while (!evt_cfg_ready) @(negedge clk);
    @(negedge clk);
    evt_cfg_valid = 1'b0;
    cfg_events_sent++;
  endtask

  // reference model of TRB consumption
  typedef struct {
    int index;
    int status;
    int bytes;
  } trb_event_t;

  function automatic void expect_in(input int ctx, ref int lengths [$], ref logic [7:0] data [$],
                                    ref trb_event_t expected [$]);
    lengths.delete();
    data.delete();
    expected.delete();
    for (int t = 0; t < trb_length[ctx].size(); t++) begin
      int offset;
      int length;
      length = trb_length[ctx][t];
      offset = 0;
      do begin
        int n;
        n = (length - offset > 1024) ? 1024 : length - offset;
        lengths.push_back(n);
        for (int i = 0; i < n; i++) data.push_back(host_byte(trb_buffer[ctx][t] + offset + i));
        offset += n;
      end while (offset < length);
      if (trb_ioc[ctx][t]) begin
        trb_event_t e;
        e.index = t % ring_size[ctx];
        e.status = 0;
        e.bytes = length;
        expected.push_back(e);
      end
    end
  endfunction

  logic [7:0] out_expect [longint];

  function automatic void expect_out(input int ctx, ref trb_event_t expected [$]);
    int t;
    int offset;
    expected.delete();
    t = 0;
    offset = 0;
    for (int p = 0; p < out_sent_len[ctx].size(); p++) begin
      int n;
      int w;
      bit last;
      bit partial;
      if (t >= trb_length[ctx].size()) return;
      n = out_sent_len[ctx][p];
      w = (n > trb_length[ctx][t] - offset) ? trb_length[ctx][t] - offset : n;
      for (int i = 0; i < w; i++) out_expect[trb_buffer[ctx][t] + offset + i] = out_pattern(ctx, p, i);
      last = (n > trb_length[ctx][t] - offset) || (n < 1024) || (n == trb_length[ctx][t] - offset);
      offset += w;
      partial = (n < 1024) && (offset < trb_length[ctx][t]);
      if (last) begin
        if (trb_ioc[ctx][t] || partial) begin
          trb_event_t e;
          e.index = t % ring_size[ctx];
          e.status = partial ? 1 : 0;
          e.bytes = offset;
          expected.push_back(e);
        end
        t++;
        offset = 0;
      end
    end
  endfunction

  function automatic void check_events(input int ctx, ref trb_event_t expected [$], input string what);
    int k;
    k = 0;
    foreach (events[i]) begin
      if (events[i][7:0] == EVT_TRB_COMPLETE && events[i][11:8] == 4'(ctx) && events[i][15:12] != EST_DISABLED) begin
        if (k >= expected.size()) begin
          fail($sformatf("%s ctx %0d: extra event %h", what, ctx, events[i]));
        end else if (events[i][31:16] != 16'(expected[k].index) || events[i][15:12] != 4'(expected[k].status)
                     || events[i][55:32] != 24'(expected[k].bytes)) begin
          fail($sformatf("%s ctx %0d: event %0d is idx %0d st %0d bytes %0d, expected idx %0d st %0d bytes %0d",
                         what, ctx, k, events[i][31:16], events[i][15:12], events[i][55:32],
                         expected[k].index, expected[k].status, expected[k].bytes));
        end
        k++;
      end
    end
    if (k < expected.size()) fail($sformatf("%s ctx %0d: %0d events, expected %0d", what, ctx, k, expected.size()));
  endfunction

  function automatic void check_in(input int ctx);
    int lengths [$];
    logic [7:0] data [$];
    trb_event_t expected [$];
    expect_in(ctx, lengths, data, expected);
    if (in_got_len[ctx].size() != lengths.size()) begin
      fail($sformatf("IN ctx %0d: %0d packets, expected %0d", ctx, in_got_len[ctx].size(), lengths.size()));
    end else begin
      foreach (lengths[i]) if (in_got_len[ctx][i] != lengths[i])
        fail($sformatf("IN ctx %0d packet %0d: length %0d, expected %0d", ctx, i, in_got_len[ctx][i], lengths[i]));
      if (in_got_data[ctx].size() != data.size()) fail($sformatf("IN ctx %0d: data size differs", ctx));
      else foreach (data[i]) if (in_got_data[ctx][i] != data[i]) begin
        fail($sformatf("IN ctx %0d: data byte %0d is %h, expected %h", ctx, i, in_got_data[ctx][i], data[i]));
        break;
      end
    end
    check_events(ctx, expected, "IN");
  endfunction

  function automatic void check_out(input int ctx);
    trb_event_t expected [$];
    int wrong;
    expect_out(ctx, expected);
    wrong = 0;
    foreach (out_expect[a]) if (host_byte(a) != out_expect[a]) wrong++;
    if (wrong != 0) fail($sformatf("OUT ctx %0d: %0d bytes in memory differ", ctx, wrong));
    check_events(ctx, expected, "OUT");
  endfunction

  task automatic wait_idle(input int limit);
    int quiet;
    quiet = 0;
    for (int i = 0; i < limit && quiet < 50; i++) begin
      @(negedge clk);
      if (wake == '0 && out_pending == 0 && cpl_fifo.size() == 0 && !pf_cmd_valid && !out_pkt_valid
`ifdef USBD_1_1
          && in_settled()
`endif
          ) quiet++;
      else quiet = 0;
    end
    if (quiet < 50) fail("unit did not go idle");
  endtask

  function automatic void fill_buffer(input longint addr, input int length, input int seed);
    for (int i = 0; i < length; i++) host[addr + i] = 8'(seed * 7 + i * 13 + (i >> 9));
  endfunction

  function automatic int count_events(input int ctx, input logic [7:0] kind, input logic [3:0] status);
    int n;
    n = 0;
    foreach (events[i])
      if (events[i][7:0] == kind && events[i][11:8] == 4'(ctx) && events[i][15:12] == status) n++;
    return n;
  endfunction

  // tests

  task automatic test_basic();
    // OUT ring on context 1
    configure_ring(1, 64'h0001_0000, 4);
    post_trb(1, 64'h0010_0000, 2048, 1);
    post_trb(1, 64'h0011_0000, 1500, 1);
    post_trb(1, 64'h0012_0000, 4096, 0);
    post_trb(1, 64'h0013_0000, 100, 1);
    post_trb(1, 64'h0014_0000, 100, 1);
    post_trb(1, 64'h0015_0000, 0, 0);
    doorbell(1);
    out_todo_len[1] = '{1024, 1024, 1024, 476, 1024, 200, 50, 1024, 0};

    // IN ring on context 2
    configure_ring(2, 64'h0002_0000, 5);
    fill_buffer(64'h0020_0000, 3000, 1);
    fill_buffer(64'h0022_0000, 1024, 2);
    fill_buffer(64'h0023_0000, 2048, 3);
    fill_buffer(64'h0024_0010, 700, 4);
    post_trb(2, 64'h0020_0000, 3000, 1);
    post_trb(2, 64'h0021_0000, 0, 1);
    post_trb(2, 64'h0022_0000, 1024, 0);
    post_trb(2, 64'h0023_0000, 2048, 1);
    post_trb(2, 64'h0024_0010, 700, 1);
    doorbell(2);
    in_want[2] = 9;

    // IN ring of 16 TRBs on context 3, base off a 256-byte line, posted in steps
    configure_ring(3, 64'h0003_0f40, 4);
    for (int i = 0; i < 40; i++) begin
      fill_buffer(64'h0030_0000 + i * 64, 16 * (i % 4 + 1), 10 + i);
    end
    in_want[3] = 40;
    for (int round = 0; round < 5; round++) begin
      for (int i = 0; i < 8; i++) begin
        int t;
        t = round * 8 + i;
        post_trb(3, 64'h0030_0000 + t * 64, 16 * (t % 4 + 1), (t % 3) == 0);
      end
      doorbell(3);
      wait (in_issued[3] >= round * 8 + 8);
      repeat (20) @(negedge clk);
    end

    wait_idle(40000);
    check_out(1);
    check_in(2);
    check_in(3);
    if (out_done_errors[1] != 0 || in_errors[2] != 0 || in_errors[3] != 0) fail("unexpected error answers");
  endtask

  task automatic test_throughput();
    int mean_read;
    int mean_write;
    configure_ring(1, 64'h0001_0000, 4);
    configure_ring(2, 64'h0002_0000, 4);
    for (int i = 0; i < 6; i++) begin
      post_trb(1, 64'h0010_0000 + i * 1024, 1024, i == 5);
      fill_buffer(64'h0020_0000 + i * 1024, 1024, i);
      post_trb(2, 64'h0020_0000 + i * 1024, 1024, i == 5);
    end
    // OUT packets wait in the unit for their TRBs, then both directions are
    // released together
    out_todo_len[1] = '{1024, 1024, 1024, 1024, 1024, 1024};
    repeat (50) @(negedge clk);
    if (out_sent_count[1] != 6 || write_accepted != 0) fail("OUT packets not parked without a TRB");
    txn_hold = 1;
    in_want[2] = 6;
    in_limit = 6;
    doorbell(1);
    doorbell(2);
    wait (trb_avail[2]);
    txn_hold = 0;
    wait_idle(20000);
    check_out(1);
    check_in(2);
    if (read_done_cycles.size() != 6 || write_done_cycles.size() != 6) begin
      fail("payload count");
    end else begin
      mean_read = (read_done_cycles[5] - read_done_cycles[0] + 2) / 5;
      mean_write = (write_done_cycles[5] - write_done_cycles[0] + 2) / 5;
      $display("payload interval read %0d write %0d cycles", mean_read, mean_write);
      if (mean_read > 128 || mean_write > 128) fail("payload interval above 128 cycles");
    end
  endtask

  task automatic test_event_full();
    int written;
    bit reconfigured;
    reconfigured = 0;
    event_size_log2 = 4;
    evt_size_log2 = 4'd4;
    event_hold = 1;
    configure_ring(2, 64'h0002_0000, 5);
    for (int i = 0; i < 20; i++) begin
      fill_buffer(64'h0020_0000 + i * 256, 32, i);
      post_trb(2, 64'h0020_0000 + i * 256, 32, 1);
    end
    doorbell(2);
    in_want[2] = 20;
    fork
      send_txn_event({64'h1111_2222_3333_4444, 64'h0000_0000_0000_0502});
      send_cfg_event({64'h5555_6666_7777_8888, 64'h0000_0000_0000_0003});
    join
    repeat (3000) @(negedge clk);
    written = int'(evt_enq);
    if (written != 15) fail($sformatf("event ring full: %0d events written, expected 15", written));
    // configuration is still taken while the event ring is full
    ring_command(RINGOP_DOORBELL, 2, 0, 0, 20);
    repeat (200) @(negedge clk);
    if (int'(evt_enq) != 15) fail("event written past a full ring");
    // a new configuration of context 3 waits for the disable event of its
    // old ring, which waits for room
    configure_ring(3, 64'h0003_0000, 4);
    ring_command(RINGOP_DISABLE, 3, 0, 0, 0);
    fork
      begin
        configure_ring(3, 64'h0003_1000, 4);
        reconfigured = 1;
      end
      begin
        repeat (300) @(negedge clk);
        if (reconfigured) fail("configuration went ahead of a pending disable event");
        event_hold = 0;
      end
    join
    wait_idle(20000);
    check_in(2);
    if (events.size() != 23) fail($sformatf("%0d events read, expected 23", events.size()));
    if (count_events(3, EVT_TRB_COMPLETE, EST_DISABLED) != 1) fail("disable event missing");
    if (count_events(5, EVT_SETUP, 4'd0) != 1 || count_events(0, EVT_REG_VALUE, 4'd0) != 1)
      fail("merged events missing");
    foreach (events[i]) begin
      if (events[i][7:0] == EVT_SETUP && events[i][127:64] != 64'h1111_2222_3333_4444) fail("SETUP event data");
      if (events[i][7:0] == EVT_REG_VALUE && events[i][127:64] != 64'h5555_6666_7777_8888) fail("REG_VALUE event data");
    end
  endtask

  task automatic test_disable();
    int event_mark;
    int done_before;
    int completed;
    int disable_at;
    int accepted_mark;
    // slow payload writes keep requests queued when the disable arrives
    payload_cycles_per_word = 4;
    configure_ring(1, 64'h0001_0000, 4);
    post_trb(1, 64'h0010_0000, 16384, 1);
    doorbell(1);
    out_todo_len[1] = '{1024, 1024, 1024, 1024, 1024, 1024, 1024, 1024};
    // two writes issued, the third held at the dma port and the fourth waiting behind it
    wait (write_accepted >= 2);
    dma_stall = 1;
    repeat (100) @(negedge clk);
    fork
      begin
        ring_command(RINGOP_DISABLE, 1, 0, 0, 0);
        accepted_mark = write_accepted;
      end
      begin
        repeat (50) @(negedge clk);
        dma_stall = 0;
      end
    join
    out_todo_len[1].delete();
    wait_idle(40000);
    if (out_done_count[1] != out_sent_count[1]) fail("slots not all returned after disable");
    if (write_accepted - accepted_mark > 1) fail("a request not yet issued went out after the disable");
    if (out_done_errors[1] == 0) fail("no error answer for work dropped by disable");
    if (count_events(1, EVT_TRB_COMPLETE, EST_DISABLED) != 1) fail("no disable event");
    foreach (events[i]) begin
      if (events[i][11:8] == 4'd1 && events[i][15:12] == EST_DISABLED) begin
        if (events[i][31:16] != 16'd0) fail("disable event index");
        if (events[i][55:32] != 24'(1024 * (out_sent_count[1] - out_done_errors[1])))
          fail($sformatf("disable event bytes %0d", events[i][55:32]));
      end
    end
    if (count_events(1, EVT_TRB_COMPLETE, EST_SUCCESS) != 0) fail("TRB event for an unfinished TRB");
    if (trb_avail[1]) fail("trb_avail after disable");

    // the dma port frees at each offset around the disable, so that a
    // request meets the disable in the cycle it would be issued
    for (int offset = 0; offset < 8; offset++) begin
      int sent_mark;
      int error_mark;
      event_mark = events.size();
      sent_mark = out_sent_count[1];
      error_mark = out_done_errors[1];
      accepted_mark = write_accepted;
      configure_ring(1, 64'h0001_0000, 4);
      post_trb(1, 64'h0010_0000, 16384, 0);
      doorbell(1);
      out_todo_len[1] = '{1024, 1024, 1024, 1024, 1024, 1024};
      wait (write_accepted >= accepted_mark + 2);
      dma_stall = 1;
      repeat (100) @(negedge clk);
      fork
        ring_command(RINGOP_DISABLE, 1, 0, 0, 0);
        begin
          repeat (offset) @(negedge clk);
          dma_stall = 0;
        end
      join
      out_todo_len[1].delete();
      wait_idle(40000);
      if (out_done_count[1] != out_sent_count[1]) fail($sformatf("offset %0d: slots not all returned", offset));
      foreach (events[i]) begin
        if (i >= event_mark && events[i][15:12] == EST_DISABLED
            && events[i][55:32] != 24'(1024 * (out_sent_count[1] - sent_mark - out_done_errors[1] + error_mark)))
          fail($sformatf("offset %0d: disable event bytes %0d", offset, events[i][55:32]));
      end
    end

    // issued packets that end TRBs still report them, ahead of the disable event
    event_mark = events.size();
    done_before = out_done_count[1];
    configure_ring(1, 64'h0001_0000, 4);
    for (int i = 0; i < 10; i++) post_trb(1, 64'h0018_0000 + i * 4096, 1024, 1);
    doorbell(1);
    out_sent_len[1].delete();
    out_sent_count[1] = 0;
    out_done_errors[1] = 0;
    out_todo_len[1] = '{1024, 1024, 1024, 1024, 1024, 1024, 1024, 1024, 1024, 1024};
    disable_at = write_done_cycles.size() + 1;
    wait (write_done_cycles.size() >= disable_at);
    ring_command(RINGOP_DISABLE, 1, 0, 0, 0);
    out_todo_len[1].delete();
    wait_idle(40000);
    events = events[event_mark:$];
    completed = out_sent_count[1] - out_done_errors[1];
    if (out_done_count[1] - done_before != out_sent_count[1]) fail("slots not all returned after second disable");
    if (count_events(1, EVT_TRB_COMPLETE, EST_SUCCESS) != completed)
      fail($sformatf("%0d TRB events, expected %0d", count_events(1, EVT_TRB_COMPLETE, EST_SUCCESS), completed));
    if (events.size() == 0 || events[events.size() - 1][15:12] != EST_DISABLED
        || events[events.size() - 1][31:16] != 16'(completed) || events[events.size() - 1][55:32] != 24'd0)
      fail("disable event is not last or has the wrong TRB index");
    if (completed < 2 || out_done_errors[1] == 0) fail($sformatf("disable came too early or late: %0d issued", completed));

    // packets parked for a ring without TRBs let another context's packets
    // pass, and a disable releases them
    event_mark = events.size();
    done_before = out_done_count[1];
    configure_ring(1, 64'h0001_0000, 4);
    configure_ring(4, 64'h0004_8000, 4);
    post_trb(4, 64'h0048_0000, 2048, 1);
    doorbell(4);
    out_todo_len[1] = '{1024, 1024, 100};
    repeat (30) @(negedge clk);
    out_todo_len[4] = '{1024, 1024};
    repeat (3000) @(negedge clk);
    if (out_done_count[4] != 2) fail("OUT packets held behind parked ones");
    if (out_done_count[1] != done_before) fail("parked OUT packet answered early");
    if (wake[REG_TXN]) fail("region kept awake by parked packets");
    ring_command(RINGOP_DISABLE, 1, 0, 0, 0);
    wait_idle(4000);
    if (out_done_count[1] != done_before + 3) fail("parked OUT packets not released by disable");

    // a disable while TRB reads are in flight, then the ring is used again
    payload_cycles_per_word = 1;
    dma_latency = 60;
    configure_ring(1, 64'h0001_0000, 4);
    for (int i = 0; i < 12; i++) post_trb(1, 64'h0010_0000 + i * 4096, 1024, 1);
    doorbell(1);
    repeat (20) @(negedge clk);
    ring_command(RINGOP_DISABLE, 1, 0, 0, 0);
    dma_latency = 12;
    event_mark = events.size();
    configure_ring(1, 64'h0004_0000, 4);
    for (int i = 0; i < 3; i++) post_trb(1, 64'h0040_0000 + i * 4096, 1024, 1);
    doorbell(1);
    out_sent_len[1].delete();
    out_sent_count[1] = 0;
    out_todo_len[1] = '{1024, 1024, 1024};
    wait_idle(40000);
    out_expect.delete();
    events = events[event_mark:$];
    check_out(1);
  endtask

  task automatic test_errors();
    // a failing payload write inside a TRB
    configure_ring(1, 64'h0001_0000, 4);
    post_trb(1, 64'h0010_0000, 3072, 0);
    post_trb(1, 64'h0011_0000, 1024, 1);
    doorbell(1);
    bad_lo.push_back(64'h0010_0400);
    bad_hi.push_back(64'h0010_0800);
    out_todo_len[1] = '{1024, 1024, 1024, 1024};
    wait_idle(40000);
    if (out_done_errors[1] != 1) fail($sformatf("%0d error answers, expected 1", out_done_errors[1]));
    if (count_events(1, EVT_TRB_COMPLETE, EST_DMA_ERROR) != 1) fail("no DMA error event");
    if (count_events(1, EVT_TRB_COMPLETE, EST_SUCCESS) != 1) fail("second TRB event missing");
    bad_lo.delete();
    bad_hi.delete();

    // a failing TRB read stops the ring until the next doorbell
    configure_ring(2, 64'h0002_0000, 4);
    fill_buffer(64'h0020_0000, 64, 1);
    fill_buffer(64'h0021_0000, 64, 2);
    post_trb(2, 64'h0020_0000, 64, 1);
    post_trb(2, 64'h0021_0000, 64, 1);
    bad_lo.push_back(64'h0002_0000);
    bad_hi.push_back(64'h0002_0100);
    doorbell(2);
    in_want[2] = 2;
    repeat (400) @(negedge clk);
    if (count_events(2, EVT_EP_ERROR, EST_DMA_ERROR) != 1) fail("no TRB read error event");
    if (in_issued[2] != 0) fail("IN packet requested after a failed TRB read");
    bad_lo.delete();
    bad_hi.delete();
    doorbell(2);
    wait_idle(40000);
    check_in(2);
  endtask

  task automatic test_reconfig();
    int event_mark;
    configure_ring(2, 64'h0002_0000, 4);
    fill_buffer(64'h0020_0000, 8192, 5);
    post_trb(2, 64'h0020_0000, 8192, 1);
    doorbell(2);
    in_want[2] = 3;
    wait_idle(40000);
    // configuration over a live ring ends it with a disable event
    event_mark = events.size();
    configure_ring(2, 64'h0005_0000, 4);
    wait_idle(4000);
    if (count_events(2, EVT_TRB_COMPLETE, EST_DISABLED) != 1) fail("no disable event on reconfiguration");
    foreach (events[i]) if (events[i][15:12] == EST_DISABLED && events[i][55:32] != 24'd3072)
      fail($sformatf("reconfiguration event bytes %0d", events[i][55:32]));
    fill_buffer(64'h0050_0000, 2000, 6);
    post_trb(2, 64'h0050_0000, 2000, 1);
    doorbell(2);
    in_got_len[2].delete();
    in_got_data[2].delete();
    in_issued[2] = 0;
    in_want[2] = 2;
    wait_idle(40000);
    events = events[event_mark:$];
    check_in(2);
  endtask

  // random traffic with disables and reconfigurations at random times
  task automatic test_stress();
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    dma_ready_percent = 60;
    trb_gap_percent = 30;
    for (int round = 0; round < 40; round++) begin
      int packets;
      configure_ring(1, 64'h0001_0000 + round * 64, 4);
      configure_ring(2, 64'h0002_0000 + round * 64, 5);
      for (int i = 0; i < 8; i++) begin
        post_trb(1, 64'h0100_0000 + (round * 8 + i) * 8192, 16 * $urandom_range(1, 200), $urandom_range(1));
        post_trb(2, 64'h0200_0000 + (round * 8 + i) * 8192, 16 * $urandom_range(0, 200), $urandom_range(1));
      end
      doorbell(1);
      doorbell(2);
      packets = $urandom_range(1, 10);
      for (int i = 0; i < packets; i++) out_todo_len[1].push_back($urandom_range(0, 1) ? 1024 : 16 * $urandom_range(0, 63));
      in_want[2] += $urandom_range(1, 10);
      // a disable at a random time, or after the traffic, so that OUT
      // packets parked for TRBs that never come are released
      repeat ($urandom_range(1) ? $urandom_range(0, 400) : 3000) @(negedge clk);
      ring_command(RINGOP_DISABLE, 1, 0, 0, 0);
      ring_command(RINGOP_DISABLE, 2, 0, 0, 0);
      out_todo_len[1].delete();
      in_want[2] = in_issued[2];
      wait_idle(40000);
      if (out_done_count[1] != out_sent_count[1]) fail($sformatf("round %0d: OUT slots missing", round));
      if (in_outstanding[2] != 0) fail($sformatf("round %0d: IN slots missing", round));
    end
    for (int s = 0; s < 16; s++) if (slot_owner[s] >= 0) fail($sformatf("slot %0d never returned", s));
    $display("stress: %0d OUT and %0d IN packets, %0d events", out_sent_count[1], in_issued[2], events.size());
  endtask

  // Ten packets with slots and three of length 0 wait for TRBs of one
  // context, and three packets of another context with TRBs pass them. That
  // is the most that the transaction engine hands over: 13 packets with
  // slots and 3 of length 0.
  task automatic test_park_room();
    int mark;
    configure_ring(1, 64'h0001_0000, 5);
    configure_ring(2, 64'h0002_0000, 4);
    for (int i = 0; i < 3; i++) post_trb(2, 64'h0020_0000 + i * 4096, 1024, 1);
    doorbell(2);
    out_todo_len[1] = '{1024, 1024, 1024, 0, 1024, 1024, 1024, 0, 1024, 1024, 1024, 1024, 0};
    for (int i = 0; i < 200 && out_sent_count[1] < 13; i++) @(negedge clk);
    repeat (50) @(negedge clk);
    if (out_sent_count[1] != 13 || out_pkt_valid) fail($sformatf("%0d packets taken for a ring without TRBs, expected 13",
                                                                  out_sent_count[1] - out_pkt_valid));
    if (write_accepted != 0 || out_done_count[1] != 0) fail("packet without a TRB answered");
    mark = cycle;
    out_todo_len[2] = '{1024, 1024, 1024};
    for (int i = 0; i < 3000 && out_done_count[2] < 3; i++) @(negedge clk);
    if (out_done_count[2] != 3) fail($sformatf("%0d of 3 packets with TRBs answered behind 13 parked ones",
                                               out_done_count[2]));
    else $display("packets with TRBs answered in %0d cycles", cycle - mark);
    for (int i = 0; i < 13; i++) post_trb(1, 64'h0010_0000 + i * 4096, 2048, 1);
    doorbell(1);
    wait_idle(40000);
    check_out(1);
    check_out(2);
    if (out_done_errors[1] != 0 || out_done_errors[2] != 0) fail("unexpected error answers");
  endtask

  // bytes of one OUT packet at an address, by the packet's number
  function automatic void check_written(input int ctx, input int packet, input longint addr, input int length);
    int wrong;
    wrong = 0;
    for (int i = 0; i < length; i++) if (host_byte(addr + i) != out_pattern(ctx, packet, i)) wrong++;
    if (wrong != 0) fail($sformatf("ctx %0d packet %0d: %0d of %0d bytes wrong at %h", ctx, packet, wrong, length, addr));
  endfunction

  function automatic void check_untouched(input longint addr, input int length);
    for (int i = 0; i < length; i++) begin
      if (host.exists(addr + i)) begin
        fail($sformatf("stale packet written at %h", addr + i));
        return;
      end
    end
  endfunction

  // Packets that their ring's disable finds parked, that reach a disabled
  // ring, or that a flush of the context finds waiting, are answered with an
  // error and never written, even once the context has TRBs again.
  task automatic test_stale();
    int errors_mark;
    int writes_mark;
    int event_mark;

    // a new ring over two parked packets
    configure_ring(1, 64'h0001_0000, 4);
    out_todo_len[1] = '{1024, 1024};
    repeat (200) @(negedge clk);
    if (out_done_count[1] != 0) fail("parked packets answered before the new ring");
    event_mark = events.size();
    configure_ring(1, 64'h0001_8000, 4);
    post_trb(1, 64'h0018_0000, 4096, 1);
    doorbell(1);
    wait_idle(4000);
    if (out_done_errors[1] != 2) fail($sformatf("%0d of 2 parked packets answered with an error", out_done_errors[1]));
    if (write_accepted != 0) fail("parked packet written after its ring was configured again");
    check_untouched(64'h0018_0000, 2048);
    if (count_events(1, EVT_TRB_COMPLETE, EST_DISABLED) != 1) fail("no disable event");
    foreach (events[i]) begin
      if (i >= event_mark && events[i][15:12] == EST_DISABLED && events[i][55:32] != 24'd0)
        fail($sformatf("disable event bytes %0d", events[i][55:32]));
    end

    // A packet reaches ring 1 while it is disabled and waits behind a
    // packet of ring 2 held at the dma port. The new ring is loaded before
    // the sequencer comes to the packet.
    ring_command(RINGOP_DISABLE, 1, 0, 0, 0);
    wait_idle(4000);
    configure_ring(2, 64'h0002_0000, 4);
    post_trb(2, 64'h0020_0000, 4096, 1);
    doorbell(2);
    wait (trb_avail[2]);
    errors_mark = out_done_errors[1];
    dma_stall = 1;
    out_todo_len[2] = '{1024, 1024};
    repeat (60) @(negedge clk);
    out_todo_len[1] = '{1024};
    repeat (20) @(negedge clk);
    fork
      configure_ring(1, 64'h0001_c000, 4);
      begin
        repeat (20) @(negedge clk);
        dma_stall = 0;
      end
    join
    post_trb(1, 64'h001c_0000, 1024, 1);
    doorbell(1);
    out_todo_len[2] = '{1024, 1024};
    wait_idle(4000);
    if (out_done_errors[1] != errors_mark + 1) fail("packet for a disabled ring not answered with an error");
    check_untouched(64'h001c_0000, 1024);
    check_out(2);

    // context 0: two packets wait for a TRB, then a flush and a packet of
    // the next transfer
    configure_ring(0, 64'h0000_8000, 4);
    errors_mark = out_done_errors[0];
    writes_mark = write_accepted;
    out_todo_len[0] = '{1024, 1024, -1, 100};
    repeat (200) @(negedge clk);
    if (out_done_errors[0] != errors_mark + 2) fail("packets before the flush not answered with an error");
    if (out_done_count[0] != 2) fail("packet after the flush answered without a TRB");
    post_trb(0, 64'h0008_0000, 100, 1);
    doorbell(0);
    wait_idle(4000);
    if (write_accepted != writes_mark + 1) fail("packets before the flush written");
    check_written(0, 2, 64'h0008_0000, 100);

    // context 0 with a TRB cached: the packet decided before the flush is
    // written, the one still parked is not, and the next transfer goes on
    // in the same TRB
    post_trb(0, 64'h000a_0000, 4096, 1);
    doorbell(0);
    wait (trb_avail[0]);
    errors_mark = out_done_errors[0];
    writes_mark = write_accepted;
    dma_stall = 1;
    out_todo_len[0] = '{1024, 1024};
    repeat (60) @(negedge clk);
    out_todo_len[0] = '{1024, -1, 200};
    repeat (20) @(negedge clk);
    dma_stall = 0;
    wait_idle(4000);
    if (out_done_errors[0] != errors_mark + 1) fail("parked packet not answered with an error after the flush");
    if (write_accepted != writes_mark + 3) fail($sformatf("%0d packets written, expected 3", write_accepted - writes_mark));
    check_written(0, 3, 64'h000a_0000, 1024);
    check_written(0, 4, 64'h000a_0400, 1024);
    check_written(0, 6, 64'h000a_0800, 200);
    if (count_events(0, EVT_TRB_COMPLETE, EST_SHORT) != 1) fail("short packet after the flush did not end the TRB");
  endtask

  // context of every TRB read, in the order the port took them
  int trb_read_ctx [$];

  always @(negedge clk) begin
    if (!rst && dma_req_valid && dma_req_ready && dma_req.op == DMA_TRB_READ) begin
      trb_read_ctx.push_back(int'(dma_req.ctx));
    end
  end

  // Four rings each wait for a second TRB read while the sequencer is held
  // on a payload read at a stalled port. Once the port frees, the reads go
  // round robin from the context after the last one read. The stall ends one
  // cycle later in each pass, so that a pick that moved during the stall
  // shows in some pass.
  task automatic test_fetch_order();
    configure_ring(5, 64'h0005_0000, 6);
    for (int c = 1; c <= 4; c++) begin
      configure_ring(c, 64'h0001_0000 * c, 4);
    end
    for (int pass = 0; pass < 4; pass++) begin
      int first;
      int last;
      int expected [$];
      int seen [$];

      // two packets of context 5 to hold the sequencer later
      fill_buffer(64'h0050_0000 + pass * 256, 128, pass);
      post_trb(5, 64'h0050_0000 + pass * 256, 64, 0);
      post_trb(5, 64'h0050_0040 + pass * 256, 64, 0);
      doorbell(5);
      wait_idle(4000);

      // one slow TRB read on each ring, and a second TRB posted behind it
      dma_latency = 300;
      first = trb_read_ctx.size();
      for (int c = 1; c <= 4; c++) begin
        post_trb(c, 64'h0060_0000 + (pass * 8 + c) * 4096, 16, 0);
        doorbell(c);
      end
      wait (trb_read_ctx.size() >= first + 4);
      last = trb_read_ctx[trb_read_ctx.size() - 1];
      for (int c = 1; c <= 4; c++) begin
        post_trb(c, 64'h0070_0000 + (pass * 8 + c) * 4096, 16, 0);
        doorbell(c);
      end

      // the first payload read takes the port register, the second waits
      dma_stall = 1;
      in_want[5] += 2;
      wait (trb_jobs.size() == 0 && !trb_active);
      repeat (20 + pass) @(negedge clk);
      dma_stall = 0;
      dma_latency = 12;
      wait_idle(4000);

      for (int k = 1; k <= 4; k++) begin
        expected.push_back((last + k - 1) % 4 + 1);
      end
      seen = trb_read_ctx[first + 4:$];
      if (seen != expected) begin
        fail($sformatf("pass %0d: TRB reads after context %0d went to %p, expected %p", pass, last, seen,
                       expected));
      end
    end
  endtask

  initial begin
    region_en = '1;
    ring_cfg_valid = 1'b0;
    evt_txn_valid = 1'b0;
    evt_cfg_valid = 1'b0;
    evt_txn = '0;
    evt_cfg = '0;
    ring_cfg = '0;
    pf_cmd = '0;
    out_pkt = '0;
    dma_cpl = '0;
    dma_trb_data = '0;
    evt_base = event_base[63:4];
    evt_size_log2 = 4'(event_size_log2);
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);
    case (test_name)
      "basic": test_basic();
      "throughput": test_throughput();
      "event_full": test_event_full();
      "disable": test_disable();
      "errors": test_errors();
      "reconfig": test_reconfig();
      "stress": test_stress();
      "fetch_order": test_fetch_order();
      "park_room": test_park_room();
      "stale": test_stale();
      default: fail({"unknown test ", test_name});
    endcase
`ifdef USBD_1_1
    $display("IN completions checked against ACKs: %0d", in_completions_checked);
`endif
    if (errors == 0) $display("BENCH PASS %s (%0d cycles)", test_name, cycle);
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
