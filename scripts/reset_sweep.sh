#!/usr/bin/env bash
# Core reset sweep of bewick_cre

set -u

usage() {
  echo "usage: scripts/reset_sweep.sh [--fault] [--release COMMIT] [--from NS] [--to NS] [--step NS] [--jobs N] [--work DIR]" >&2
  exit 2
}

cd "$(dirname "$0")/.." || exit 1

fault=0
release=673108ccabbab896722f1b9ccdfa5964768dc988
from=0.700
to=1.000
step=0.001
jobs=3
work=build/checks/reset_sweep
while [ $# -gt 0 ]; do
  case "$1" in
    --fault) fault=1 ;;
    --release) [ $# -ge 2 ] || usage; release=$2; shift ;;
    --from) [ $# -ge 2 ] || usage; from=$2; shift ;;
    --to) [ $# -ge 2 ] || usage; to=$2; shift ;;
    --step) [ $# -ge 2 ] || usage; step=$2; shift ;;
    --jobs) [ $# -ge 2 ] || usage; jobs=$2; shift ;;
    --work) [ $# -ge 2 ] || usage; work=$2; shift ;;
    *) usage ;;
  esac
  shift
done

fail() {
  echo "reset_sweep: FAIL: $*"
  exit 1
}

# Check the tools and sources
for tool in verilator make python3 timeout xargs git; do
  command -v "$tool" > /dev/null || fail "$tool not found on PATH"
done
for file in design.json tb/bewick_cre_tb_pkg.sv tb/bewick_cre_tb.sv; do
  [ -f "$file" ] || fail "$file missing"
done

mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)
rm -rf "$work/obj" "$work/release" "$work/runs" "$work"/*.log "$work/periods.txt"

# Take the RTL, models and cases from the working tree, or from the release for the fault run
# The fault run keeps the working tree's testbench but takes the release's cases, whose ID
# matches the release's RTL, so that only the reset behaviour can fail it.
source_root=$(pwd)
source_name=rtl/
if [ "$fault" -eq 1 ]; then
  git cat-file -e "$release^{commit}" 2> /dev/null || fail "commit $release is not in this clone"
  source_root=$work/release
  source_name="rtl/ of $(git rev-parse --short "$release")"
  mkdir -p "$source_root"
  git archive "$release" rtl models tests/cases | tar -x -C "$source_root" \
    || fail "cannot unpack rtl/, models/ and tests/cases/ of $release"
  echo "reset_sweep: rtl/, models/ and tests/cases/ of $(git rev-parse --short "$release") unpacked in $source_root"
fi
[ -f "$source_root/tests/cases/release.id" ] || fail "$source_root/tests/cases/release.id missing"
rtl_files=("$source_root/rtl/cre_pkg.sv")
for file in "$source_root"/rtl/*.sv; do
  [ "$file" = "$source_root/rtl/cre_pkg.sv" ] || rtl_files+=("$file")
done
model_files=("$source_root"/models/*.v)
[ -f "${rtl_files[0]}" ] || fail "$source_root/rtl/cre_pkg.sv missing"
[ -f "${model_files[0]}" ] || fail "no models in $source_root/models"

# List the periods, with the design's own
design_period=$(python3 -c '
import json
print([clock for clock in json.load(open("design.json"))["clocks"] if clock["port"] == "clk"][0]["period_ns"])
') || fail "no clk period in design.json"
python3 - "$from" "$to" "$step" "$design_period" > "$work/periods.txt" << 'PERIODS' || fail "bad period range $from to $to by $step"
import sys
from decimal import Decimal
first, last, step, design = (Decimal(value) for value in sys.argv[1:])
if step <= 0 or last < first:
    sys.exit(1)
periods = {design}
period = first
while period <= last:
    periods.add(period)
    period += step
for period in sorted(periods):
    print(f"{period:.3f}")
PERIODS
total=$(wc -l < "$work/periods.txt")
echo "reset_sweep: $total periods from $from to $to ns by $step ns, with the design's $design_period ns"

# Build with the options of the sign-off bench
echo "reset_sweep: building the bench on $source_name with $(verilator --version)"
timeout 900 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe --prefix Vbench \
  --top-module bewick_cre_tb -o bench --x-initial unique --x-assign unique --output-groups "$jobs" \
  --output-split-cfuncs 1000 -Itb -I"$source_root/rtl" -I. "${model_files[@]}" "${rtl_files[@]}" \
  tb/bewick_cre_tb_pkg.sv tb/bewick_cre_tb.sv > "$work/verilate.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  tail -n 30 "$work/verilate.log"
  [ "$status" -eq 124 ] && fail "Verilator timed out after 900 s"
  fail "Verilator exited with status $status"
fi
timeout 1800 make -s -C "$work/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
  > "$work/compile.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  tail -n 30 "$work/compile.log"
  [ "$status" -eq 124 ] && fail "the C++ build timed out after 1800 s"
  fail "the C++ build exited with status $status"
fi
[ -x "$work/obj/bench" ] || fail "no bench executable in $work/obj"
echo "reset_sweep: built $work/obj/bench"

# Run reset_core at each period, three at a time
# The bench exits with 0 after a failure too, so a period passes only on its BENCH PASS line.
mkdir -p "$work/runs"
export work source_root
run_period() {
  local period=$1
  local log=$work/runs/$period.log
  local status reason
  (cd "$source_root" && timeout 600 "$work/obj/bench" +verilator+seed+1 +test=reset_core +period_ns="$period") > "$log" 2>&1
  status=$?
  reason=
  if grep -q '^BENCH FAIL' "$log"; then
    reason=$(grep -m 1 '^BENCH FAIL' "$log" | sed 's/^BENCH FAIL: //')
  elif [ "$status" -eq 124 ]; then
    reason="timed out after 600 s"
  elif [ "$status" -ne 0 ]; then
    reason="exited with status $status"
  elif ! grep -q '^BENCH PASS' "$log"; then
    reason="no BENCH PASS line"
  fi
  if [ -n "$reason" ]; then
    echo "reset_sweep: $period ns: FAIL ($reason)"
  else
    echo "reset_sweep: $period ns: PASS"
  fi
}
export -f run_period
xargs -P "$jobs" -I {} bash -c 'run_period {}' < "$work/periods.txt" | tee "$work/results.log"

# Sum up
passed=$(grep -c ' ns: PASS$' "$work/results.log")
mapfile -t failed < <(grep ' ns: FAIL' "$work/results.log" | sed 's/^reset_sweep: \([0-9.]*\) ns: .*/\1/' | sort -n)
[ $((passed + ${#failed[@]})) -eq "$total" ] || fail "$((passed + ${#failed[@]})) of $total periods gave a result"
[ "${#failed[@]}" -eq 0 ] || fail "reset_core failed at ${#failed[@]} of $total periods, failing periods (ns): ${failed[*]}"
echo "reset_sweep: PASS, reset_core passed at all $total periods from $(head -n 1 "$work/periods.txt") to $(tail -n 1 "$work/periods.txt") ns"
