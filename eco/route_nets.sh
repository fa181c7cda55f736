#!/bin/bash
# route_nets.sh IN.odb OUT.odb WORK [ADDED.txt...]
# Routes the nets of IN.odb that have no wires and keeps every other wire as it is. The router
# works in a session in which the other nets are held as special wiring (eco/route_nets.tcl),
# where it does not check corner-to-corner spacing against them; a stricter M2 and M3 spacing in
# that session stands in for the rule. Each pass ends with a design rule check of the merged
# database, in which every net is regular wiring again, and the routed nets of its markers are
# routed again in the next pass. Where a marker with a held or supply net touches an added cell
# (named in the ADDED files) of the routed net, the cell moves a row; elsewhere the held signal
# net of a short or of a cut-layer marker is routed too, and markers above M3 leave their box as
# a keep-out shape on the held or supply net. Clock nets are never routed.
set -euo pipefail
in=$1
out=$2
work=$3
shift 3
mkdir -p "$work"
rm -rf "$work"/*
: > "$work/patches.txt"
touch "$work/none.cells"
: > "$work/routed.txt"
report=$FLOW_BUILD/reports/$(basename "$work").txt
: > "$report"

from=$in
for pass in 1 2 3 4 5 6; do
    dir=$work/pass$pass
    mkdir -p "$dir"
    ECO_STEP=list ECO_IN=$from ECO_WORK=$dir $OPENROAD eco/route_nets.tcl
    python3 eco/def_wires.py hold "$dir/base.def" "$dir/nets.txt" "$dir/held.def" "$dir/route.txt" \
        "$work/patches.txt" "$work/none.cells"
    python3 eco/def_wires.py guides "$dir/guides.txt" "$dir/route.txt" "$dir/held_guides.txt"
    # The router's markers stay near 100 after its eighth iteration (pins that held wires cover,
    # which the next pass mends), and its stubborn-tiles iteration (the twelfth or thirteenth)
    # took 32 to 34 GB and was stopped by the kernel, so each pass ends before it.
    iterations=8
    ECO_STEP=route ECO_WORK=$dir ECO_ITERATIONS=$iterations $OPENROAD eco/route_nets.tcl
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
        ECO_PATCHES=$work/patches.txt ECO_MOVABLE="$*" ECO_WORK=$dir $OPENROAD eco/route_nets.tcl | tee "$dir/rip.log"
    grep "added cells moved" "$dir/rip.log" >> "$report"
    from=$work/rip.odb
done
# the last pass's nets stay without wires in rip.odb, so OUT keeps the last merged routes
echo "nets_routed $(wc -l < "$work/routed.txt")" >> "$report"
echo "route_nets: markers on routed nets left after six passes (see $report)"
exit 1
