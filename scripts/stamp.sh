#!/bin/sh
# Usage: stamp.sh OUT WORD_OR_FILE..
# OUT records the names and contents of the files (and any other words as
# written), and is rewritten only when they change, so make reruns a stage
# on a change of content and never on a date alone.
out=$1
shift
mkdir -p "$(dirname "$out")"
for item in "$@"; do
  if [ -f "$item" ]; then
    printf '%s %s\n' "$item" "$(sha256sum < "$item" | cut -d' ' -f1)"
  else
    printf '%s\n' "$item"
  fi
done > "$out.new"
if cmp -s "$out.new" "$out"; then
  rm -f "$out.new"
else
  mv "$out.new" "$out"
fi
