#!/bin/bash
# route_nets.sh IN.odb OUT.odb WORK CHANGED.txt...
# Routes the nets of IN.odb that have no wires, with the signal nets whose frozen M1 or M2 wires
# or lowest vias lie over a changed cell (named in the CHANGED files) and those whose frozen wire
# ends on an SDFH scan pin where the router would stop (DRT-1231), and keeps every other wire as
# it is. Added cells under clock wires move clear of them first. The router works in a session in
# which the other nets are held as fixed wiring (eco/route_nets.tcl). Each pass ends with a
# design rule check of the merged database, and the routed nets of its markers are routed again
# in the next pass. Where a marker with a held or supply net touches an added cell of the routed
# net, the cell moves a row. Clock nets are never routed, and no held net is released after the
# first pass.
set -euo pipefail
in=$1
out=$2
work=$3
shift 3
changed="$*"
mkdir -p "$work"
rm -rf "$work"/*
: > "$work/routed.txt"
report=$FLOW_BUILD/reports/$(basename "$work").txt
: > "$report"

# added cells clear of clock wires
mkdir -p "$work/place"
ECO_STEP=list ECO_IN=$in ECO_WORK=$work/place $OPENROAD eco/route_nets.tcl
python3 eco/def_wires.py clock_boxes "$work/place/base.def" "$work/clock.txt"
ECO_STEP=place ECO_IN=$in ECO_OUT=$work/placed.odb ECO_CLOCK=$work/clock.txt ECO_CHANGED="$changed" \
    ECO_WORK=$work/place $OPENROAD eco/route_nets.tcl | tee "$work/place/place.log"
grep "added cells under clock wires" "$work/place/place.log" >> "$report"

from=$work/placed.odb
for pass in 1 2 3 4 5 6; do
    dir=$work/pass$pass
    mkdir -p "$dir"
    if [ "$pass" = 1 ]; then
        ECO_STEP=list ECO_IN=$from ECO_WORK=$dir ECO_CHANGED="$changed" $OPENROAD eco/route_nets.tcl
    else
        ECO_STEP=list ECO_IN=$from ECO_WORK=$dir $OPENROAD eco/route_nets.tcl
    fi
    if [ "$pass" = 1 ]; then
        python3 eco/def_wires.py hold "$dir/base.def" "$dir/nets.txt" "$dir/held.def" "$dir/route.txt" \
            "$dir/cells.txt" "$dir/pins.txt" | tee "$dir/hold.txt"
    else
        python3 eco/def_wires.py hold "$dir/base.def" "$dir/nets.txt" "$dir/held.def" "$dir/route.txt" \
            "$dir/cells.txt" | tee "$dir/hold.txt"
    fi
    if [ "$pass" = 1 ]; then
        # the nets that the rule routes again, counted before the route
        count=$(grep -c . "$dir/route.txt" || true)
        echo "nets_to_route $count ($(cat "$dir/hold.txt"))" >> "$report"
        if [ "$count" = 0 ]; then
            cp "$from" "$out"
            echo "nets_routed 0" >> "$report"
            echo "route_nets: no net to route"
            exit 0
        fi
    fi
    # Each pass stops after twenty iterations, and the next pass starts from the check of the
    # merged database.
    # The router can still stop with DRT-1231 on a held net whose wire ends on a pin that it cannot
    # reach again. That net is released as well, and the route starts over, up to three times.
    iterations=20
    : > "$dir/stops.txt"
    for attempt in 1 2 3 4; do
        python3 eco/def_wires.py guides "$dir/guides.txt" "$dir/route.txt" "$dir/held_guides.txt"
        if ECO_STEP=route ECO_WORK=$dir ECO_ITERATIONS=$iterations $OPENROAD eco/route_nets.tcl \
            > "$dir/route_$attempt.log" 2>&1; then
            break
        fi
        pin=$(sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$dir/route_$attempt.log")
        if [ "$pass" != 1 ] || [ "$attempt" = 4 ] || [ -z "$pin" ]; then
            tail -n 20 "$dir/route_$attempt.log"
            exit 1
        fi
        net=$(python3 eco/def_wires.py pin_net "$dir/base.def" "${pin%/*}" "${pin##*/}")
        echo "$net" >> "$dir/stops.txt"
        echo "route_nets: DRT-1231 on $pin, net $net released" | tee -a "$report"
        python3 eco/def_wires.py hold "$dir/base.def" "$dir/nets.txt" "$dir/held.def" "$dir/route.txt" \
            "$dir/cells.txt" "$dir/pins.txt" "$dir/stops.txt" | tee "$dir/hold.txt"
    done
    python3 eco/def_wires.py extract "$dir/routed.def" "$dir/route.txt" "$dir/routed_nets.def"
    ECO_STEP=merge ECO_IN=$from ECO_OUT=$out ECO_WORK=$dir $OPENROAD eco/route_nets.tcl
    sort -u "$work/routed.txt" "$dir/route.txt" -o "$work/routed.txt"
    ECO_STEP=check ECO_IN=$out ECO_WORK=$dir $OPENROAD eco/route_nets.tcl
    python3 eco/def_wires.py markers "$dir/check.rpt" "$work/routed.txt" "$dir/base.def" \
        "$dir/rip.txt" "$dir/pairs.txt" | tee "$dir/markers.txt"
    echo "pass $pass routed $(wc -l < "$dir/route.txt"), router $(grep -c "violation type" "$dir/drc.rpt" || true)" \
        "markers, $(cat "$dir/markers.txt")" >> "$report"
    if [ ! -s "$dir/rip.txt" ]; then
        echo "nets_routed $(wc -l < "$work/routed.txt")" >> "$report"
        echo "route_nets: no marker on routed nets after pass $pass"
        exit 0
    fi
    ECO_STEP=rip ECO_IN=$out ECO_OUT=$work/rip.odb ECO_NETS=$dir/rip.txt ECO_PAIRS=$dir/pairs.txt \
        ECO_CLOCK=$work/clock.txt ECO_CHANGED="$changed" ECO_WORK=$dir \
        $OPENROAD eco/route_nets.tcl | tee "$dir/rip.log"
    grep "added cells moved" "$dir/rip.log" >> "$report"
    from=$work/rip.odb
done
# the last pass's nets stay without wires in rip.odb, so OUT keeps the last merged routes
echo "nets_routed $(wc -l < "$work/routed.txt")" >> "$report"
echo "route_nets: markers on routed nets left after six passes (see $report)"
exit 1
