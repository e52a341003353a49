#!/bin/sh
out=$1
shift
mkdir -p "$(dirname "$out")"
for item in "$@"; do
  if [ -f "$item" ]; then
    printf '%s %s\n' "$item" "$(sha256sum < "$item" | cut -d' ' -f1)"
  else
    printf '%s\n' "$item"
  fi
done > "$out.new.$$"
# The stamp is rewritten only when a name or a content changes, so make reruns
# a stage on content and never on a date alone.
# Each call writes a file of its own first, so that makes run side by side
# may stamp the same stage.
if cmp -s "$out.new.$$" "$out"; then
  rm -f "$out.new.$$"
else
  mv "$out.new.$$" "$out"
fi
