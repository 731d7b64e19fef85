#!/bin/sh
# Trace the setup paths of the endpoints where placement was most optimistic, at each stage of one run
# Usage: scripts/slack_trace.sh RUN_DIR TECH_DIR ENDPOINTS OUT_DIR [MODE]
# ENDPOINTS lists one endpoint pin a line. Each stage is timed in a session of its own by
# scripts/slack_trace.tcl: first the routed layout, for each endpoint's worst path; then the placement and
# clock tree databases, for the worst path from the same startpoint and for their own worst path. The
# table of scripts/slack_trace.py goes to OUT_DIR/trace.txt.
set -e
[ $# -ge 4 ] || { echo "slack_trace: usage: $0 RUN_DIR TECH_DIR ENDPOINTS OUT_DIR [MODE]"; exit 1; }
run=$1 tech=$2 endpoints=$3 out=$4 mode=${5:-func}
here=$(cd "$(dirname "$0")/.." && pwd)
[ -n "$PNR_RUN" ] || { echo "slack_trace: FAIL PNR_RUN, the layout tool's command line, is not set (make slack_trace sets it)"; exit 1; }
[ -n "$LAYOUT_OPTIONS" ] || { echo "slack_trace: FAIL LAYOUT_OPTIONS is not set (make slack_trace sets it)"; exit 1; }
pnr=$PNR_RUN
python=${PYTHON:-python3}
mkdir -p "$out"
trace() {
    env DESIGN=${DESIGN:-pje} TECH_DIR="$tech" RUN_DIR="$run" TRACE_MODE="$mode" TRACE_STAGE=$1 \
        TRACE_ENDPOINTS="$2" TRACE_OUT="$3" $pnr "$here/scripts/slack_trace.tcl" > "$3.log" 2>&1 \
        || { tail -5 "$3.log"; echo "slack_trace: FAIL the $1 session, see $3.log"; exit 1; }
    grep -q "^slack_trace: $1," "$3.log" || { echo "slack_trace: FAIL the $1 session wrote no trace"; exit 1; }
}
cd "$here"
trace final "$endpoints" "$out/final_worst.txt"
# Each endpoint with the startpoint of its worst routed path
awk '$1 == "endpoint" { endpoint = $2 } $1 == "point" && endpoint != "" {
        start = $2; sub(/\/[^\/]*$/, "/CLK", start); print "{" endpoint "} {" start "}"; endpoint = "" }' \
    "$out/final_worst.txt" > "$out/pairs.txt"
for stage in 4_detail_place 5_cts final; do
    trace $stage "$out/pairs.txt" "$out/${stage}_from.txt"
done
trace 4_detail_place "$endpoints" "$out/4_detail_place_worst.txt"
{
    echo "# Worst routed path of each endpoint, and the worst path from the same startpoint at placement and"
    echo "# after the tree ($mode mode, run $run)"
    $python scripts/slack_trace.py --cells placement="$out/4_detail_place_from.txt" tree="$out/5_cts_from.txt" \
        routed="$out/final_from.txt"
    echo
    echo "# Worst path of each endpoint at placement, against the worst routed"
    $python scripts/slack_trace.py placement="$out/4_detail_place_worst.txt" routed="$out/final_worst.txt"
} > "$out/trace.txt"
echo "slack_trace: written to $out/trace.txt"
