#!/usr/bin/env bash
# Formal proofs and their wrong variants
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${FORMAL_WORK:-$root/build/formal}
limit=${FORMAL_TIMEOUT:-1200}
mkdir -p "$work"

# Proof folder, task and the verdict it must give
checks=(
  "input_transpose_reset proof PASS"
  "input_transpose_reset wrong FAIL"
  "input_transpose_reset every_cycle FAIL"
  "inter_clock_gate proof PASS"
  "inter_clock_gate wrong FAIL"
  "inter_clock_gate every_cycle FAIL"
  "intra_upper_wait proof PASS"
  "intra_upper_wait early_decision FAIL"
  "intra_upper_wait reach PASS"
)

if [ $# -gt 0 ]; then
  selected=()
  for check in "${checks[@]}"; do
    for name in "$@"; do
      case "$check" in
        "$name "*) selected+=("$check") ;;
      esac
    done
  done
  if [ ${#selected[@]} -eq 0 ]; then
    echo "no formal check is named $*"
    exit 1
  fi
  checks=("${selected[@]}")
fi

wrong=0
for check in "${checks[@]}"; do
  read -r name task expected <<< "$check"
  log="$work/${name}_$task.log"
  echo "running $name $task, expecting $expected"
  start=$(date +%s)
  # Run from the proof's folder, where the paths of its files start
  (cd "$root/tests/formal/$name" &&
     timeout "$limit" sby -f -d "$work/${name}_$task" "$name.sby" "$task") > "$log" 2>&1
  status=$?
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    verdict=TIMEOUT
  fi
  seconds=$(( $(date +%s) - start ))
  if [ "$verdict" = "$expected" ]; then
    echo "  $verdict as expected in $seconds s"
  else
    echo "  ${verdict:-ERROR} in $seconds s, expected $expected, see $log"
    wrong=$((wrong + 1))
  fi
done

echo "${#checks[@]} formal checks, $wrong wrong, logs in $work"
[ "$wrong" -eq 0 ]
