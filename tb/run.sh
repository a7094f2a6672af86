#!/bin/sh
# Builds the benches once under build/tb/sim, or BENCH_OUT, and runs one case: tb/run.sh NAME [+plusarg ...] for the top's bench, tb/run.sh lane/NAME [+plusarg ...] for the lane's, or tb/run.sh all
set -e
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/tb/sim}
lane_rtl="rtl/zsd_pkg.sv rtl/zsd_clock_gate.sv rtl/zsd_reset_sync.sv rtl/zsd_sram_256x48.sv rtl/zsd_sram_64x64.sv
    rtl/zsd_code_table.sv rtl/zsd_parser.sv rtl/zsd_decoder_bank.sv rtl/zsd_resolver.sv rtl/zsd_predictor.sv
    rtl/zsd_scatter.sv rtl/zsd_lane_bist.sv rtl/zsd_lane.sv"

# build TOP SOURCES
build() {
    binary=$out/$1
    if [ ! -x "$binary" ] || [ -n "$(find $2 -newer "$binary" 2>/dev/null)" ]; then
        mkdir -p "$out/$1.obj"
        verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            --top-module "$1" -Mdir "$out/$1.obj" -o "../$1" $2 > "$out/$1.build.log" 2>&1 \
            || { tail -30 "$out/$1.build.log"; exit 1; }
    fi
}

build_top() {
    build zsd_tb "rtl/zsd_pkg.sv $(ls rtl/*.sv | grep -v '/zsd_pkg.sv$') tb/models/*.v tb/zsd_tb.sv"
}

build_lane() {
    build zsd_lane_tb "$lane_rtl tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v
        tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v tb/models/sg13g2_slgcp_1.v tb/zsd_lane_tb.sv"
}

# run LOG BINARY PLUSARGS...
run() {
    log=$1
    shift
    printf '%-28s ' "$log"
    "$@" +period_ns=7.518 > "$out/$log.log" 2>&1 || true
    grep -E '^BENCH (PASS|FAIL)' "$out/$log.log" | tail -1
    grep -q '^BENCH PASS' "$out/$log.log" || status=1
}

if [ "$1" = all ]; then
    build_top
    build_lane
    status=0
    for name in basic wrap escape decode_edges daq_stall malformed enable reset lane_reset mbist mbist_traffic \
        mbist_behind mbist_catch_up workload; do
        run "$name" "$out/zsd_tb" +test=$name
    done
    for faults in "u_lane1-256x48 u_lane2-64x64" "256x48 64x64"; do
        set -- $faults
        run "mbist_fault_$1" "$out/zsd_tb" +test=mbist_fault +stuck_mem=$1 +stuck_bit=47 +stuck_mem2=$2 \
            +stuck_bit2=40 +stuck_mem3=256x64 +stuck_bit3=59
    done
    mkdir -p "$out/lane"
    for name in workload decode decode_edges escape malformed enable reset mbist; do
        run "lane/$name" "$out/zsd_lane_tb" +test=$name
    done
    run lane/mbist_fault "$out/zsd_lane_tb" +test=mbist_fault +stuck_mem=256x48 +stuck_bit=47 +stuck_mem2=64x64 \
        +stuck_bit2=40
    exit $status
fi

name=$1
shift
case "$name" in
    lane/*)
        build_lane
        exec "$out/zsd_lane_tb" +test="${name#lane/}" "$@" +period_ns=7.518
        ;;
    *)
        build_top
        exec "$out/zsd_tb" +test="$name" "$@" +period_ns=7.518
        ;;
esac
