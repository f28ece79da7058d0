include = "signoff/usbd.limits.toml"
name = "usbd-1.5"
design = "design.json"

[vars]
build = "build/usbd-1.5"
release = "build/release-1485676/src/build"

[files]
synth = "$build/synth.v"
def = "$build/5_eco.def"
gds = "$build/5_eco.gds"

# The SoC takes release 1.5 in place of 1.4 without a change, so its ports,
# pins, pin order and outline are those of the 1.4 layout.
[frozen]
start = "$release/usbd-1.4/5_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]

# the faster speed grade: core_clk at 1.25 GHz
[[goal]]
figure = "period_core_clk_ns"
max = 0.800

# power on the workload at TT at 1.25 GHz, the clocked share of 1.2 scaled
# to the new period with 2.3 mW for sizing and low threshold voltage
[[goal]]
figure = "power_mw"
max = 30.0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ports and clocks that the locked limits leave to the project in functional mode
[[timing.clock]]
name = "scan_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["core_clk", "link_clk", "fabric_clk", "scan_clk", "core_rst_n", "link_rst_n", "fabric_rst_n", "test_mode", "scan_en"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]",
         "axi_arburst", "axi_awburst", "axi_arsize", "axi_awsize",
         "axi_arid[1]", "axi_arid[2]", "axi_arid[3]",
         "axi_awid[1]", "axi_awid[2]", "axi_awid[3]",
         "axi_arlen[6]", "axi_arlen[7]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "every burst is INCR of 16-byte beats from a 16-byte aligned address, at most 64 beats long, with the four fixed IDs 0 to 3"

[[allow]]
what = "unread_input"
names = ["axi_bid[1]", "axi_bid[2]", "axi_bid[3]", "axi_rid[1]", "axi_rid[2]", "axi_rid[3]", "axi_bresp[0]", "axi_rresp[0]"]
reason = "responses come back only for IDs 0 to 3, and only bit 1 of a response separates an error (SLVERR, DECERR) from OKAY, since the block issues no exclusive access"

[[allow]]
what = "unread_input"
names = ["link_rx_keep[0]"]
reason = "keep is contiguous from byte 0, so bit 0 is set on every word and the byte count is taken from the other bits"

# scan outputs, ahead of the rest so that a chain ending on a crossing register is taken here
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "scan_out is read only in shift mode, where every register runs on scan_clk; in functional mode nothing outside reads it"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_rst.u_core_reset_sync.stage1_q", "u_rst.u_core_reset_sync.stage2_q"]
modes = ["func"]
reason = "asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n", "link_rst_n"]
to = ["u_rst.gen_partner[*].u_reset_sync.stage1_q", "u_rst.gen_partner[*].u_reset_sync.stage2_q"]
modes = ["func"]
reason = "asserted asynchronously and released through each partner's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst.close_request", "u_rst.closed_ack", "u_rst.flush_request", "u_rst.flushed_ack", "u_rst.reset_request"]
reason = "levels of the reset request and acknowledge between domains, each held until the other side answers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_rst.gen_partner[*].gen_fabric.u_core_reset_sync.stage1_q", "u_rst.gen_partner[*].gen_fabric.u_core_reset_sync.stage2_q"]
modes = ["func"]
reason = "asserted asynchronously so that the fabric ports close from the next fabric_clk edge after core_rst_n falls, and released through the fabric's own synchronizer of the pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst.core_srst", "u_rst.gen_partner[1].gen_fabric.drained_ack"]
reason = "the core reset level toward the command crossing, held for at least eight core cycles, which outlast three fabric cycles, and the fabric side's drained level back to the core, held until the core's flush answers; each bit through two stages"

# asynchronous FIFO pointers, Gray coded
[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.u_fifo.wr_ptr_gray", "u_link_rx.u_fifo.rd_ptr_gray",
        "u_link_tx.gen_lane[*].u_fifo.wr_ptr_gray", "u_link_tx.gen_lane[*].u_fifo.rd_ptr_gray",
        "u_link_tx.u_order_fifo.wr_ptr_gray", "u_link_tx.u_order_fifo.rd_ptr_gray",
        "u_link_tx.u_port.main_popped_gray", "u_link_tx.u_port.retry_popped_gray",
        "u_dma.u_bridge.u_aw_fifo.wr_ptr_gray", "u_dma.u_bridge.u_aw_fifo.rd_ptr_gray",
        "u_dma.u_bridge.u_w_fifo.wr_ptr_gray", "u_dma.u_bridge.u_w_fifo.rd_ptr_gray",
        "u_dma.u_bridge.u_b_fifo.wr_ptr_gray", "u_dma.u_bridge.u_b_fifo.rd_ptr_gray",
        "u_dma.u_bridge.u_ar_fifo.wr_ptr_gray", "u_dma.u_bridge.u_ar_fifo.rd_ptr_gray",
        "u_dma.u_bridge.u_r_fifo.wr_ptr_gray", "u_dma.u_bridge.u_r_fifo.rd_ptr_gray",
        "u_cfg.u_fifo.wr_ptr_gray", "u_cfg.u_fifo.rd_ptr_gray"]
gated_by = ["u_rst.core_srst", "u_rst.u_sync_core_reset.stage2_q", "u_rst.gen_partner[*].srst_q", "u_rst.partner_flush[*]", "u_rst.halves_flush[*]", "u_link_rx.clear", "u_link_tx.clear"]
reason = "Gray-coded FIFO pointers and transmit credit counts, one bit changing at a time, each bit through two stages"

# asynchronous FIFO storage
[[crossing]]
scheme = "qualified"
from = ["u_link_rx.u_fifo.mem", "u_link_tx.gen_lane[*].u_fifo.mem", "u_link_tx.u_order_fifo.mem",
        "u_dma.u_bridge.u_aw_fifo.mem", "u_dma.u_bridge.u_w_fifo.mem", "u_dma.u_bridge.u_b_fifo.mem",
        "u_dma.u_bridge.u_ar_fifo.mem", "u_dma.u_bridge.u_r_fifo.mem", "u_cfg.u_fifo.mem"]
to = ["u_link_rx.u_fifo.rd_data", "u_link_tx.gen_lane[*].u_fifo.rd_data", "u_link_tx.u_order_fifo.rd_data",
      "u_dma.u_bridge.u_aw_fifo.rd_data", "u_dma.u_bridge.u_w_fifo.rd_data", "u_dma.u_bridge.u_b_fifo.rd_data",
      "u_dma.u_bridge.u_ar_fifo.rd_data", "u_dma.u_bridge.u_r_fifo.rd_data", "u_cfg.u_fifo.rd_data"]
reason = "FIFO words written before the write pointer moves and read only once the synchronized pointer shows them"

# status levels
[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.u_port.ustate_q", "u_link_rx.u_port.nonempty_q", "u_cfg.irq_core"]
gated_by = ["u_rst.core_srst", "u_rst.u_sync_core_reset.stage2_q", "u_rst.gen_partner[*].srst_q", "u_rst.partner_flush[*]", "u_rst.halves_flush[*]", "u_link_rx.clear", "u_link_tx.clear"]
reason = "link state (quasi-static, taken after two equal samples), the receive FIFO's wake level and the interrupt level, each bit through two stages"
