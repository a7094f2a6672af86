#!/bin/sh
# Builds the bench once under build/tb/sim, or BENCH_OUT, and runs one case: tb/run.sh NAME [+plusarg ...], or tb/run.sh all
set -e
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/tb/sim}
binary=$out/zsd_tb
sources="rtl/zsd_pkg.sv $(ls rtl/*.sv | grep -v '/zsd_pkg.sv$') tb/models/*.v tb/zsd_tb.sv"

if [ ! -x "$binary" ] || [ -n "$(find $sources -newer "$binary" 2>/dev/null)" ]; then
    mkdir -p "$out"
    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module zsd_tb -Mdir "$out" -o zsd_tb $sources > "$out/build.log" 2>&1 \
        || { tail -30 "$out/build.log"; exit 1; }
fi

if [ "$1" = all ]; then
    status=0
    for name in basic wrap escape decode_edges daq_stall malformed enable reset lane_reset mbist mbist_traffic \
        mbist_behind mbist_catch_up workload; do
        printf '%-14s ' "$name"
        "$binary" +test=$name +period_ns=7.518 > "$out/$name.log" 2>&1 || true
        grep -E '^BENCH (PASS|FAIL)' "$out/$name.log" | tail -1
        grep -q '^BENCH PASS' "$out/$name.log" || status=1
    done
    for faults in "u_lane1-256x48 u_lane2-64x64" "256x48 64x64"; do
        set -- $faults
        printf '%-14s ' "mbist_fault $1"
        "$binary" +test=mbist_fault +stuck_mem=$1 +stuck_bit=47 +stuck_mem2=$2 +stuck_bit2=40 \
            +stuck_mem3=256x64 +stuck_bit3=59 +period_ns=7.518 > "$out/mbist_fault_$1.log" 2>&1 || true
        grep -E '^BENCH (PASS|FAIL)' "$out/mbist_fault_$1.log" | tail -1
        grep -q '^BENCH PASS' "$out/mbist_fault_$1.log" || status=1
    done
    exit $status
fi

name=$1
shift
exec "$binary" +test="$name" "$@" +period_ns=7.518
