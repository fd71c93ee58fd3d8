#!/usr/bin/env bash
# Master row check of bewick_cre

set -u

usage() {
  echo "usage: scripts/master_rows.sh [--fault] [--jobs N] [--work DIR]" >&2
  exit 2
}

cd "$(dirname "$0")/.." || exit 1

fault=0
jobs=1
work=build/checks/master_rows
while [ $# -gt 0 ]; do
  case "$1" in
    --fault) fault=1 ;;
    --jobs) [ $# -ge 2 ] || usage; jobs=$2; shift ;;
    --work) [ $# -ge 2 ] || usage; work=$2; shift ;;
    *) usage ;;
  esac
  shift
done

fail() {
  echo "master_rows: FAIL: $*"
  exit 1
}

# Check the tools and sources
for tool in verilator make python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found on PATH"
done
for file in design.json tb/master_rows.sv models/fakeregfile_64x64.v models/fakeram_256x128.v models/fakeram_256x64.v \
            models/icg_cell.v models/tie_cells.v; do
  [ -f "$file" ] || fail "$file missing"
done

# Read the design's sources, bench and runs
read_design() {
  python3 -c '
import json, sys
design = json.load(open("design.json"))
key = sys.argv[1]
if key == "period":
    print([clock for clock in design["clocks"] if clock["port"] == "clk"][0]["period_ns"])
elif key == "rtl":
    print("\n".join(design["files"]))
else:
    print("\n".join(design["bench"][key]))
' "$1"
}
rtl_list=$(read_design rtl) || fail "no RTL files in design.json"
bench_list=$(read_design files) || fail "no bench files in design.json"
run_list=$(read_design plusargs) || fail "no bench runs in design.json"
period=$(read_design period) || fail "no clk period in design.json"
mapfile -t rtl_files <<< "$rtl_list"
mapfile -t bench_files <<< "$bench_list"
mapfile -t runs <<< "$run_list"
[ -n "${rtl_files[0]}" ] || fail "no RTL files in design.json"
[ -n "${bench_files[0]}" ] || fail "no bench files in design.json"
[ -n "${runs[0]}" ] || fail "no bench runs in design.json"

mkdir -p "$work" || fail "cannot create $work"
rm -rf "$work/obj" "$work/rtl" "$work"/*.log

# Copy the RTL and plant the fault
# The fault inverts the clear and flush terms of the clock enable of slot 13 of the row packer,
# which leaves a stale cost in that unused slot of a flushed row.
rtl_root=rtl
if [ "$fault" -eq 1 ]; then
  rtl_root=$work/rtl
  cp -r rtl "$rtl_root" || fail "cannot copy rtl/ to $rtl_root"
  sed -i 's/\(\.enable *(\)clear_row || write_row\( || take_a || take_b),\)/\1(slot == 13 ? !(clear_row || write_row) : clear_row || write_row)\2/' \
    "$rtl_root/cre_builder.sv" || fail "cannot edit $rtl_root/cre_builder.sv"
  changed=$(diff rtl/cre_builder.sv "$rtl_root/cre_builder.sv" | grep -c '^>')
  [ "$changed" -eq 1 ] || fail "the fault changed $changed lines of cre_builder.sv, expected 1"
  echo "master_rows: fault planted in $rtl_root/cre_builder.sv:"
  diff rtl/cre_builder.sv "$rtl_root/cre_builder.sv" | grep '^[<>]'
fi
sources=(models/fakeram_256x128.v models/fakeram_256x64.v models/fakeregfile_64x64.v models/icg_cell.v models/tie_cells.v)
for file in "${rtl_files[@]}"; do
  sources+=("$rtl_root/${file#rtl/}")
done
sources+=("${bench_files[@]}" tb/master_rows.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "$file missing"
done

# Build with the options of the sign-off bench
echo "master_rows: building the bench and tb/master_rows.sv on $rtl_root/ with $(verilator --version)"
timeout 900 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe --prefix Vbench \
  --top-module bewick_cre_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000 -Itb -I"$rtl_root" -I. "${sources[@]}" > "$work/verilate.log" 2>&1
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
echo "master_rows: built $work/obj/bench"

# Run every bench run of design.json
failed=()
mismatched=0
total=0
for plusargs in "${runs[@]}"; do
  [ -n "$plusargs" ] || continue
  total=$((total + 1))
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log=$work/run.$name.log
  # The plusargs are split into words on purpose.
  # shellcheck disable=SC2086
  timeout 600 "$work/obj/bench" +verilator+seed+1 $plusargs +period_ns="$period" > "$log" 2>&1
  status=$?
  grep -E 'master rows:|MASTER ROWS|BENCH FAIL' "$log" | sed "s/^/  $name /"
  reason=
  if grep -q 'MASTER ROWS FAIL: \(master row [0-9]* written\|state mark written\)' "$log"; then
    reason="master rows differ from the model"
    mismatched=$((mismatched + 1))
  elif grep -q 'MASTER ROWS FAIL' "$log"; then
    reason=$(grep -m 1 'MASTER ROWS FAIL' "$log" | sed 's/.*MASTER ROWS FAIL: //')
  elif [ "$status" -eq 124 ]; then
    reason="timed out after 600 s"
  elif [ "$status" -ne 0 ]; then
    reason="exited with status $status"
  elif ! grep -q '^BENCH PASS' "$log"; then
    reason="no BENCH PASS line"
  elif ! grep -q '^MASTER ROWS PASS' "$log"; then
    reason="no MASTER ROWS PASS line"
  fi
  if [ -n "$reason" ]; then
    echo "master_rows: $name: FAIL ($reason)"
    failed+=("$name")
  else
    echo "master_rows: $name: PASS, $(grep '^MASTER ROWS PASS' "$log" | sed 's/.*: //')"
  fi
done

[ "$total" -gt 0 ] || fail "no bench run was made"
[ "$mismatched" -eq 0 ] || fail "master rows differ from the model in $mismatched of $total runs (${failed[*]})"
[ "${#failed[@]}" -eq 0 ] || fail "${#failed[@]} of $total runs failed (${failed[*]})"
echo "master_rows: PASS, $total runs"
