#!/bin/bash
# Inter cost, estimator and decision unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$root/rtl
here=$root/tests/unit/inter
work=${INTER_WORK:-$root/build/inter/unit}
mkdir -p "$work"
cd "$work" || exit 1

status=0

# Build with Verilator and with Icarus, whose four-state values catch what
# works only from a two-state start
build() {
  local top=$1
  shift
  echo "run.sh: building $top"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 \
         --top-module "$top" -Mdir "obj_$top" "$@" > "verilator_$top.log" 2>&1; then
    echo "run.sh: $top did not build in Verilator, see $work/verilator_$top.log"
    status=1
    return 1
  fi
  if ! iverilog -g2012 -o "$top.vvp" -s "$top" "$@" > "icarus_$top.log" 2>&1; then
    echo "run.sh: $top did not build in Icarus, see $work/icarus_$top.log"
    status=1
    return 1
  fi
}

# Run both simulators on the same arguments and check the verdicts
run() {
  local top=$1
  local name=$2
  shift 2
  "./obj_$top/V$top" "$@" > "$name.verilator.log" 2>&1
  vvp -n "$top.vvp" "$@" > "$name.icarus.log" 2>&1
  for simulator in verilator icarus; do
    local log=$name.$simulator.log
    grep -E "^(vlc_est|decide|inter): .*(passed|full rate|periods)|^ERROR|^FAIL" "$log" | sed "s/^/  $simulator: /"
    if grep -q "^PASS " "$log" && ! grep -q "^FAIL" "$log"; then
      echo "run.sh: $name passed in $simulator"
    else
      echo "run.sh: $name FAILED in $simulator, see $work/$log"
      status=1
    fi
  done
}

# Estimator against the model's block bits
python3 "$here/gen_vlc_est.py" vlc_est.hex 2000 || exit 1
if build vlc_est_tb "$rtl/mdu_vlc_rom.sv" "$rtl/mdu_vlc_est.sv" "$here/vlc_est_tb.sv"; then
  run vlc_est_tb vlc_est +blocks=2000 +vectors=vlc_est.hex
fi

# Decision against the plan's costs
python3 "$here/gen_decide.py" decide.hex 500 || exit 1
if build decide_tb "$rtl/mdu_pkg.sv" "$rtl/mdu_decide.sv" "$here/decide_tb.sv"; then
  run decide_tb decide +macroblocks=500
fi

# Inter cost against the model's candidates, predictor and side bits, once
# with random stalls and once at full rate for the cycle count
python3 "$here/gen_inter.py" . || exit 1
macroblocks=$(( $(wc -l < inter_mb.hex) / 21 ))
beats=$(wc -l < inter_cand.hex)
if build inter_tb "$rtl/mdu_pkg.sv" "$rtl/mdu_satd4.sv" "$rtl/mdu_cand_in.sv" "$rtl/mdu_mv_pred.sv" \
     "$rtl/mdu_inter_cost.sv" "$rtl/mdu_clock_gate.sv" "$root/tb/models/sg13g2_slgcp_1.v" "$here/inter_tb.sv"; then
  run inter_tb inter +macroblocks=$macroblocks +beats=$beats
  run inter_tb inter_fast +macroblocks=$macroblocks +beats=$beats +fast
fi

if [ $status -eq 0 ]; then
  echo "run.sh: all passed"
else
  echo "run.sh: FAILED"
fi
exit $status
