#!/usr/bin/env bash
# Luma turnaround check
set -u

tree=${TURNAROUND_TREE:-$(cd "$(dirname "$0")/.." && pwd)}
work=${TURNAROUND_WORK:-$tree/build/turnaround}
mkdir -p "$work"
status=0

# Measure the loop's share: first column of a lone intra block in to its last column out
echo "check_turnaround: transform loop testbench, one seed"
if LOOP_WORK="$work/loop" LOOP_SEEDS=1 LOOP_GROUPS=40 "$tree/tests/unit/loop/run_loop_tests.sh" > "$work/loop.log" 2>&1; then
  echo "check_turnaround: loop testbench PASS"
else
  echo "check_turnaround: FAIL, loop testbench, see $work/loop.log"
  status=1
fi
latency=$(sed -n 's/.*lone intra block, first column in to last column out: \([0-9][0-9]*\) cycles$/\1/p' "$work/loop.log" | head -n 1)
if [ -z "$latency" ]; then
  echo "check_turnaround: FAIL, the loop testbench printed no lone-block latency"
  exit 1
fi
echo "check_turnaround: loop latency $latency cycles"

# Give the intra search's loop stand-in that latency. The stand-in returns each
# column a fixed delay after taking it, so a block's last column comes 7 cycles
# plus the delay after its first.
if LOOP_DELAY=$((latency - 7)) INTRA_WORK="$work/intra" "$tree/tests/unit/intra/run.sh"; then
  echo "check_turnaround: intra search testbench PASS"
else
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "check_turnaround: PASS"
else
  echo "check_turnaround: FAIL"
fi
exit "$status"
