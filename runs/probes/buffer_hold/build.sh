#!/usr/bin/env bash
# Buffer hold probe: for each filter length, the reference model's generator writes four scenarios,
# the project's testbench (with the filter length set on its instance, in a copy under the build
# folder) runs them with probe_top.sv beside it, and summary.py reads the probe's logs.
# Usage, from the project's root: runs/probes/buffer_hold/build.sh [TAPS ...]   (13 15 17 19 21)
# PROBE_ROOT=DIR runs it on the RTL and testbench of another checkout.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=${PROBE_ROOT:-$(cd "$here/../../.." && pwd)}
out=$root/build/probes/buffer_hold
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$root"
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
taps=("$@"); [ ${#taps[@]} -gt 0 ] || taps=(13 15 17 19 21)
for T in "${taps[@]}"; do
  d=$out/t$T
  mkdir -p "$d"
  python3 "$here/gen.py" "$T" "$d" > "$d/gen.log"
  sed "s/coconut_btr dut (/coconut_btr #(.MF_TAPS($T)) dut (/" tb/coconut_btr_tb.sv > "$d/tb.sv"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 1 +define+FUNCTIONAL \
    --top-module probe_top --Mdir "$d/obj" -o sim \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    tb/sg13g2_slgcp_1_model.v "${rtl[@]}" "$d/tb.sv" "$here/probe_top.sv" > "$d/build.log" 2>&1
  (cd "$d" && for r in nowait0 nowait1 nowait2 waits; do ./obj/sim +test=$r +period_ns=8.68 > run_$r.log 2>&1; done)
done
cd "$out" && python3 "$here/summary.py" "${taps[@]}"
