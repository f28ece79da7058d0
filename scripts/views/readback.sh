#!/bin/sh
# readback.sh LOG REPORT COMMAND...
# Runs one read-back session and adds its verdicts to the report. A session
# that ends in an error, or whose log holds a warning that matches
# $UNMATCHED, fails as well.
log=$1
report=$2
shift 2

"$@" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|note)  ' "$log" >> "$report"
if [ $status -ne 0 ] && ! grep -q -E '^FAIL  ' "$log"; then
  echo "FAIL  $(basename "$log")  ended with $status: $(grep -m1 -E 'ERROR|Error' "$log")" >> "$report"
fi
if [ -n "$UNMATCHED" ] && grep -q -E "$UNMATCHED" "$log"; then
  echo "FAIL  $(basename "$log")  $(grep -m1 -E "$UNMATCHED" "$log")" >> "$report"
  status=1
fi
exit $status
