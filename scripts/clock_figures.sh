#!/bin/bash
# Clock figures of one clock report: scripts/clock_figures.sh LEVEL CORNER LOG
set -euo pipefail
level=$1
corner=$2
log=$3

fail() {
    echo "CLOCK REPORT FAIL: $log: $*"
    exit 1
}

[ -r "$log" ] || fail "the report is missing"
grep -q '^Parasitics extracted from the routing$' "$log" || fail "the database's wires were not extracted"

# Each kind of figure must stand in the report at least once.
number='[-+]?[0-9]+\.[0-9]+'
figures() {
    local lines
    lines=$(grep -E "^$corner $1" "$log") || fail "no $2"
    echo "$lines" | sed "s/^/$level /"
}
figures "registers: [1-9][0-9]*, insertion delay min $number mean $number max $number ns, spread $number ns$" \
    "insertion delay of the registers"
if [ "$level" = zsd_top ]; then
    figures "lane clock [^ ]+/clk: arrival $number ns, registers at $number ns, $number ns from the top registers' mean$" \
        "clock arrival at a lane"
    figures "lanes: insertion delay in the view $number ns, clk pins spread $number ns$" "spread of the lanes' clk pins"
fi
figures "macro clock [^ ]+: arrival $number ns, $number ns ahead of the registers' mean$" "clock arrival at a macro"

# report_clock_skew
skew=$(grep -E "^ *$number setup skew$" "$log") || fail "no clock skew"
echo "$level $corner setup skew $(echo $skew | cut -d' ' -f1) ns"
