#!/bin/bash
# Build and run the macroblock control testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/ctrl/unit
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

echo "run.sh: building mdu_mb_ctrl_tb in $work"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module mdu_mb_ctrl_tb --Mdir "$work" +define+FUNCTIONAL \
  "$root/rtl/mdu_pkg.sv" \
  "$root/rtl/mdu_mb_ctrl.sv" \
  "$root/rtl/mdu_sram_64x64.sv" \
  "$root/rtl/mdu_sram_256x32.sv" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tests/unit/ctrl/mdu_mb_ctrl_tb.sv" > "$work/build.log" 2>&1 || {
  tail -30 "$work/build.log"
  echo "run.sh: FAIL, build"
  exit 1
}

echo "run.sh: running"
"$work/Vmdu_mb_ctrl_tb" "$@" | tee "$work/run.log"
if grep -q "mdu_mb_ctrl_tb: PASS" "$work/run.log"; then
  echo "run.sh: PASS"
else
  echo "run.sh: FAIL"
  exit 1
fi
