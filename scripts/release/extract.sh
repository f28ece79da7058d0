#!/bin/sh
# Writes the files of an earlier release's commit into FOLDER/src. Its own
# build folder stays, so that only stages whose inputs changed run again.
# usage: scripts/release/extract.sh COMMIT FOLDER
set -eu
commit=$1
folder=$2

if ! git cat-file -e "$commit^{commit}" 2>/dev/null; then
  echo "release: commit $commit is not in this checkout's history"
  exit 1
fi
mkdir -p "$folder/src"
find "$folder/src" -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
git archive "$commit" | tar -x -C "$folder/src"
