#!/bin/sh
# Usage: scripts/compare_builds.sh BUILD_1 BUILD_2
# The final DEF and GDS of both revisions in two build folders, byte for byte.
if [ $# -ne 2 ]; then
  echo "usage: $0 BUILD_1 BUILD_2" >&2
  exit 2
fi
status=0
for revision in flow flow_revb; do
  for file in angle_engine.def angle_engine.gds; do
    first=$1/$revision/final/$file
    second=$2/$revision/final/$file
    for path in "$first" "$second"; do
      if [ ! -f "$path" ]; then
        echo "builds: MISSING $path"
        status=1
      fi
    done
    [ -f "$first" ] && [ -f "$second" ] || continue
    hash=$(sha256sum < "$first" | cut -c1-16)
    if cmp -s "$first" "$second"; then
      echo "builds: SAME $revision/final/$file sha256 $hash"
    else
      echo "builds: DIFFERENT $revision/final/$file, first at $(cmp "$first" "$second" | sed 's/.*: //')"
      status=1
    fi
  done
done
if [ $status -eq 0 ]; then echo "builds: PASS"; else echo "builds: FAIL"; fi
exit $status
