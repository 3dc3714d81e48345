#!/usr/bin/env bash
# Build and run the Coconut-BTR testbench
#
# Usage: tb/run.sh [run ...]   (every run of design.json when none is named)
set -euo pipefail

cd "$(dirname "$0")/.."
build=${TB_BUILD:-build/tb/sim}
period_ns=8.68
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# read the RTL list and the runs from design.json
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t runs < <(python3 -c 'import json; [print(p.split("=", 1)[1]) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# build
echo "building in $build"
mkdir -p "$build"
start=$(date +%s.%N)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps -j 2 +define+FUNCTIONAL \
  --top-module coconut_btr_tb --Mdir "$build/obj" -o coconut_btr_tb \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  tb/sg13g2_slgcp_1_model.v \
  "${rtl[@]}" \
  tb/coconut_btr_tb.sv > "$build/build.log" 2>&1 || {
  tail -n 30 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
}
printf 'built in %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

# run
failures=0
total=0
for name in "${runs[@]}"; do
  log=$build/$name.log
  start=$(date +%s.%N)
  "$build/obj/coconut_btr_tb" "+test=$name" "+period_ns=$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  if [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failures=$((failures + 1))
  fi
  cycles=$(sed -n 's/^FIGURE cycles //p' "$log")
  printf '%-20s %s  %6.2f s  %s cycles\n' "$name" "$verdict" "$seconds" "${cycles:-?}"
  if [ "$verdict" = FAIL ]; then
    grep -m 1 "BENCH FAIL" "$log" || tail -n 3 "$log"
  fi
done
printf 'runs %d, failed %d, %.1f s\n' "${#runs[@]}" "$failures" "$total"
[ "$failures" -eq 0 ]
