#!/usr/bin/env bash
# Workload run with a VCD of the design's ports

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${1:?usage: scripts/port_vcd.sh OUT_DIR}
build=$out/bench
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# Collect the bench's sources, then the dump
sources=(rtl/pje_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/pje_pkg.sv ] || sources+=("$file")
done
sources+=(tb/models/sg13g2_slgcp_1.v)
for macro in RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
             RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  sources+=("$sram/$macro.v")
done
sources+=(tb/pje_tb_pkg.sv tb/pje_tb.sv scripts/port_dump.sv)

# Build with tracing
echo "port_vcd: building in $build"
verilator --binary --timing -j 4 --top-module pje_tb -Mdir "$build" -o pje_tb +define+FUNCTIONAL \
  --timescale 1ns/1ps --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
  "${sources[@]}" > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; exit 1; }

# Run the workload as the sign-off does
echo "port_vcd: running the workload"
"$build/pje_tb" +verilator+seed+1 +test=workload +seed=1 +period_ns=9.708 +port_vcd="$out/ports.vcd" \
  > "$out/workload.log" 2>&1
grep -q '^BENCH PASS' "$out/workload.log" || { tail -n 5 "$out/workload.log"; exit 1; }
echo "port_vcd: $(grep -c PASS_MARK "$out/workload.log") pass marks, $(du -h "$out/ports.vcd" | cut -f1) VCD"
