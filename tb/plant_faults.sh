#!/usr/bin/env bash
# Plants reset faults of the compute domain in copies of rtl/ and runs the bench on each copy
#
# BENCH_ROOT names another checkout whose bench is run. Each fault must fail at least one run at each period from zeros and from all ones, and the
# unchanged copy must pass every run. The design itself is never touched.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=$(realpath -m "${BUILD:-build/plant_faults}")
bench_root=$(realpath "${BENCH_ROOT:-$root}")
jobs=${JOBS:-4}
periods=${PERIODS:-"1.0 0.909"}
starts=(zeros:+verilator+rand+reset+0 ones:+verilator+rand+reset+1)

runs=(
  "+test=cases"
  "+test=stalls +seed=1"
  "+test=protocol"
  "+test=registers +seed=3"
  "+test=reset_core +seed=4"
  "+test=reset_reg +seed=5"
  "+test=reset_both +seed=6"
  "+test=crossing_core +seed=7"
  "+test=crossing_reg +seed=8"
)

# fault name, file, the text replaced and its replacement (perl, one match expected), split at #
faults=(
  "none#rtl/nfp_drain.sv##"
  "tvalid_no_reset#rtl/nfp_drain.sv#if \(!reset_n \|\| !port_reset_n\) begin\n      m_axis_tvalid <= 1'b0;\n    end else if \(out_load\) begin#if (out_load) begin"
  "tvalid_own_reset_only#rtl/nfp_drain.sv#if \(!reset_n \|\| !port_reset_n\) begin(?=\n      m_axis_tvalid <= 1'b0;)#if (!reset_n) begin"
  "tready_before_snapshot#rtl/nfp_ingress.sv#s_axis_tready <= port_reset_n && cfg_loaded && #s_axis_tready <= port_reset_n && "
)

rm -rf "$build"
mkdir -p "$build"
status=0

for entry in "${faults[@]}"; do
  IFS='#' read -r name file pattern replacement <<< "$entry"
  copy="$build/$name"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"

  # plant the fault and see that it changed the file
  if [[ -n "$pattern" ]]; then
    PATTERN="$pattern" REPLACEMENT="$replacement" perl -0pi -e \
      '$n = s/$ENV{PATTERN}/$ENV{REPLACEMENT}/g; END { exit($n == 1 ? 0 : 1) }' "$copy/$file" || {
      echo "FAULT $name: the pattern did not match exactly once in $file"
      status=1
      continue
    }
    diff "$file" "$copy/$file" > "$copy/fault.diff" && { echo "FAULT $name: $file unchanged"; status=1; continue; }
  fi

  # the bench's design list, from the copy
  design=("$copy/rtl/nfp_pkg.sv" "$copy/rtl/nfp_kernel_pkg.sv")
  for source in "$copy"/rtl/*.sv; do
    case "$(basename "$source")" in
      nfp_pkg.sv|nfp_kernel_pkg.sv) ;;
      *) design+=("$source") ;;
    esac
  done
  design+=("$root/tb/models/fakeram_256x64.sv" "$root/tb/models/ICGx1_ASAP7_75t_L.sv")
  BUILD="$copy/bench" JOBS="$jobs" DESIGN_FILES="${design[*]}" "$bench_root/tb/run.sh" cases > "$copy/build.txt" 2>&1 || true
  [[ -x "$copy/bench/obj/nfp_tb" ]] || { echo "FAULT $name: the bench did not build"; status=1; continue; }

  mkdir -p "$copy/logs"
  for period in $periods; do
    for start in "${starts[@]}"; do
      for run in "${runs[@]}"; do
        echo "$period|${start%%:*}|${start#*:}|$run"
      done
    done
  done | xargs -P "$jobs" -I{} bash -c '
    IFS="|" read -r period start_name start run <<< "$1"
    log="$2/logs/p${period}_${start_name}_$(echo "$run" | sed "s/+//g; s/ /,/g").log"
    # shellcheck disable=SC2086
    cd "$3" && timeout 300 "$2/bench/obj/nfp_tb" $run "$start" "+period_ns=$period" > "$log" 2>&1 || true
  ' _ {} "$copy" "$bench_root"

  # verdicts: the control passes everywhere, a fault fails somewhere in every combination
  for period in $periods; do
    for start in "${starts[@]}"; do
      caught=()
      for run in "${runs[@]}"; do
        log="$copy/logs/p${period}_${start%%:*}_$(echo "$run" | sed 's/+//g; s/ /,/g').log"
        if [[ "$(grep -v -e '^- ' -e '^-Info' "$log" | tail -1)" != "BENCH PASS" ]] ||
           grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
          caught+=("$(echo "$run" | sed 's/+test=//; s/ +seed=/:/')")
          first=$(grep -m1 'BENCH ERROR' "$log" || true)
          echo "  $name $period ns from ${start%%:*}: ${run}: ${first:-no BENCH ERROR line}" >> "$build/errors.txt"
        fi
      done
      if [[ "$name" == none ]]; then
        verdict=PASS
        [[ ${#caught[@]} -eq 0 ]] || { verdict=FAIL; status=1; }
      else
        verdict=CAUGHT
        [[ ${#caught[@]} -gt 0 ]] || { verdict=MISSED; status=1; }
      fi
      printf '%-24s %-6s %-6s %-7s %s\n' "$name" "$period" "${start%%:*}" "$verdict" "${caught[*]:-}" |
        tee -a "$build/summary.txt"
    done
  done
done

if [[ $status -eq 0 ]]; then
  echo "FAULTS PASS" | tee -a "$build/summary.txt"
else
  echo "FAULTS FAIL" | tee -a "$build/summary.txt"
fi
exit $status
