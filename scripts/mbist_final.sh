#!/bin/bash
# MBIST runs of the design's testbench on the final netlists of both levels together
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

fail() {
    echo "MBIST FINAL FAIL: $*"
    exit 1
}

for tool in openroad yosys verilator timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
cell_library=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -r "$cell_library" ] || fail "no cell library at $cell_library"
for file in rtl/zsd_pkg.sv tb/zsd_tb.sv tb/models/sg13g2_slgcp_1.v tests/cases/mbist/script.hex \
    tests/cases/mbist_fault/script.hex; do
    [ -r $file ] || fail "$file is missing"
done
macros="RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"
for macro in $macros; do
    [ -r tb/models/$macro.v ] || fail "no model of $macro in tb/models"
done

# Netlists written from the databases
# LANE_NETLIST and TOP_NETLIST name other netlists, such as a deliberately broken copy.
lane_database=${LANE_DB:-build/zsd_lane/10_fanout.odb}
top_database=${TOP_DB:-build/zsd_top/10_jogs.odb}
out=build/dft/mbist_final
mkdir -p $out
write_netlist() {
    [ -r $1 ] || fail "$1 is missing"
    rm -f "$2"
    printf 'read_db %s\nwrite_verilog %s\n' "$1" "$2" | openroad -no_init -exit > "$2.log" 2>&1
    grep -q '^endmodule' "$2" 2> /dev/null || fail "openroad wrote no netlist from $1, see $2.log"
}
lane_netlist=${LANE_NETLIST:-$out/zsd_lane.v}
top_netlist=${TOP_NETLIST:-$out/zsd_top.v}
[ -n "${LANE_NETLIST:-}" ] || write_netlist $lane_database $lane_netlist
[ -n "${TOP_NETLIST:-}" ] || write_netlist $top_database $top_netlist

# The lanes must come from the lane's netlist alone, never from RTL.
for netlist in "$lane_netlist" "$top_netlist"; do
    [ -r "$netlist" ] || fail "$netlist is missing"
done
[ "$(grep -c '^module ' "$lane_netlist")" -eq 1 ] && grep -q '^module zsd_lane ' "$lane_netlist" \
    || fail "$lane_netlist does not hold zsd_lane alone"
[ "$(grep -c '^module ' "$top_netlist")" -eq 1 ] && grep -q '^module zsd_top ' "$top_netlist" \
    || fail "$top_netlist does not hold zsd_top alone"
[ "$(grep -c '^ *zsd_lane u_lane[0-3] ' "$top_netlist")" -eq 4 ] || fail "$top_netlist does not place four lanes"

# Cell models from the Liberty functions
# Yosys leaves out the clock gate, whose latch has no function there, so the
# bench's own model of sg13g2_slgcp_1 stands in.
yosys -q -p "read_liberty -ignore_miss_func $cell_library; write_verilog -noattr $out/cells.v" \
    > $out/cells.log 2>&1 || fail "yosys could not read $cell_library, see $out/cells.log"
grep -q '^module sg13g2_sdfrbpq_1' $out/cells.v || fail "no scan flop model in $out/cells.v"
grep -q '^module sg13g2_slgcp_1' $out/cells.v && fail "yosys wrote a clock gate model, which would clash"

# Build
# The bench is built from tb/zsd_tb.sv as it stands, every time. It imports
# the package for the design's constants, and nothing else of the RTL.
rm -rf $out/obj
timeout 3600 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" --top-module zsd_tb -Mdir $out/obj -o zsd_tb \
    rtl/zsd_pkg.sv $out/cells.v tb/models/*.v "$lane_netlist" "$top_netlist" tb/zsd_tb.sv > $out/build.log 2>&1 \
    || { tail -20 $out/build.log; fail "verilator could not build the bench, see $out/build.log"; }

# Runs
# A run passes with its exit status 0, a BENCH PASS line, no BENCH FAIL line
# and no error from the models, within the time limit.
run_limit=600
run() {
    local name=$1
    shift
    local status=0
    timeout $run_limit $out/obj/zsd_tb "$@" +period_ns=7.518 > $out/$name.log 2>&1 || status=$?
    grep -E 'stuck at 0|^MBIST run|^FIGURE|^BENCH' $out/$name.log | sed "s/^/$name: /" || true
    [ $status -ne 124 ] || fail "$name run timed out after $run_limit s, see $out/$name.log"
    grep -q '^BENCH FAIL' $out/$name.log && fail "$name run, see $out/$name.log"
    grep -q '^%Error' $out/$name.log && fail "$name run stopped on an error, see $out/$name.log"
    grep -q '^BENCH PASS' $out/$name.log || fail "$name run ended without BENCH PASS, see $out/$name.log"
    [ $status -eq 0 ] || fail "$name run exited with $status, see $out/$name.log"
}

run mbist +test=mbist
grep -q '^FIGURE mbist_cycles [0-9]' $out/mbist.log || fail "the mbist run gave no cycle count, see $out/mbist.log"

# Stuck bits as tb/run.sh sets them: a lane's buffers, another lane's
# directory and both FIFO macros, then every lane macro with the FIFOs. The
# models must show each fault, since a pattern that matches nothing in the
# netlist's hierarchy would leave a run with nothing to find.
for faults in "u_lane1-256x48 u_lane2-64x64" "256x48 64x64"; do
    set -- $faults
    name=mbist_fault_$1
    run $name +test=mbist_fault +stuck_mem=$1 +stuck_bit=47 +stuck_mem2=$2 +stuck_bit2=40 \
        +stuck_mem3=256x64 +stuck_bit3=59
    grep -q 'u_lane[0-3]\..*stuck at 0' $out/$name.log || fail "$name run shows no fault in a lane macro"
    grep -q 'u_out_fifo\..*stuck at 0' $out/$name.log || fail "$name run shows no fault in a FIFO macro"
    grep -q '^MBIST run of [0-9]* cycles, mbist_fail 1' $out/$name.log || fail "$name run did not fail its MBIST run"
done

echo "mbist_final: PASS in $SECONDS s"
