#!/bin/bash
# Build and run the intra search testbench at five and three lanes
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${INTRA_WORK:-$root/build/intra/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
lanes_list=${LANES:-"5 3"}
runs=${RUNS:-"0:1 1:2 1:3"}
loop_delay=${LOOP_DELAY:-30}
mkdir -p "$work"

# Keep a run without stalls, the only one whose turnaround is judged
case " $runs " in
  *" 0:"*) ;;
  *) echo "run.sh: FAIL, RUNS has no run without stalls (0:SEED), so the turnaround cannot be judged"
     exit 1 ;;
esac

status=0
for lanes in $lanes_list; do
  build=$work/lanes$lanes
  echo "run.sh: building the testbench with $lanes lanes in $build"
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module mdu_intra_search_tb -GINTRA_LANES="$lanes" --Mdir "$build" +define+FUNCTIONAL \
    "$root/rtl/mdu_pkg.sv" \
    "$root/rtl/mdu_satd4.sv" \
    "$root/rtl/mdu_intra_lane.sv" \
    "$root/rtl/mdu_intra_ref.sv" \
    "$root/rtl/mdu_intra_search.sv" \
    "$root/rtl/mdu_clock_gate.sv" \
    "$root/tb/models/sg13g2_slgcp_1.v" \
    "$root/rtl/mdu_sram_64x64.sv" \
    "$root/rtl/mdu_sram_256x64.sv" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$root/tests/unit/intra/mdu_intra_search_tb.sv" > "$build.log" 2>&1 || {
    tail -30 "$build.log"
    echo "run.sh: FAIL, build with $lanes lanes"
    exit 1
  }

  # Each run is stall:seed; stall 0 gives the latency figures
  for run in $runs; do
    stall=${run%%:*}
    seed=${run##*:}
    name=lanes${lanes}_stall${stall}_seed${seed}
    echo "run.sh: $name"
    python3 "$root/tests/unit/intra/intra_case.py" generate --seed "$seed" --stimulus "$work/$name.hex"
    "$build/Vmdu_intra_search_tb" +stimulus="$work/$name.hex" +seed="$seed" +stall="$stall" +loop_delay="$loop_delay" \
      > "$work/$name.log" 2>&1 || true
    if python3 "$root/tests/unit/intra/intra_case.py" check --seed "$seed" --stimulus "$work/$name.hex" \
        --log "$work/$name.log"; then
      echo "run.sh: $name PASS"
    else
      echo "run.sh: $name FAIL"
      status=1
    fi
  done
done

if [ "$status" -eq 0 ]; then
  echo "run.sh: PASS"
else
  echo "run.sh: FAIL"
fi
exit "$status"
