#!/usr/bin/env bash
# Usage: scripts/slot.sh SLOTS WEIGHT COMMAND...
# Runs a command in WEIGHT of SLOTS slots, and waits until that many are free.
set -u
slots=$1
weight=$2
shift 2
dir=build/slots
mkdir -p "$dir"

while true; do
  held=()
  for slot in $(seq 1 "$slots"); do
    fd=$((10 + slot))
    eval "exec $fd>\"$dir/$slot\""
    if flock -n "$fd"; then
      held+=("$fd")
      if [ "${#held[@]}" -eq "$weight" ]; then
        "$@"
        exit $?
      fi
    else
      eval "exec $fd>&-"
    fi
  done
  for fd in "${held[@]}"; do eval "exec $fd>&-"; done
  sleep 10
done
