#!/usr/bin/env bash
# Builds the testbench in Verilator and runs it: tb/run.sh [TEST ...], with PLUSARGS added to every run
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BUILD:-build/tb}
jobs=${JOBS:-4}
period_ns=${PERIOD_NS:-1.0}

# the runs, one line of plusargs each
runs=(
  "+test=workload"
  "+test=cases"
  "+test=stalls +seed=1"
  "+test=stalls +seed=2"
  "+test=clustered"
  "+test=protocol"
  "+test=registers +seed=3"
  "+test=reset_core +seed=4 +verilator+rand+reset+2 +verilator+seed+4"
  "+test=reset_reg +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
  "+test=reset_both +seed=6 +verilator+rand+reset+2 +verilator+seed+6"
  "+test=crossing_core +seed=7"
  "+test=crossing_reg +seed=8"
)

# Directed runs that force and deposit inside the design through tb/nfp_tb_directed.sv. They stay
# out of design.json, whose runs also simulate netlists.
runs+=(
  "+test=fifo_hold +seed=9"
  "+test=sweeps_saturate +seed=10"
)

# design files: the packages first, then the rest of rtl/, then the macro models
if [[ -n "${DESIGN_FILES:-}" ]]; then
  read -r -a design <<< "$DESIGN_FILES"
else
  design=(rtl/nfp_pkg.sv rtl/nfp_kernel_pkg.sv)
  for file in rtl/*.sv; do
    case "$file" in
      rtl/nfp_pkg.sv|rtl/nfp_kernel_pkg.sv) ;;
      *) design+=("$file") ;;
    esac
  done
  design+=(tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv)
fi
# The probes and the crossing watch bind into the design and are kept out of the sign-off runs, which
# also simulate netlists.
bench=(tb/nfp_tb_pkg.sv tb/nfp_tb.sv tb/nfp_tb_probe.sv tb/nfp_tb_directed.sv tb/nfp_tb_crossing_watch.sv)

mkdir -p "$build/logs"
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --top-module nfp_tb -Mdir "$build/obj" -o nfp_tb ${VERILATOR_FLAGS:-} \
  "${design[@]}" "${bench[@]}" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "build failed: $build/build.log"
  exit 1
}

# selected runs, or all
selected=()
if [[ $# -gt 0 ]]; then
  for name in "$@"; do
    for run in "${runs[@]}"; do
      [[ "$run" == "+test=$name" || "$run" == "+test=$name "* ]] && selected+=("$run")
    done
  done
else
  selected=("${runs[@]}")
fi
[[ ${#selected[@]} -gt 0 ]] || { echo "no run matches: $*"; exit 1; }

run_one() {
  local plusargs=$1
  local name log start end verdict
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log="$build/logs/$name.log"
  start=$(date +%s%N)
  # a coverage build writes its data beside the log, not into logs/ of the project root
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/nfp_tb" $plusargs ${PLUSARGS:-} "+verilator+coverage+file+$build/logs/$name.dat" \
    "+period_ns=$period_ns" > "$log" 2>&1 || true
  end=$(date +%s%N)
  verdict=FAIL
  if [[ "$(grep -v -e "^- " -e "^-Info" "$log" | tail -1)" == "BENCH PASS" ]] &&
     ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=PASS
  fi
  printf '%-4s %5d ms  %s\n' "$verdict" $(((end - start) / 1000000)) "$name"
}

export -f run_one
export build period_ns
printf '%s\n' "${selected[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} | tee "$build/summary.txt"
grep -E '^FIGURE' "$build"/logs/*.log || true
! grep -q '^FAIL' "$build/summary.txt"
