`timescale 1ns/1ps

module usbd_tb_ports
  import usbd_tb_pkg::*;
  import usbd_tb_model_pkg::*;
(
  input logic         core_clk,
  input logic         link_clk,
  input logic         fabric_clk,
  input logic         core_rst_n,
  input logic         link_rst_n,
  input logic         fabric_rst_n,
  input logic         link_rx_valid,
  input logic         link_rx_ready,
  input logic         link_tx_valid,
  input logic [63:0]  link_tx_data,
  input logic [7:0]   link_tx_keep,
  input logic         link_tx_last,
  input logic         link_tx_abort,
  input logic         cmd_tvalid,
  input logic         cmd_tready,
  input logic         axi_awvalid,
  input logic         axi_awready,
  input logic [63:0]  axi_awaddr,
  input logic         axi_wvalid,
  input logic [127:0] axi_wdata,
  input logic [15:0]  axi_wstrb,
  input logic         axi_wlast,
  input logic         axi_wready,
  input logic         axi_bready,
  input logic         axi_arvalid,
  input logic         axi_arready,
  input logic [63:0]  axi_araddr,
  input logic         axi_rready,
  input logic         irq
);

  // edges for the partner ports to close after a core reset starts
  int close_edges = 6;
  bit armed = 0;

  // rising edge times, set by the clock generators before the edge
  realtime core_rise = 0.0;
  realtime link_rise = 0.0;
  realtime fabric_rise = 0.0;

  // outputs change only at their own clock's rising edge
  always @(link_rx_ready or link_tx_valid or link_tx_data or link_tx_keep or link_tx_last or link_tx_abort) begin
    if (armed && $realtime != link_rise) begin
      fail($sformatf("link port output changed %0.3f ns after the link clock edge", $realtime - link_rise));
    end
  end

  always @(cmd_tready or axi_awvalid or axi_awaddr or axi_wvalid or axi_wdata or axi_wstrb or axi_wlast or
           axi_bready or axi_arvalid or axi_araddr or axi_rready or irq) begin
    if (armed && $realtime != fabric_rise) begin
      fail($sformatf("fabric port output changed %0.3f ns after the fabric clock edge", $realtime - fabric_rise));
    end
  end

  // unknown values once reset has acted
  always @(posedge link_clk) begin
    if (armed && link_rst_n) begin
      if ($isunknown({link_rx_ready, link_tx_valid})) begin
        fail("link port control output unknown");
      end else if (link_tx_valid && $isunknown({link_tx_data, link_tx_keep, link_tx_last, link_tx_abort})) begin
        fail("link_tx word unknown while valid");
      end
    end
  end

  always @(posedge fabric_clk) begin
    if (armed && fabric_rst_n) begin
      if ($isunknown({cmd_tready, axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready, irq})) begin
        fail("fabric port control output unknown");
      end
    end
  end

  // a domain's own reset: ports closed from the first edge inside it
  int link_low_edges = 0;
  int fabric_low_edges = 0;

  always @(posedge link_clk) begin
    link_low_edges = link_rst_n ? 0 : link_low_edges + 1;
    if (armed && link_low_edges >= 2) begin
      if (link_rx_ready !== 1'b0) begin
        fail("link_rx_ready high during the link reset");
      end
      if (link_tx_valid !== 1'b0) begin
        fail("link_tx_valid high during the link reset");
      end
    end
  end

  always @(posedge fabric_clk) begin
    fabric_low_edges = fabric_rst_n ? 0 : fabric_low_edges + 1;
    if (armed && fabric_low_edges >= 2) begin
      if (cmd_tready !== 1'b0 || axi_bready !== 1'b0 || axi_rready !== 1'b0) begin
        fail($sformatf("cmd_tready %b, axi_bready %b, axi_rready %b during the fabric reset", cmd_tready,
                       axi_bready, axi_rready));
      end
      if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_arvalid !== 1'b0) begin
        fail("an AXI valid is high during the fabric reset");
      end
      if (axi_wlast !== 1'b0) begin
        fail("axi_wlast high during the fabric reset");
      end
    end
  end

  // a core reset: partner ports close within a few of their own edges, accept
  // nothing until the reset has ended, and issue no new AXI address
  realtime core_fall = 0.0;
  bit core_in_reset = 0;
  int link_edges_since = 0;
  int fabric_edges_since = 0;
  bit link_closed_seen = 0;
  bit fabric_closed_seen = 0;
  bit link_close_pending = 0;
  bit fabric_close_pending = 0;
  int core_resets = 0;
  bit aw_was_valid = 0;
  bit ar_was_valid = 0;

  always @(negedge core_rst_n) begin
    if (armed) begin
      core_fall = $realtime;
      core_in_reset = 1'b1;
      core_resets++;
      link_edges_since = 0;
      fabric_edges_since = 0;
      link_closed_seen = 1'b0;
      fabric_closed_seen = 1'b0;
      link_close_pending = 1'b1;
      fabric_close_pending = 1'b1;
    end
  end

  always @(posedge core_rst_n) begin
    core_in_reset = 1'b0;
  end

  // Until the ports open again, issued writes complete with their strobes
  // low. A beat already offered when the reset falls keeps its payload until
  // it is taken, as AXI requires.
  bit core_sequence = 0;
  bit w_held_at_reset = 0;

  always @(negedge core_rst_n) begin
    if (armed) begin
      core_sequence = 1'b1;
      w_held_at_reset = axi_wvalid === 1'b1;
    end
  end

  always @(posedge fabric_clk) begin
    if (core_sequence && axi_wvalid && axi_wready) begin
      if (!w_held_at_reset && fabric_edges_since > close_edges && axi_wstrb != 16'h0) begin
        fail($sformatf("write beat with strobes %h during the core reset", axi_wstrb));
      end
      w_held_at_reset = 1'b0;
    end
    if (core_sequence && core_rst_n && cmd_tready && link_rx_ready) begin
      core_sequence = 1'b0;
    end
  end

  always @(posedge link_clk) begin
    if (link_close_pending) begin
      link_edges_since++;
      if (!link_rx_ready) begin
        link_closed_seen = 1'b1;
      end
      if (link_closed_seen && core_in_reset && link_rx_valid && link_rx_ready) begin
        fail("link_rx accepted a word during the core reset after closing");
      end
      if (link_edges_since > close_edges && !link_closed_seen) begin
        fail($sformatf("link_rx_ready still high %0d link edges into the core reset", close_edges));
        link_close_pending = 1'b0;
      end
      if (!core_in_reset && link_closed_seen) begin
        link_close_pending = 1'b0;
      end
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_close_pending) begin
      fabric_edges_since++;
      if (!cmd_tready) begin
        fabric_closed_seen = 1'b1;
      end
      if (fabric_closed_seen && core_in_reset && cmd_tvalid && cmd_tready) begin
        fail("cmd accepted a word during the core reset after closing");
      end
      if (fabric_edges_since > close_edges && !fabric_closed_seen) begin
        fail($sformatf("cmd_tready still high %0d fabric edges into the core reset", close_edges));
        fabric_close_pending = 1'b0;
      end
      if (fabric_edges_since > close_edges && core_in_reset) begin
        if (axi_awvalid && !aw_was_valid) begin
          fail("new AXI write address during the core reset");
        end
        if (axi_arvalid && !ar_was_valid) begin
          fail("new AXI read address during the core reset");
        end
      end
      if (!core_in_reset && fabric_closed_seen) begin
        fabric_close_pending = 1'b0;
      end
    end
    aw_was_valid = axi_awvalid && !axi_awready;
    ar_was_valid = axi_arvalid && !axi_arready;
  end

endmodule
