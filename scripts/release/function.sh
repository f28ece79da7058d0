#!/bin/sh
# The function checks of releases 1.0 and 1.1 (design, bench, coverage and
# mutants), in the tree of the commit that released them, as its CI ran them.
# usage: scripts/release/function.sh COMMIT FOLDER
set -u
commit=$1
folder=$2

"$(dirname "$0")/extract.sh" "$commit" "$folder" || exit 1
cd "$folder/src" || exit 1
status=0
env -i PATH="$PATH" HOME="${HOME:-/tmp}" signoff run signoff/usbd.toml --only design,bench,coverage,mutants || status=1
env -i PATH="$PATH" HOME="${HOME:-/tmp}" make --no-print-directory eco-src \
  && env -i PATH="$PATH" HOME="${HOME:-/tmp}" signoff run signoff/usbd-1.1.toml --only design,bench,coverage,mutants \
  || status=1
exit $status
