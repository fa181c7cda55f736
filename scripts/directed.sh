#!/bin/bash
# Builds the directed bench (tb/insch_ecmp_directed_tb.sv) with Verilator and runs each of its runs.
# A run passes when its last bench line is BENCH PASS and it prints no BENCH FAIL. The last line is
# DIRECTED PASS when every run passes; otherwise a line DIRECTED FAIL: test=NAME for each run that
# failed, and the exit status is 1. A failed build is a failure too.
#   scripts/directed.sh OUT RUN...        (relative paths, from the project's root)
set -u
cd "$(dirname "$0")/.."
out=$1
shift
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || {
    echo "DIRECTED FAIL: no clock period in design.json"; exit 1; }
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
    echo "DIRECTED FAIL: no RTL list in design.json"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
        --Mdir "$out/obj" --top-module insch_ecmp_directed_tb -o bench \
        tb/models/ICGx1_ASAP7_75t_L.v "$kit_cells" $rtl tb/models/fakeregfile_128x64.v \
        tb/insch_ecmp_reference.sv tb/insch_ecmp_directed_tb.sv > "$out/build.log" 2>&1; then
    grep "%Error" "$out/build.log" | head -n 5
    echo "DIRECTED FAIL: the build failed ($out/build.log)"
    exit 1
fi
failed=0
for run in "$@"; do
    log="$out/$run.log"
    timeout 120 "$out/obj/bench" +verilator+seed+1 "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    last=$(grep "^BENCH " "$log" | tail -n 1)
    grep -m 3 "BENCH FAIL" "$log"
    if [ $status -ne 0 ] || grep -q "BENCH FAIL" "$log" || [ "$last" != "BENCH PASS" ]; then
        echo "DIRECTED FAIL: test=$run (exit $status, last bench line '${last}')"
        failed=1
    else
        echo "test=$run: $(grep -v '^BENCH\|^-' "$log" | head -n 1); BENCH PASS"
    fi
done
if [ $# -eq 0 ]; then
    echo "DIRECTED FAIL: no run named"
    exit 1
fi
if [ $failed -ne 0 ]; then
    exit 1
fi
echo "DIRECTED PASS"
