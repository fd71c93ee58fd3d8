#!/usr/bin/env bash
# Snapshot burst run of bewick_cre

set -u

usage() {
  echo "usage: scripts/snapshot_burst.sh [--rtl DIR] [--period NS] [--jobs N] [--work DIR]" >&2
  exit 2
}

cd "$(dirname "$0")/.." || exit 1

rtl=rtl
period=
jobs=3
work=build/checks/snapshot_burst
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) [ $# -ge 2 ] || usage; rtl=$2; shift ;;
    --period) [ $# -ge 2 ] || usage; period=$2; shift ;;
    --jobs) [ $# -ge 2 ] || usage; jobs=$2; shift ;;
    --work) [ $# -ge 2 ] || usage; work=$2; shift ;;
    *) usage ;;
  esac
  shift
done

fail() {
  echo "snapshot_burst: FAIL: $*"
  exit 1
}

# Check the tools and sources
for tool in verilator make python3 timeout cmp; do
  command -v "$tool" > /dev/null || fail "$tool not found on PATH"
done
for file in design.json tb/bewick_cre_tb_pkg.sv tb/bewick_cre_tb.sv model/gen_cases.py tests/cases/release.id; do
  [ -f "$file" ] || fail "$file missing"
done
for suffix in count hdr lvl cdf phase exp rows; do
  [ -f "tests/cases/snapshot_burst.$suffix" ] || fail "tests/cases/snapshot_burst.$suffix missing"
done
[ -d "$rtl" ] || fail "RTL folder $rtl missing"
rtl=$(cd "$rtl" && pwd)
[ -f "$rtl/cre_pkg.sv" ] || fail "$rtl/cre_pkg.sv missing"
rtl_files=("$rtl/cre_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/cre_pkg.sv" ] || rtl_files+=("$file")
done
model_files=(models/*.v)
[ -f "${model_files[0]}" ] || fail "no models in models/"

mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)
rm -rf "$work/obj" "$work/cases" "$work"/*.log

# Compare the case files with the generator
# The case is not in CASES, so neither make cases nor the model tests rewrite or compare it.
mkdir -p "$work/cases"
write_case='import sys; sys.path.insert(0, "model"); import gen_cases; gen_cases.case_snapshot_burst().write(sys.argv[1])'
python3 -c "$write_case" "$work/cases" > "$work/generate.log" 2>&1 \
  || { cat "$work/generate.log"; fail "model/gen_cases.py cannot write snapshot_burst"; }
for suffix in count hdr lvl cdf phase exp rows; do
  cmp -s "$work/cases/snapshot_burst.$suffix" "tests/cases/snapshot_burst.$suffix" \
    || fail "tests/cases/snapshot_burst.$suffix differs from model/gen_cases.py, rewrite it with: python3 -c '$write_case' tests/cases"
done
echo "snapshot_burst: tests/cases/snapshot_burst.* match model/gen_cases.py"

# Take the design's clk period
if [ -z "$period" ]; then
  period=$(python3 -c '
import json
print([clock for clock in json.load(open("design.json"))["clocks"] if clock["port"] == "clk"][0]["period_ns"])
') || fail "no clk period in design.json"
fi

# Build with the options of the sign-off bench
echo "snapshot_burst: building the bench on $rtl with $(verilator --version)"
build_start=$SECONDS
timeout 900 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe --prefix Vbench \
  --top-module bewick_cre_tb -o bench --x-initial unique --x-assign unique --output-groups "$jobs" \
  --output-split-cfuncs 1000 -Itb -I"$rtl" -I. "${model_files[@]}" "${rtl_files[@]}" \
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
echo "snapshot_burst: built $work/obj/bench in $((SECONDS - build_start)) s"

# Run the case at the design period
# The bench exits with 0 after a failure too, so only its BENCH PASS line passes the run.
echo "snapshot_burst: running +test=snapshot_burst at $period ns"
run_start=$SECONDS
timeout 600 "$work/obj/bench" +verilator+seed+1 +test=snapshot_burst +period_ns="$period" > "$work/run.log" 2>&1
status=$?
grep -E '^\[[0-9]+\] snapshot [0-9]+ (starts|done)' "$work/run.log" | sed 's/^/snapshot_burst: bench: /'
echo "snapshot_burst: last lines of $work/run.log, after $((SECONDS - run_start)) s"
grep -v '^$' "$work/run.log" | tail -n 12 | sed 's/^/  /'

# Sum up
if grep -q '^BENCH FAIL' "$work/run.log"; then
  fail "$(grep -m 1 '^BENCH FAIL' "$work/run.log") (rtl $rtl, $period ns)"
fi
[ "$status" -eq 124 ] && fail "the bench timed out after 600 s"
[ "$status" -eq 0 ] || fail "the bench exited with status $status"
grep -q '^BENCH PASS' "$work/run.log" || fail "no BENCH PASS line in $work/run.log"
echo "snapshot_burst: PASS, snapshot_burst passed at $period ns on $rtl"
