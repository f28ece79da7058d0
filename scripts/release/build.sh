#!/bin/sh
# Builds an earlier release in the tree of the commit that released it, and
# holds its routed layout to the released checksum.
# usage: scripts/release/build.sh COMMIT FOLDER TARGET DEF MD5
set -eu
commit=$1
folder=$2
target=$3
def=$4
md5=$5

"$(dirname "$0")/extract.sh" "$commit" "$folder"

# The release's make runs with a clean environment, as this make's exports
# would otherwise reach it.
cd "$folder/src"
env -i PATH="$PATH" HOME="${HOME:-/tmp}" make --no-print-directory "$target"

sum=$(md5sum "$def" | cut -c1-8)
if [ "$sum" != "$md5" ]; then
  echo "release build: $def has md5 $sum, the release has $md5"
  exit 1
fi
echo "release build: $def has md5 $sum, as released"
