#!/bin/sh
# Writes the content checksums of a stage's inputs to $1, and touches $1 only
# when they change, so that make reruns a stage on new content and not on new dates.
set -eu
out=$1
shift
mkdir -p "$(dirname "$out")"
tmp="$out.tmp.$$"
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "inputs_sum: missing input $file" >&2
    exit 1
  fi
done
sha256sum "$@" > "$tmp"
if [ -f "$out" ] && cmp -s "$tmp" "$out"; then
  rm -f "$tmp"
else
  mv "$tmp" "$out"
fi
