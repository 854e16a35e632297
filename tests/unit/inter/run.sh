#!/bin/bash
# Inter cost, estimator and decision unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$root/rtl
here=$root/tests/unit/inter
work=$root/build/inter/unit
mkdir -p "$work"
cd "$work" || exit 1

verilate() {
  local top=$1
  shift
  echo "run.sh: building $top"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 \
    --top-module "$top" -Mdir "obj_$top" "$@" > "build_$top.log" 2>&1
}

status=0
check() {
  local name=$1
  local log=$2
  if grep -q "^PASS $name" "$log"; then
    echo "run.sh: $name passed"
  else
    echo "run.sh: $name FAILED, see $work/$log"
    status=1
  fi
}

# Estimator against the model's block bits
python3 "$here/gen_vlc_est.py" vlc_est.hex 2000 || exit 1
if verilate vlc_est_tb "$rtl/mdu_vlc_rom.sv" "$rtl/mdu_vlc_est.sv" "$here/vlc_est_tb.sv"; then
  ./obj_vlc_est_tb/Vvlc_est_tb +blocks=2000 +vectors=vlc_est.hex | tee vlc_est.log | grep -E "^(vlc_est|PASS|FAIL)"
  check vlc_est vlc_est.log
else
  echo "run.sh: vlc_est_tb did not build, see $work/build_vlc_est_tb.log"
  status=1
fi

# Decision against the plan's costs
python3 "$here/gen_decide.py" decide.hex 500 || exit 1
if verilate decide_tb "$rtl/mdu_pkg.sv" "$rtl/mdu_decide.sv" "$here/decide_tb.sv"; then
  ./obj_decide_tb/Vdecide_tb +macroblocks=500 | tee decide.log | grep -E "^(decide|PASS|FAIL)"
  check decide decide.log
else
  echo "run.sh: decide_tb did not build, see $work/build_decide_tb.log"
  status=1
fi

# Inter cost against the model's candidates, predictor and side bits, once
# with random stalls and once at full rate for the cycle count
python3 "$here/gen_inter.py" . || exit 1
macroblocks=$(( $(wc -l < inter_mb.hex) / 20 ))
beats=$(wc -l < inter_cand.hex)
if verilate inter_tb "$rtl/mdu_pkg.sv" "$rtl/mdu_satd4.sv" "$rtl/mdu_cand_in.sv" "$rtl/mdu_mv_pred.sv" \
     "$rtl/mdu_inter_cost.sv" "$rtl/mdu_clock_gate.sv" "$root/tb/models/sg13g2_slgcp_1.v" "$here/inter_tb.sv"; then
  ./obj_inter_tb/Vinter_tb +macroblocks=$macroblocks +beats=$beats | tee inter.log | grep -E "^(inter|ERROR|FAIL|PASS)"
  check inter inter.log
  ./obj_inter_tb/Vinter_tb +macroblocks=$macroblocks +beats=$beats +fast | tee inter_fast.log \
    | grep -E "^(inter|ERROR|FAIL|PASS)"
  check inter inter_fast.log
else
  echo "run.sh: inter_tb did not build, see $work/build_inter_tb.log"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "run.sh: all passed"
else
  echo "run.sh: FAILED"
fi
exit $status
