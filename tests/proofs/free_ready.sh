#!/bin/sh
# Proof that the free list's free_ready, held high through a core reset
# instead of low, changes no output of the block.
# usage: [PROOF_RTL=folder] [PROOF_BUILD=folder] tests/proofs/free_ready.sh
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${PROOF_RTL:-$root/rtl}" && pwd) || exit 1
work=${PROOF_BUILD:-$root/build/proofs}/free_ready
rm -rf "$work"
mkdir -p "$work"
cd "$work" || exit 1

# free_ready is read only by the buffer's free_take and by u_txn's slot
# accounting, and both units take core_srst as their reset, so a new use
# must be weighed before the proof counts
PYTHONPATH=$root/tests/proofs python3 -B - "$rtl" <<'EOF' || exit 1
import sys
from miter import fail, instance, uses

folder = sys.argv[1]
rtl = {name: open("%s/%s" % (folder, name)).read()
       for name in ["usbd.sv", "usbd_buf.sv", "usbd_buf_free.sv", "usbd_txn.sv", "usbd_txn_slots.sv"]}
expected = {
    "usbd.sv": ["logic free_ready;", ".free_ready       (free_ready),", ".free_ready   (free_ready),"],
    "usbd_buf.sv": ["output logic                   free_ready,",
                    "assign free_take = free_valid & free_ready & region_en[REG_TXN] & buf_en;",
                    ".free_ready  (free_ready),"],
    "usbd_buf_free.sv": ["output logic              free_ready,", "assign free_ready = ~rst;"],
    "usbd_txn.sv": ["input  logic                    free_ready,", ".free_ready    (free_ready),"],
    "usbd_txn_slots.sv": ["input  logic                   free_ready,",
                          "assign free_done = free_valid & free_ready & region_en[REG_TXN] & region_en[REG_BUF];"],
}
for name, lines in expected.items():
    if uses(rtl[name], "free_ready") != lines:
        fail("rtl/%s uses free_ready on other lines than the proof covers" % name)
if "assign alloc_take = alloc_valid & alloc_ready & region_en[REG_TXN] & buf_en;" not in rtl["usbd_buf.sv"] \
        or "assign buf_en = region_en[REG_BUF];" not in rtl["usbd_buf.sv"]:
    fail("the buffer gates the free list's takes otherwise than the proof does")
for name, module, unit, reset in [("usbd.sv", "usbd_buf", "u_buf", "core_srst"),
                                  ("usbd.sv", "usbd_txn", "u_txn", "core_srst"),
                                  ("usbd_buf.sv", "usbd_buf_free", "u_free", "rst"),
                                  ("usbd_txn.sv", "usbd_txn_slots", "u_slots", "rst")]:
    if ".rst(%s)" % reset not in instance(rtl[name], module, unit).group(0).replace(" ", ""):
        fail("%s does not take %s as its reset" % (unit, reset))
EOF

# The two copies, free list and slot accounting joined as in the block,
# differ only in free_ready. The spoiled copies let a return act inside the
# reset, where the RTL's reset branch overrides it, and must fail.
PYTHONPATH=$root/tests/proofs python3 -B - "$rtl" <<'EOF' || exit 1
import sys
from miter import registers, renamed, replaced, state_equal, without_checks

folder = sys.argv[1]
open("usbd_pkg.sv", "w").write(without_checks(open(folder + "/usbd_pkg.sv").read()))

free = without_checks(open(folder + "/usbd_buf_free.sv").read())
slots = without_checks(open(folder + "/usbd_txn_slots.sv").read())
variants = {
    "rtl": (free, slots),
    "spoiled_free": (replaced(free, "    end else begin\n      if (store_push) begin\n",
                              "    end\n    begin\n      if (store_push) begin\n"), slots),
    "spoiled_slots": (free, replaced(slots, "        count[k] <= '0;\n",
                                     "        count[k] <= '0 - 5'(free_done && free_class == 3'(k));\n")),
}

def system(copy):
    return """
  logic              {c}_alloc_valid;
  logic              {c}_alloc_ready;
  logic [SLOT_W-1:0] {c}_alloc_slot;
  logic              {c}_free_valid;
  logic              {c}_free_ready;
  logic [SLOT_W-1:0] {c}_free_slot;
  logic [OUT_W-1:0]  {c}_out;

  free_list_{c} u_{c}_free (
    .clk         (clk),
    .rst         (rst),
    .alloc_take  ({c}_alloc_valid & {c}_alloc_ready & region_en[REG_TXN] & region_en[REG_BUF]),
    .alloc_ready ({c}_alloc_ready),
    .alloc_slot  ({c}_alloc_slot),
    .free_take   ({c}_free_valid & {c}_free_ready & region_en[REG_TXN] & region_en[REG_BUF]),
    .free_ready  ({c}_free_ready),
    .free_slot   ({c}_free_slot)
  );

  usbd_txn_slots u_{c}_slots (
    .clk           (clk),
    .rst           (rst),
    .link_reset    (link_reset),
    .region_en     (region_en),
    .alloc_valid   ({c}_alloc_valid),
    .alloc_ready   ({c}_alloc_ready),
    .alloc_slot    ({c}_alloc_slot),
    .free_valid    ({c}_free_valid),
    .free_ready    ({c}_free_ready),
    .free_slot     ({c}_free_slot),
    .take          (take),
    .take_class    (take_class),
    .release_mask  (release_mask),
    .park_mask     (park_mask),
    .lane_held     (lane_held),
    .park_last     (park_last),
    .queue_drained (queue_drained),
    .stock_valid   ({c}_out[0]),
    .stock_slot    ({c}_out[1 +: SLOT_W]),
    .may_take      ({c}_out[1 + SLOT_W +: 6]),
    .out_headroom  ({c}_out[7 + SLOT_W +: 15]),
    .alloc_pending ({c}_out[22 + SLOT_W]),
    .free_pending  ({c}_out[23 + SLOT_W]),
    .busy          ({c}_out[24 + SLOT_W])
  );
""".format(c=copy)

miter = """
module free_miter
  import usbd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   link_reset,
  input  logic [NUM_REGIONS-1:0] region_en,
  input  logic                   take,
  input  logic [2:0]             take_class,
  input  logic [NUM_SLOTS-1:0]   release_mask,
  input  logic [NUM_SLOTS-1:0]   park_mask,
  input  logic                   park_last,
  input  logic [NUM_SLOTS-1:0]   lane_held,
  input  logic                   queue_drained
);

  localparam int OUT_W = 25 + SLOT_W;
%s%s
  always @* begin
    assert (rtl_out == mutant_out);
    assert (rtl_alloc_valid == mutant_alloc_valid);
    assert (rtl_alloc_ready == mutant_alloc_ready);
    assert (rtl_alloc_slot == mutant_alloc_slot);
    assert (rtl_free_valid == mutant_free_valid);
    assert (rtl_free_slot == mutant_free_slot);
%s  end

endmodule
"""

# Equal states make the proof inductive. A spoiled copy must part at an
# output, so it is checked without them.
for name, (free_text, slots_text) in variants.items():
    states = ""
    if name == "rtl":
        states = state_equal("u_rtl_free", "u_mutant_free", registers(free)) \
               + state_equal("u_rtl_slots", "u_mutant_slots", registers(slots))
    with open("miter_%s.sv" % name, "w") as out:
        out.write(renamed(free_text, "usbd_buf_free", "free_list_rtl"))
        out.write(renamed(replaced(free_text, "assign free_ready = ~rst;", "assign free_ready = 1'b1;"),
                          "usbd_buf_free", "free_list_mutant"))
        out.write(slots_text)
        out.write(miter % (system("rtl"), system("mutant"), states))
EOF

# Every register starts at zero, as in the sign-off's own proofs. The
# spoiled copies are searched for 16 cycles from the start, so that their
# failure is a trace and not a failed induction.
status=0
for variant in rtl spoiled_free spoiled_slots; do
  mode=prove
  depth=3
  if [ $variant != rtl ]; then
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
read_slang --compat vcs --top free_miter usbd_pkg.sv miter_$variant.sv
prep -top free_miter
flatten
memory_map
setundef -undriven -anyseq
setundef -zero -init

[files]
usbd_pkg.sv
miter_$variant.sv
EOF
  timeout 600 sby -f $variant.sby > $variant.log 2>&1
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $variant.log)
  case "$variant $verdict" in
    "rtl PASS") echo "free_ready held high in reset: proved" ;;
    "spoiled_free FAIL"|"spoiled_slots FAIL") echo "$variant: fails as it must" ;;
    *) echo "$variant: ${verdict:-no verdict} (see $work/$variant.log)"; status=1 ;;
  esac
done
exit $status
