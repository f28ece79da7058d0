#!/bin/sh
# Mutant of sign-off's draw on u_link_tx.held_slots: bit 8 of the term of the
# second read request register stuck at 0. The transmit unit bench must fail
# on it for at least one seed, through its held_slots check.
# usage: tests/unit/link/mutant_held_slots.sh [SEEDS]
seeds=${1:-"1 2 3 4 5 6 7 8"}
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/unit-link/held_slots
rm -rf "$work"
mkdir -p "$work"

# spoiled copy
cat > "$work/spoil.sed" <<'SED'
s/^\( *held_slots = held_slots | \)(NUM_SLOTS'(1) << req_next\.slot);$/\1((NUM_SLOTS'(1) << req_next.slot) \& ~(NUM_SLOTS'(1) << 8));/
SED
sed -f "$work/spoil.sed" "$root/rtl/usbd_link_tx.sv" > "$work/usbd_link_tx.sv" || exit 1
changed=$(diff "$root/rtl/usbd_link_tx.sv" "$work/usbd_link_tx.sv" | grep -c '^>')
if [ "$changed" -ne 1 ]; then
  echo "FAIL: the spoiled copy differs on $changed lines, not 1"
  exit 1
fi
echo "spoiled line $(grep -n "<< 8))" "$work/usbd_link_tx.sv")"

# bench on the real file and on the copy
UNIT_BUILD=$work/real "$root/tests/unit/link/run.sh" link_tx "$seeds" > "$work/real.log" 2>&1
echo "real file: $(grep -c ': pass' "$work/real.log") of $(echo $seeds | wc -w) seeds pass"
RTL_COPY=$work/usbd_link_tx.sv UNIT_BUILD=$work "$root/tests/unit/link/run.sh" link_tx "$seeds" > "$work/run.log" 2>&1
sed 's/^/spoiled copy: /' "$work/run.log"
if ! grep -q "seed" "$work/run.log"; then
  echo "FAIL: the bench did not run on the spoiled copy"
  exit 1
fi

# a kill counts only where the bench passes on the real file and its
# held_slots check fails on the copy
killed=
for seed in $seeds; do
  if grep -q "^link_tx seed $seed: pass" "$work/real.log" \
      && grep -q "^link_tx seed $seed: FAIL" "$work/run.log" \
      && grep -q "missing from held_slots" "$work/link_tx/seed$seed.log"; then
    killed="$killed $seed"
    echo "seed $seed: $(grep -m 1 "missing from held_slots" "$work/link_tx/seed$seed.log")"
    echo "seed $seed: $(grep -o "cycles with held_slots short [0-9]*" "$work/link_tx/seed$seed.log")"
  fi
done
if [ -z "$killed" ]; then
  echo "FAIL: mutant survives, no seed passes on the real file and fails the held_slots check on the copy"
  exit 1
fi
echo "mutant killed by the held_slots check on seeds$killed"
