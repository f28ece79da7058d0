#!/bin/sh
# The function checks of release 1.2 or later (design, bench, coverage and mutants),
# in the tree of the commit that released it, as its CI ran them.
# usage: scripts/release/function_checks.sh COMMIT FOLDER
set -eu
commit=$1
folder=$2

"$(dirname "$0")/extract.sh" "$commit" "$folder"
cd "$folder/src"
env -i PATH="$PATH" HOME="${HOME:-/tmp}" make --no-print-directory bench-src
env -i PATH="$PATH" HOME="${HOME:-/tmp}" signoff run signoff/usbd.toml --only design,bench,coverage,mutants
