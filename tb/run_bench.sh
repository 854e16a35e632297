#!/usr/bin/env bash
# Testbench build and runs
set -u

usage() {
  echo "usage: tb/run_bench.sh [-h] [RUN ...]"
  echo "  Builds the testbench once, then runs every plusargs entry of design.json and the extra runs of"
  echo "  signoff/mdu.toml, or only the RUNs given."
  echo "  A RUN is a test name (workload) or a test and seed (stalls:2)."
  echo "  BENCH_BUILD sets the scratch folder (default build/bench), BENCH_JOBS the build jobs (default 2),"
  echo "  BENCH_ALL_RTL=1 adds every rtl/*.sv that design.json does not list,"
  echo "  BENCH_CASES reads the vectors from another folder than tests/cases,"
  echo "  BENCH_TIMEOUT stops a run after that many seconds (default 120),"
  echo "  and BENCH_INTRA_LANES builds the unit with that many intra lanes instead of the default of rtl/mdu.sv."
  echo "  A RUN that starts with + is passed as it stands (\"+test=dense +case=noise_p\")."
}
if [ "${1:-}" = "-h" ]; then
  usage
  exit 0
fi

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
jobs=${BENCH_JOBS:-2}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Read the design's files and the runs from design.json, as the sign-off does
design_field() {
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(eval(sys.argv[2], {"d": d})))' \
    "$root/design.json" "$1"
}
rtl=()
while read -r file; do
  if [ -f "$root/$file" ]; then
    rtl+=("$root/$file")
  else
    echo "not found, left out of the build: $file"
  fi
done < <(design_field 'd["files"]')

# Add the rest of rtl/ on request, for RTL that design.json does not list yet
if [ "${BENCH_ALL_RTL:-0}" = 1 ]; then
  for file in "$root"/rtl/*.sv; do
    case " ${rtl[*]} " in
      *" $file "*) ;;
      *) echo "added from rtl/: ${file#$root/}"
         rtl+=("$file") ;;
    esac
  done
fi

# Build another lane count from a copy of the top level, since Verilator
# sets parameters of the testbench's top module only
if [ -n "${BENCH_INTRA_LANES:-}" ]; then
  mkdir -p "$build/rtl"
  sed "s/^\(  parameter int INTRA_LANES = \)[0-9][0-9]*\$/\1$BENCH_INTRA_LANES/" "$root/rtl/mdu.sv" > "$build/rtl/mdu.sv"
  if ! grep -q "^  parameter int INTRA_LANES = $BENCH_INTRA_LANES\$" "$build/rtl/mdu.sv"; then
    echo "cannot set INTRA_LANES = $BENCH_INTRA_LANES in a copy of rtl/mdu.sv"
    exit 1
  fi
  for index in "${!rtl[@]}"; do
    if [ "${rtl[$index]}" = "$root/rtl/mdu.sv" ]; then
      rtl[$index]=$build/rtl/mdu.sv
    fi
  done
  echo "building with INTRA_LANES = $BENCH_INTRA_LANES"
fi

runs=()
if [ $# -eq 0 ]; then
  while read -r line; do
    runs+=("$line")
  done < <(design_field 'd["bench"]["plusargs"]')

  # Add the extra runs of the sign-off configuration, from the same testbench
  while read -r line; do
    runs+=("$line")
  done < <(python3 -c 'import sys, tomllib
for bench in tomllib.load(open(sys.argv[1], "rb")).get("extra_bench", []):
    if bench["top"] == "mdu_tb":
        print("\n".join(bench["plusargs"]))' "$root/signoff/mdu.toml")
else
  for run in "$@"; do
    if [ "${run#+}" != "$run" ]; then
      runs+=("$run")
    elif [ "${run#*:}" != "$run" ]; then
      runs+=("+test=${run%%:*} +seed=${run#*:}")
    else
      runs+=("+test=$run")
    fi
  done
fi

models=("$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$root/tb/models/sg13g2_slgcp_1.v")

# Build once
mkdir -p "$build/logs"
echo "building the testbench in $build/obj"
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -j "$jobs" +define+FUNCTIONAL \
       --top-module mdu_tb -Mdir "$build/obj" -o mdu_tb \
       "${rtl[@]}" "${models[@]}" "$root/tb/mdu_tb.sv" > "$build/logs/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/logs/build.log"
  echo "build failed, see $build/logs/build.log"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s, $(grep -c '%Warning' "$build/logs/build.log") warnings"

# Run from the project's root with the clock period last, as the sign-off does
cd "$root"
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  read -r -a args <<< "$run"
  args+=("+period_ns=7.142")
  if [ -n "${BENCH_CASES:-}" ]; then
    args+=("+case_root=$BENCH_CASES")
  fi
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  echo "running $name"
  run_start=$(date +%s.%N)
  # Stop a run that hangs outside the bench's own watchdog
  timeout "${BENCH_TIMEOUT:-120}" "$build/obj/mdu_tb" "${args[@]}" > "$log" 2>&1
  status=$?
  if [ "$status" -eq 124 ]; then
    echo "ERROR run stopped after ${BENCH_TIMEOUT:-120} s" >> "$log"
  fi
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    printf '  PASS in %.2f s  %s\n' "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf '  FAIL in %.2f s  %s\n' "$seconds" "$(grep -m 1 'ERROR' "$log" | cut -c 1-220)"
  fi
done
printf '%d runs in %.2f s, %d failed, logs in %s\n' "${#runs[@]}" "$(echo "$(date +%s.%N) - $total_start" | bc)" \
  "$failed" "$build/logs"
[ "$failed" -eq 0 ]
