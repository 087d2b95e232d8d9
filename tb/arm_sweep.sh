#!/usr/bin/env bash
# Cases run from all ones over SEEDS seeds at each period, with when each domain's checks armed
#
# BENCH_ROOT names another checkout whose bench is run (with WATCH_DEFINES=+define+SINGLE_ARM for a
# bench of release 1.3, which arms both monitors with one flag). The sweep fails on a failed run, on
# checks that armed before their domain's first reset, and on a run whose arming lines are missing.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=$(realpath -m "${BUILD:-build/arm_sweep}")
bench_root=$(realpath "${BENCH_ROOT:-$root}")
seeds=${SEEDS:-40}
periods=${PERIODS:-"1.0 0.909"}
jobs=${JOBS:-4}
start=${START:-+verilator+rand+reset+1}

# one build, then the runs straight from it
# The build's own run gives no verdict here, since the arming lines follow its last line.
rm -rf "$build"
mkdir -p "$build"
BUILD="$build/bench" JOBS="$jobs" VERILATOR_FLAGS="${WATCH_DEFINES:-} $root/tb/nfp_tb_arm_watch.sv" \
  "$bench_root/tb/run.sh" cases > "$build/build.txt" 2>&1 || true
[[ -x "$build/bench/obj/nfp_tb" ]] || {
  tail -20 "$build/build.txt"
  echo "SWEEP FAIL: the bench did not build ($build/build.txt)"
  exit 1
}

mkdir -p "$build/logs"
run_one() {
  local period=$1 seed=$2 log
  log="$build/logs/p${period}_s${seed}.log"
  (cd "$bench_root" && timeout 300 "$build/bench/obj/nfp_tb" +test=cases "+seed=$seed" "$start" \
    "+period_ns=$period" > "$log" 2>&1) || true
}
export -f run_one
export build bench_root start
for period in $periods; do
  for seed in $(seq 1 "$seeds"); do
    echo "$period $seed"
  done
done | xargs -P "$jobs" -n 2 bash -c 'run_one "$@"' _

# one line a run: verdict and early edges of each domain
status=0
printf '%-7s %-5s %-6s %-8s %-9s %-5s\n' period runs passed compute register fifo | tee "$build/summary.txt"
for period in $periods; do
  runs=0 passed=0 compute=0 register=0 fifo=0
  for seed in $(seq 1 "$seeds"); do
    log="$build/logs/p${period}_s${seed}.log"
    runs=$((runs + 1))
    if [[ "$(grep -v -e '^- ' -e '^-Info' -e '^ARM ' "$log" | tail -1)" == "BENCH PASS" ]] &&
       ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
      passed=$((passed + 1))
    else
      echo "run failed: $log" | tee -a "$build/summary.txt"
    fi
    for domain in compute register fifo; do
      edges=$(sed -n "s/^ARM $domain .*early_edges \([0-9][0-9]*\)$/\1/p" "$log")
      if [[ -z "$edges" ]]; then
        echo "no arming line for $domain: $log" | tee -a "$build/summary.txt"
        status=1
      elif [[ "$edges" -gt 0 ]]; then
        declare "$domain=$(( ${!domain} + 1 ))"
      fi
    done
    if ! grep -q '^ARM fifo watched 16 ' "$log"; then
      echo "not every candidate FIFO scoreboard was watched: $log" | tee -a "$build/summary.txt"
      status=1
    fi
  done
  printf '%-7s %-5d %-6d %-8d %-9d %-5d\n' "$period" "$runs" "$passed" "$compute" "$register" "$fifo" |
    tee -a "$build/summary.txt"
  [[ $passed -eq $runs && $compute -eq 0 && $register -eq 0 && $fifo -eq 0 ]] || status=1
done
if [[ $status -eq 0 ]]; then
  echo "SWEEP PASS" | tee -a "$build/summary.txt"
else
  echo "SWEEP FAIL" | tee -a "$build/summary.txt"
fi
exit $status
