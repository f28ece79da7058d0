#!/bin/sh
# Proof that u_dma's cancel_q, left set by a core reset instead of cleared,
# changes no output of the block.
# usage: [PROOF_RTL=folder] [PROOF_BUILD=folder] tests/proofs/dma_cancel.sh
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${PROOF_RTL:-$root/rtl}" && pwd) || exit 1
work=${PROOF_BUILD:-$root/build/proofs}/dma_cancel
rm -rf "$work"
mkdir -p "$work"
cd "$work" || exit 1

# The proof takes four facts from the units around u_dma, each proved below,
# and the wiring that carries them, which a change must not move unseen.
PYTHONPATH=$root/tests/proofs python3 -B - "$rtl" <<'EOF' || exit 1
import re
import sys
from miter import fail, instance, uses

folder = sys.argv[1]
top = open(folder + "/usbd.sv").read()
wiring = {
    ("usbd_dma", "u_dma"): [".clk(clk_dma)", ".rst(core_srst)", ".cut_off(core_flush_fabric)", ".wake(wake_dma)",
                            ".dma_req_valid(dma_req_valid)", ".dma_req_ready(dma_req_ready)"],
    ("usbd_trb", "u_trb"): [".clk(clk_txn)", ".rst(core_srst)", ".dma_req_valid(dma_req_valid)",
                            ".dma_req_ready(dma_req_ready)"],
    ("usbd_pm", "u_pm"): [".clk(core_clk_root)", ".rst(core_srst)", ".reset_busy(reset_busy)",
                          ".wake_dma(wake_dma)", ".region_en(region_en)"],
    ("usbd_reset_ctrl", "u_rst"): [".core_clk(core_clk_root)", ".core_srst(core_srst)",
                                   ".core_flush_fabric(core_flush_fabric)", ".reset_busy(reset_busy)"],
    ("usbd_clock_gate", "u_gate_txn"): [".clk(core_clk_root)", ".en(region_en[REG_TXN])", ".gclk(clk_txn)"],
    ("usbd_clock_gate", "u_gate_dma"): [".clk(core_clk_root)", ".en(region_en[REG_DMA])", ".gclk(clk_dma)"],
}
for (module, name), connections in wiring.items():
    block = instance(top, module, name).group(0).replace(" ", "")
    for connection in connections:
        if connection not in block:
            fail("%s has no %s" % (name, connection))
if len(uses(top, "wake_dma")) != 3:
    fail("wake_dma reaches more than u_pm")

# u_trb reads dma_req_ready only while its own request is valid
trb = open(folder + "/usbd_trb.sv").read()
if uses(trb, "dma_req_ready") != ["input  logic                   dma_req_ready,",
                                  "assign dma_accept = dma_valid_q & dma_req_ready & txn_on & dma_on;"] \
        or "assign dma_req_valid = dma_valid_q;" not in trb:
    fail("u_trb uses dma_req_ready otherwise than the proof covers")

# the read and response FIFOs of the bridge empty with u_dma's reset or cut-off
dma = open(folder + "/usbd_dma.sv").read()
if ".rst(rst|cut_off)" not in instance(dma, "usbd_axi_bridge", "u_bridge").group(0).replace(" ", ""):
    fail("the bridge is not reset with rst | cut_off")
bridge = open(folder + "/usbd_axi_bridge.sv").read()
for name, valid, ready in [("u_r_fifo", "r_valid", "r_ready"), ("u_b_fifo", "b_valid", "b_ready")]:
    block = instance(bridge, "usbd_async_fifo", name).group(0).replace(" ", "")
    for connection in [".rd_clk(clk)", ".rd_rst(rst)", ".rd_valid(%s)" % valid, ".rd_ready(%s)" % ready]:
        if connection not in block:
            fail("%s has no %s" % (name, connection))
    if len(uses(bridge, ready)) != 2:
        fail("the bridge uses %s elsewhere" % ready)

# a ready on the read side of a FIFO acts only while its valid is high
fifo = open(folder + "/usbd_async_fifo.sv").read()
if uses(fifo, "rd_ready") != ["input  logic             rd_ready,",
                              "assign rd_load = (rd_ptr_gray != wr_ptr_gray_sync) & (~rd_valid | rd_ready);",
                              "end else if (rd_ready) begin"]:
    fail("the FIFO reads rd_ready otherwise than the proof covers")
EOF

PYTHONPATH=$root/tests/proofs python3 -B - "$rtl" <<'EOF' || exit 1
import re
import sys
from miter import fail, instance, ports, registers, renamed, replaced, state_equal, without_checks

folder = sys.argv[1]

def rtl(name):
    return without_checks(open("%s/%s.sv" % (folder, name)).read())

open("usbd_pkg.sv", "w").write(rtl("usbd_pkg"))

# u_dma with its clock crossing cut off: what the core side sends into the
# bridge leaves as bridge_in, and what the bridge returns comes in as
# bridge_out, shared by both copies
dma = rtl("usbd_dma")
crossing = instance(dma, "usbd_axi_bridge", "u_bridge")
dma = dma[:crossing.start()] + """
  assign {aw_ready, w_ready, b_valid, b_data, ar_ready, r_valid, r_data} = bridge_out;
  assign bridge_in = {aw_valid, aw_data, w_valid, w_data, b_ready, ar_valid, ar_data, r_ready};
""" + dma[crossing.end():]
dma = replaced(dma, "module usbd_dma\n  import usbd_pkg::*;\n(\n",
               "module usbd_dma\n  import usbd_pkg::*;\n(\n"
               "  input  logic [136:0]            bridge_out,\n"
               "  output logic [282:0]            bridge_in,\n")
for name, width in [("ADDR_W", 67), ("WDATA_W", 144), ("RDATA_W", 130), ("BRESP_W", 2)]:
    if "localparam int %s = %d;" % (name, width) not in dma:
        fail("the bridge's widths have changed")

reset_clear = "    if (rst) begin\n      cancel_q <= 1'b0;\n    end else if (cut_off) begin\n"
idle_clear = "    end else if (rd_idle && wr_idle) begin\n      cancel_q <= 1'b0;\n"
mutant = replaced(dma, reset_clear, "    if (cut_off) begin\n")
spoiled = replaced(dma, idle_clear, "    end else if (1'b0) begin\n      cancel_q <= 1'b0;\n")
spoiled_mutant = replaced(spoiled, reset_clear, "    if (cut_off) begin\n")
units = rtl("usbd_dma_rd") + rtl("usbd_dma_wr") + rtl("usbd_dma_burst")
open("dma_rtl.sv", "w").write(renamed(dma, "usbd_dma", "dma_rtl") + renamed(mutant, "usbd_dma", "dma_mutant")
                              + units)
open("dma_spoiled.sv", "w").write(renamed(spoiled, "usbd_dma", "dma_rtl")
                                  + renamed(spoiled_mutant, "usbd_dma", "dma_mutant") + units)

# Both copies take every input. Outputs are compared in every cycle, but
# dma_req_ready only while a request is offered, since u_trb reads it
# nowhere else, the readies into the bridge's FIFOs only while those hold a
# word, and wake not in the first cycle after the reset, when reset_busy
# holds every region enabled.
bridge_out = [("aw_ready", ""), ("w_ready", ""), ("b_valid", ""), ("b_data", "[1:0]"), ("ar_ready", ""),
              ("r_valid", ""), ("r_data", "[129:0]")]
bridge_in = [("aw_valid", ""), ("aw_data", "[66:0]"), ("w_valid", ""), ("w_data", "[143:0]"), ("b_ready", ""),
             ("ar_valid", ""), ("ar_data", "[66:0]"), ("r_ready", "")]
inputs = ["  input  logic %s %s" % (width, name) for name, width in bridge_out]
connections = {"rtl": [], "mutant": []}
declarations = []
compared = []
for direction, kind, name in ports(dma, "usbd_dma"):
    if name == "bridge_out":
        for copy in connections:
            connections[copy].append("    .bridge_out ({%s})" % ", ".join(name for name, width in bridge_out))
    elif name == "bridge_in":
        for copy in connections:
            declarations += ["  logic %s %s_%s;" % (width, copy, name) for name, width in bridge_in]
            connections[copy].append("    .bridge_in ({%s})" % ", ".join(copy + "_" + name for name, width in bridge_in))
        for name, width in bridge_in:
            if name in ("r_ready", "b_ready"):
                compared.append("    if (%s_valid) begin\n      assert (rtl_%s == mutant_%s);\n    end"
                                % (name[0], name, name))
            else:
                compared.append("    assert (rtl_%s == mutant_%s);" % (name, name))
    elif direction == "input":
        inputs.append("  input  %s %s" % (kind, name))
        for copy in connections:
            connections[copy].append("    .%s (%s)" % (name, name))
    else:
        for copy in connections:
            declarations.append("  %s %s_%s;" % (kind, copy, name))
            connections[copy].append("    .%s (%s_%s)" % (name, copy, name))
        if name == "dma_req_ready":
            compared.append("    if (dma_req_valid) begin\n      assert (rtl_%s == mutant_%s);\n    end" % (name, name))
        elif name == "wake":
            compared.append("    if (!(rst_q && !rst)) begin\n      assert (rtl_%s == mutant_%s);\n    end"
                            % (name, name))
        elif not name.startswith("axi_") and name != "fabric_quiet":
            compared.append("    assert (rtl_%s == mutant_%s);" % (name, name))

# The registers that the mutant can set apart: cancel_q in and right after a
# reset, ready_q two cycles after it, and the write path's out_dead_q while
# no buffer read is held.
states = ""
states += state_equal("u_rtl", "u_mutant", registers(dma), skip=("cancel_q", "ready_q"))
states += state_equal("u_rtl.u_rd", "u_mutant.u_rd", registers(rtl("usbd_dma_rd")))
states += state_equal("u_rtl.u_wr", "u_mutant.u_wr", registers(rtl("usbd_dma_wr")), skip=("out_dead_q",))
states += """    if (!rst_q) begin
      assert (u_rtl.cancel_q == u_mutant.cancel_q);
    end
    if (!rst_q && !rst_qq) begin
      assert (u_rtl.ready_q == u_mutant.ready_q);
    end
    if (u_rtl.u_wr.out_valid_q) begin
      assert (u_rtl.u_wr.out_dead_q == u_mutant.u_wr.out_dead_q);
    end
"""

miter = """
module dma_miter
  import usbd_pkg::*;
(
%s
);

%s

  // the previous two cycles, and whether the bridge was reset in the last
  logic rst_q = 1'b0;
  logic rst_qq = 1'b0;
  logic crossing_reset_q = 1'b0;

  always_ff @(posedge clk) begin
    rst_q <= rst;
    rst_qq <= rst_q;
    crossing_reset_q <= rst | cut_off;
  end

  // what the units around u_dma guarantee
  always @* begin
    if (rst) begin
      assume (cut_off);
    end
    if (!rst && (rst_q || rst_qq)) begin
      assume (!dma_req_valid);
    end
    if (crossing_reset_q) begin
      assume (!r_valid && !b_valid);
    end
  end

  dma_rtl u_rtl (
%s
  );

  dma_mutant u_mutant (
%s
  );

  always @* begin
%s
%%s  end

endmodule
""" % (",\n".join(inputs), "\n".join(declarations), ",\n".join(connections["rtl"]),
       ",\n".join(connections["mutant"]), "\n".join(compared))

# a spoiled copy must part at an output, so it is checked without the states
open("miter_rtl.sv", "w").write(miter % states)
open("miter_spoiled.sv", "w").write(miter % "")
EOF
test $? -eq 0 || exit 1

# the facts taken from the neighbours
cat > facts.sv <<'EOF'
module reset_fact (
  input logic core_clk,
  input logic link_clk,
  input logic fabric_clk,
  input logic core_rst_n,
  input logic link_rst_n,
  input logic fabric_rst_n,
  input logic link_quiet,
  input logic fabric_quiet
);

  logic core_srst;
  logic core_flush_link;
  logic core_flush_fabric;
  logic reset_busy;
  logic srst_q = 1'b0;

  // functional mode
  usbd_reset_ctrl u_rst (
    .core_clk          (core_clk),
    .link_clk          (link_clk),
    .fabric_clk        (fabric_clk),
    .core_rst_n        (core_rst_n),
    .link_rst_n        (link_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .test_mode         (1'b0),
    .link_quiet        (link_quiet),
    .fabric_quiet      (fabric_quiet),
    .core_srst         (core_srst),
    .core_flush_link   (core_flush_link),
    .core_flush_fabric (core_flush_fabric),
    .reset_busy        (reset_busy),
    .link_srst         (),
    .link_close        (),
    .link_flush        (),
    .fabric_srst       (),
    .fabric_close      (),
    .fabric_flush      ()
  );

  always_ff @(posedge core_clk) begin
    srst_q <= core_srst;
  end

  always @* begin
    assert (core_srst == (u_rst.core_state == u_rst.CS_RESET));
    if (core_srst) begin
      assert (core_flush_fabric);
    end
    if (srst_q && !core_srst) begin
      assert (reset_busy);
    end
  end

endmodule

module enable_fact
  import usbd_pkg::*;
(
  input logic                   clk,
  input logic                   rst,
  input logic                   reset_busy,
  input logic [NUM_REGIONS-1:0] wake_link_rx,
  input logic [NUM_REGIONS-1:0] wake_link_tx,
  input logic [NUM_REGIONS-1:0] wake_txn,
  input logic [NUM_REGIONS-1:0] wake_trb,
  input logic [NUM_REGIONS-1:0] wake_buf,
  input logic [NUM_REGIONS-1:0] wake_dma,
  input logic [NUM_REGIONS-1:0] wake_cfg,
  input logic                   rx_nonempty,
  input logic [1:0]             link_ustate_q
);

  logic [NUM_REGIONS-1:0] region_en;
  logic held_q = 1'b0;

  usbd_pm u_pm (
    .clk              (clk),
    .rst              (rst),
    .reset_busy       (reset_busy),
    .wake_link_rx     (wake_link_rx),
    .wake_link_tx     (wake_link_tx),
    .wake_txn         (wake_txn),
    .wake_trb         (wake_trb),
    .wake_buf         (wake_buf),
    .wake_dma         (wake_dma),
    .wake_cfg         (wake_cfg),
    .rx_nonempty      (rx_nonempty),
    .link_ustate_q    (link_ustate_q),
    .link_ustate_sync (),
    .region_en        (region_en)
  );

  always_ff @(posedge clk) begin
    held_q <= rst | reset_busy;
  end

  always @* begin
    if (held_q) begin
      assert (region_en == '1);
    end
  end

endmodule

module request_fact
  import usbd_pkg::*;
(
  input logic                   clk,
  input logic                   rst,
  input logic [NUM_REGIONS-1:0] region_en,
  input logic                   pf_cmd_valid,
  input pf_cmd_t                pf_cmd,
  input logic                   in_pkt_ready,
  input logic                   out_pkt_valid,
  input out_pkt_t               out_pkt,
  input logic                   out_done_ready,
  input logic                   evt_txn_valid,
  input evt_t                   evt_txn,
  input logic                   evt_cfg_valid,
  input evt_t                   evt_cfg,
  input logic                   ring_cfg_valid,
  input ring_cfg_t              ring_cfg,
  input logic [63:4]            evt_base,
  input logic [3:0]             evt_size_log2,
  input logic [15:0]            evt_deq,
  input logic                   dma_req_ready,
  input logic                   dma_cpl_valid,
  input dma_cpl_t               dma_cpl,
  input logic                   dma_trb_valid,
  input logic [127:0]           dma_trb_data
);

  logic dma_req_valid;
  logic rst_q = 1'b0;
  logic rst_qq = 1'b0;

  usbd_trb u_trb (
    .clk            (clk),
    .rst            (rst),
    .region_en      (region_en),
    .wake           (),
    .pf_cmd_valid   (pf_cmd_valid),
    .pf_cmd_ready   (),
    .pf_cmd         (pf_cmd),
    .in_pkt_valid   (),
    .in_pkt_ready   (in_pkt_ready),
    .in_pkt         (),
    .out_pkt_valid  (out_pkt_valid),
    .out_pkt_ready  (),
    .out_pkt        (out_pkt),
    .out_done_valid (),
    .out_done_ready (out_done_ready),
    .out_done       (),
    .trb_avail      (),
    .evt_txn_valid  (evt_txn_valid),
    .evt_txn_ready  (),
    .evt_txn        (evt_txn),
    .evt_cfg_valid  (evt_cfg_valid),
    .evt_cfg_ready  (),
    .evt_cfg        (evt_cfg),
    .ring_cfg_valid (ring_cfg_valid),
    .ring_cfg_ready (),
    .ring_cfg       (ring_cfg),
    .evt_base       (evt_base),
    .evt_size_log2  (evt_size_log2),
    .evt_deq        (evt_deq),
    .evt_enq        (),
    .dma_req_valid  (dma_req_valid),
    .dma_req_ready  (dma_req_ready),
    .dma_req        (),
    .dma_cpl_valid  (dma_cpl_valid),
    .dma_cpl_ready  (),
    .dma_cpl        (dma_cpl),
    .dma_trb_valid  (dma_trb_valid),
    .dma_trb_data   (dma_trb_data)
  );

  always_ff @(posedge clk) begin
    rst_q <= rst;
    rst_qq <= rst_q;
  end

  always @* begin
    if (!rst && (rst_q || rst_qq)) begin
      assert (!dma_req_valid);
    end
  end

endmodule

module crossing_fact (
  input logic        wr_clk,
  input logic        wr_rst,
  input logic        wr_valid,
  input logic [1:0]  wr_data,
  input logic        rd_clk,
  input logic        rd_rst,
  input logic        rd_ready
);

  logic rd_valid;
  logic rd_rst_q = 1'b0;

  usbd_async_fifo #(.WIDTH(2), .DEPTH_LOG2(2)) u_fifo (
    .wr_clk      (wr_clk),
    .wr_rst      (wr_rst),
    .wr_valid    (wr_valid),
    .wr_ready    (),
    .wr_data     (wr_data),
    .wr_nonempty (),
    .rd_clk      (rd_clk),
    .rd_rst      (rd_rst),
    .rd_valid    (rd_valid),
    .rd_ready    (rd_ready),
    .rd_data     ()
  );

  always_ff @(posedge rd_clk) begin
    rd_rst_q <= rd_rst;
  end

  always @* begin
    if (rd_rst_q) begin
      assert (!rd_valid);
    end
  end

endmodule
EOF

# u_trb's other units stand as empty modules, so their outputs are free;
# release 1.1 adds the acknowledgement list
PYTHONPATH=$root/tests/proofs python3 -B - "$rtl" <<'EOF' || exit 1
import os
import re
import sys
from miter import without_checks

folder = sys.argv[1]
empty = ["usbd_trb_park", "usbd_sram_256x128", "usbd_trb_load", "usbd_trb_queue"]
if os.path.exists(folder + "/usbd_trb_ack.sv"):
    empty.append("usbd_trb_ack")
with open("trb_units.sv", "w") as out:
    for module in empty:
        text = open("%s/%s.sv" % (folder, module)).read()
        out.write(text[:text.index("\n);\n") + 4] + "\nendmodule\n\n")
    for module in ["usbd_trb_event", "usbd_trb", "usbd_reset_ctrl", "usbd_reset_sync", "usbd_sync_bit", "usbd_pm",
                   "usbd_async_fifo"]:
        out.write(without_checks(open("%s/%s.sv" % (folder, module)).read()))
EOF
test $? -eq 0 || exit 1

# Every register starts at zero, as in the sign-off's own proofs. The spoiled
# copy never clears cancel_q once idle, so that a cut-off lasts for good in
# it, and is searched for 12 cycles from the start: its failure is a trace.
status=0
run() {
  name=$1
  top=$2
  files=$3
  mode=$4
  depth=$5
  options=$6
  cat > $name.sby <<EOF
[options]
mode $mode
depth $depth
$options

[engines]
smtbmc yices

[script]
read_slang --compat vcs --top $top usbd_pkg.sv $files
prep -top $top
flatten
memory_map
setundef -undriven -anyseq
setundef -zero -init

[files]
usbd_pkg.sv
$(printf '%s\n' $files)
EOF
  timeout 900 sby -f $name.sby > $name.log 2>&1
  sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $name.log
}

for fact in reset_fact enable_fact request_fact crossing_fact; do
  options=
  if [ $fact = reset_fact ] || [ $fact = crossing_fact ]; then
    options="multiclock on"
  fi
  verdict=$(run $fact $fact "trb_units.sv facts.sv" prove 6 "$options")
  if [ "$verdict" = PASS ]; then
    echo "$fact: proved"
  else
    echo "$fact: ${verdict:-no verdict} (see $work/$fact.log)"
    status=1
  fi
done

verdict=$(run miter_rtl dma_miter "dma_rtl.sv miter_rtl.sv" prove 6 "")
if [ "$verdict" = PASS ]; then
  echo "cancel_q left set by the core reset: proved"
else
  echo "cancel_q left set by the core reset: ${verdict:-no verdict} (see $work/miter_rtl.log)"
  status=1
fi
verdict=$(run miter_spoiled dma_miter "dma_spoiled.sv miter_spoiled.sv" bmc 12 "")
if [ "$verdict" = FAIL ]; then
  echo "spoiled: fails as it must"
else
  echo "spoiled: ${verdict:-no verdict} (see $work/miter_spoiled.log)"
  status=1
fi
exit $status
