#!/bin/sh
# Usage: scripts/check_netlists.sh ROOT SUMS
# Compares the synthesized netlists under ROOT with the checksums in SUMS.
root=$1
sums=$(realpath "$2")
status=0
count=0
while read -r sum path; do
  count=$((count + 1))
  if [ ! -f "$root/$path" ]; then
    echo "netlists: MISSING $path"
    status=1
  elif [ "$(sha256sum < "$root/$path" | cut -d' ' -f1)" = "$sum" ]; then
    echo "netlists: SAME $path"
  else
    echo "netlists: CHANGED $path"
    status=1
  fi
done < "$sums"
if [ "$count" -eq 0 ]; then
  echo "netlists: FAIL no checksums in $2"
  exit 1
fi
if [ $status -eq 0 ]; then echo "netlists: PASS $count of $count as released"; else echo "netlists: FAIL"; fi
exit $status
