#!/bin/bash
# Runs the command (eco/eco_fix.tcl) up to four times. The incremental detailed route can stop
# with DRT-1231 on a pin that no edit touched; the next attempt starts again from the SLVT
# step's database and also routes the nets of that pin's cell.
set -u
attempts=$1
shift
: > "$ECO_CLEAR"
for attempt in 1 2 3 4; do
    log=$attempts.$attempt
    if "$@" > "$log" 2>&1; then
        cat "$log"
        exit 0
    fi
    pin=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
    if [ -z "$pin" ]; then
        tail -n 30 "$log"
        exit 1
    fi
    echo "eco_fix: attempt $attempt stopped on $pin without access point"
    echo "${pin%/*}" >> "$ECO_CLEAR"
done
echo "eco_fix: no attempt routed"
exit 1
