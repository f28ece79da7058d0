#!/bin/sh
# Unit runs of the transaction engine and the power controller in the
# four-state simulator, which the make target names.
# usage: tests/unit/txn/run.sh
root=$(cd "$(dirname "$0")/../../.." && pwd)
exec make --no-print-directory -s -C "$root" -f tb/tb.mk unit-txn TB_BUILD=build
