#!/bin/sh
# Proof that no payload write with zero words reaches u_dma's write path, so
# that its nxt_drop never rises and a copy in which it cannot rise changes
# no output of the block.
# usage: [PROOF_RTL=folder] [PROOF_BUILD=folder] tests/proofs/write_length.sh
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${PROOF_RTL:-$root/rtl}" && pwd) || exit 1
work=${PROOF_BUILD:-$root/build/proofs}/write_length
rm -rf "$work"
mkdir -p "$work"
cd "$work" || exit 1

# The length passes from u_txn's out_pkt through u_trb's dma_req to u_dma,
# on wires that a change must not move unseen.
PYTHONPATH=$root/tests/proofs python3 -B - "$rtl" <<'EOF' || exit 1
import sys
from miter import fail, instance

folder = sys.argv[1]
top = open(folder + "/usbd.sv").read()
wiring = {
    ("usbd_txn", "u_txn"): [".out_pkt_valid(out_pkt_valid)", ".out_pkt(out_pkt)"],
    ("usbd_trb", "u_trb"): [".out_pkt_valid(out_pkt_valid)", ".out_pkt(out_pkt)", ".dma_req_valid(dma_req_valid)",
                            ".dma_req(dma_req)"],
    ("usbd_dma", "u_dma"): [".dma_req_valid(dma_req_valid)", ".dma_req(dma_req)"],
}
for (module, name), connections in wiring.items():
    block = instance(top, module, name).group(0).replace(" ", "")
    for connection in connections:
        if connection not in block:
            fail("%s has no %s" % (name, connection))
if "assign nxt_drop = nxt_valid_q & ~nxt_event_q & (nxt_words_q == 8'd0);" not in \
        open(folder + "/usbd_dma_wr.sv").read():
    fail("nxt_drop is no longer what the proof covers")
EOF

PYTHONPATH=$root/tests/proofs python3 -B - "$rtl" <<'EOF' || exit 1
import os
import sys
from miter import instance, replaced, without_checks, wrapper

folder = sys.argv[1]

def rtl(name):
    return without_checks(open("%s/%s.sv" % (folder, name)).read())

def empty(name):
    text = open("%s/%s.sv" % (folder, name)).read()
    return text[:text.index("\n);\n") + 4] + "\nendmodule\n\n"

open("usbd_pkg.sv", "w").write(rtl("usbd_pkg"))

# u_txn answers a data packet of more than 1,024 bytes with a drop, so every
# out_pkt that it queues is 1,024 bytes or less
txn = rtl("usbd_txn")
txn_units = rtl("usbd_txn_queue") + rtl("usbd_txn_slots") + rtl("usbd_txn_pick")
txn_check = """
  always @* begin
    if (out_pkt_valid) begin
      assert (out_pkt.len <= 11'd1024);
    end
%s  end
"""
txn_helpers = """    for (int e = 0; e < $size(u_dut.opq_stored); e++) begin
      assert (u_dut.opq_stored[e].len <= 11'd1024);
    end
    if (u_dut.pend_verdict == u_dut.V_ACCEPT || u_dut.pend_verdict == u_dut.V_RELEASE) begin
      assert (u_dut.pend_len <= 11'd1024);
    end
"""
txn_spoiled = replaced(txn, "|| s2_hdr.length > MAX_PACKET\n", "\n")

# u_trb asks for a payload write only with 1 to 1,024 bytes, given such
# out_pkt lengths; its other units but the parking area stand as empty
# modules, so their outputs are free, and so does release 1.1's
# acknowledgement list
trb = rtl("usbd_trb")
trb_units = rtl("usbd_trb_park") + empty("usbd_sram_256x128") + empty("usbd_trb_load") + empty("usbd_trb_queue") \
          + empty("usbd_trb_event")
if os.path.exists(folder + "/usbd_trb_ack.sv"):
    trb_units += empty("usbd_trb_ack")
trb_check = """
  always @* begin
    if (out_pkt_valid) begin
      assume (out_pkt.len <= 11'd1024);
    end
    if (dma_req_valid && dma_req.op == DMA_PAYLOAD_WRITE) begin
      assert (dma_req.len != '0 && dma_req.len <= 11'd1024);
    end
%s  end
"""
trb_helpers = """    if (u_dut.opk_valid) begin
      assert (u_dut.opk_q.len <= 11'd1024);
    end
    for (int i = 0; i < 16; i++) begin
      if (5'(i) < u_dut.u_park.count) begin
        assert (u_dut.u_park.entry_len[i] <= 11'd1024);
      end
    end
    assert (u_dut.seq_len <= 11'd1024);
    assert (u_dut.calc_len <= 11'd1024);
    assert (u_dut.u_park.count <= 5'd16);
    if (u_dut.seq_state != u_dut.SEQ_IDLE && u_dut.seq_op == u_dut.OP_OUT) begin
      assert (5'(u_dut.seq_park_index) < u_dut.u_park.count);
    end
"""
trb_spoiled = replaced(trb, "assign io_dma = ~seq_no_trb & (calc_len != '0);", "assign io_dma = ~seq_no_trb;")

# given such requests, u_dma's write path never holds a payload of zero
# words; the clock crossing is cut off and its returns are free
dma = rtl("usbd_dma")
crossing = instance(dma, "usbd_axi_bridge", "u_bridge")
dma = dma[:crossing.start()] + "\n" + dma[crossing.end():]
dma_units = rtl("usbd_dma_rd") + rtl("usbd_dma_wr") + rtl("usbd_dma_burst")
dma_check = """
  always @* begin
    if (dma_req_valid && dma_req.op == DMA_PAYLOAD_WRITE) begin
      assume (dma_req.len != '0 && dma_req.len <= 11'd1024);
    end
    assert (!u_dut.u_wr.nxt_drop);
%s  end
"""
dma_helpers = """    assert (u_dut.u_wr.wq_aw_q - u_dut.u_wr.wq_st_q <= u_dut.u_wr.wq_wr_q - u_dut.u_wr.wq_st_q);
    assert (u_dut.u_wr.wq_wr_q - u_dut.u_wr.wq_st_q <= 3'd4);
    if (u_dut.u_wr.aw_busy_q) begin
      assert (u_dut.u_wr.wq_aw_q != u_dut.u_wr.wq_wr_q);
    end
    for (int e = 0; e < 4; e++) begin
      if (2'(e - u_dut.u_wr.wq_st_q) < u_dut.u_wr.wq_wr_q - u_dut.u_wr.wq_st_q) begin
        assert (u_dut.u_wr.wq_event_q[e] || u_dut.u_wr.wq_words_q[e] != '0);
      end
    end
"""
dma_spoiled = replaced(dma, ".push_len          (dma_req.len),\n    .push_data",
                       ".push_len          (11'd0),\n    .push_data")

# The invariants under each claim make it inductive. A spoiled copy must
# break the claim itself, so it is checked without them.
for name, text, units, module, check in [
        ("txn", txn, txn_units, "usbd_txn", txn_check % txn_helpers),
        ("txn_spoiled", txn_spoiled, txn_units, "usbd_txn", txn_check % ""),
        ("trb", trb, trb_units, "usbd_trb", trb_check % trb_helpers),
        ("trb_spoiled", trb_spoiled, trb_units, "usbd_trb", trb_check % ""),
        ("dma", dma, dma_units, "usbd_dma", dma_check % dma_helpers),
        ("dma_spoiled", dma_spoiled, dma_units, "usbd_dma", dma_check % "")]:
    open(name + ".sv", "w").write(text + units + wrapper(text, module, name + "_length", check))
EOF
test $? -eq 0 || exit 1

# Every register starts at zero, as in the sign-off's own proofs. Each
# spoiled copy lets a request of zero words or of more than 1,024 bytes
# through and is searched for 16 cycles from the start, so that its failure
# is a trace.
status=0
for unit in txn trb dma; do
  for variant in $unit ${unit}_spoiled; do
    mode=prove
    depth=4
    if [ $variant != $unit ]; then
      mode=bmc
      depth=16
    fi
    cat > $variant.sby <<EOF
[options]
mode $mode
depth $depth

[engines]
smtbmc yices

[script]
read_slang --compat vcs --top ${variant}_length usbd_pkg.sv $variant.sv
prep -top ${variant}_length
flatten
memory_map
setundef -undriven -anyseq
setundef -zero -init

[files]
usbd_pkg.sv
$variant.sv
EOF
    timeout 900 sby -f $variant.sby > $variant.log 2>&1
    verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $variant.log)
    case "$variant $verdict" in
      "$unit PASS") echo "$unit: proved" ;;
      "${unit}_spoiled FAIL") echo "$variant: fails as it must" ;;
      *) echo "$variant: ${verdict:-no verdict} (see $work/$variant.log)"; status=1 ;;
    esac
  done
done
exit $status
