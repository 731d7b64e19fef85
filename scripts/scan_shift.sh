#!/usr/bin/env bash
# Scan shift simulation
#
# usage: scripts/scan_shift.sh [NETLIST] [CHAIN_RECORD]
# The defaults are the final netlist and the flow's chain record under RUN_DIR (build/pje). The testbench goes
# to SCAN_WORK (RUN_DIR/scan_shift).

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

run_dir=${RUN_DIR:-build/pje}
netlist=${1:-$run_dir/views/pje_top.v}
record=${2:-$run_dir/3_place.chains}
work=${SCAN_WORK:-$run_dir/scan_shift}
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "scan_shift: $*"
    echo "FIGURE scan_chains_passed none"
    echo "FAIL"
    exit 1
}

for file in "$netlist" "$record"; do
    [ -f "$file" ] || fail "no $file"
done
mkdir -p "$work"
echo "scan_shift: netlist $netlist, chains from $record"

# List the unused spare flops, which stay off the chains until a change uses them
# The chain check holds every scan flop of the netlist to the record, so it reads a copy without them. The
# simulation still runs the whole netlist, with their tie-offs.
listing=$work/chain_listing.v
spares=$work/unused_spares.txt
awk -v record="$record" -v spares="$spares" '
    BEGIN { while ((getline line < record) > 0) { gsub(/^[ \t]+|[ \t]+$/, "", line); chained[line] = 1 } }
    /^[ \t]*sg13g2_sdf[A-Za-z0-9_]+[ \t]+spare_g[0-9]+_/ { if (!($2 in chained)) { print $2 > spares; next } }
    { print }' "$netlist" > "$listing" || fail "could not list the spare flops of $netlist"
touch "$spares"
echo "scan_shift: $(wc -l < "$spares") unused spare flops are off the chains by plan, listed in $spares"

# Check the record against the netlist and write the probes
tclsh tb/scan/scan_chains.tcl "$record" "$listing" "$work/scan_chains.svh" || fail "the chain record does not fit the netlist"

# List the models, the netlist and the testbench
# The kit's clock gate model compiles in the simulator, so the project's own copy for Verilator is not needed.
list=$work/files.f
{
    echo "+define+FUNCTIONAL"
    echo "+incdir+$work"
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    for macro in RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
                 RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
        echo "$sram/$macro.v"
    done
    echo "$netlist"
    echo "tb/scan/scan_shift_tb.sv"
} > "$list"

# Shift
log=$work/sim.log
echo "scan_shift: simulating, log $log"
start=$(date +%s)
tools/sim_netlist.sh "$list" scan_shift_tb "$log"
status=$?
grep -E '^(scan|FIGURE|SCAN SHIFT)' "$log"
echo "scan_shift: simulation took $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ]; then
    grep -v -E '^(scan|FIGURE|SCAN SHIFT)' "$log" | head -n 20
    echo "FAIL"
    exit 1
fi
if ! grep -q '^SCAN SHIFT PASS' "$log" || grep -q -E '^SCAN SHIFT FAIL' "$log"; then
    echo "FAIL"
    exit 1
fi
echo "PASS"
