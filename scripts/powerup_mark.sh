#!/usr/bin/env bash
# Power-up state mark check of bewick_cre

set -u

usage() {
  echo "usage: scripts/powerup_mark.sh [--release COMMIT] [--seeds N] [--jobs N] [--work DIR]" >&2
  exit 2
}

cd "$(dirname "$0")/.." || exit 1

release=
seeds=400
jobs=3
work=build/checks/powerup_mark
while [ $# -gt 0 ]; do
  case "$1" in
    --release) [ $# -ge 2 ] || usage; release=$2; shift ;;
    --seeds) [ $# -ge 2 ] || usage; seeds=$2; shift ;;
    --jobs) [ $# -ge 2 ] || usage; jobs=$2; shift ;;
    --work) [ $# -ge 2 ] || usage; work=$2; shift ;;
    *) usage ;;
  esac
  shift
done
[[ "$seeds" =~ ^[1-9][0-9]*$ ]] || usage

fail() {
  echo "powerup_mark: FAIL: $*"
  exit 1
}

# Check the tools and sources
for tool in verilator make python3 timeout xargs git tar; do
  command -v "$tool" > /dev/null || fail "$tool not found on PATH"
done
for file in design.json tests/powerup_tb.sv; do
  [ -f "$file" ] || fail "$file missing"
done

mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)
rm -rf "$work/obj" "$work/release" "$work/runs" "$work"/*.log

# Take the RTL and models from the working tree, or from the release
source_root=$(pwd)
source_name=rtl/
if [ -n "$release" ]; then
  git cat-file -e "$release^{commit}" 2> /dev/null || fail "commit $release is not in this clone"
  source_root=$work/release
  source_name="rtl/ of $(git rev-parse --short "$release")"
  mkdir -p "$source_root"
  git archive "$release" rtl models | tar -x -C "$source_root" || fail "cannot unpack rtl/ and models/ of $release"
  echo "powerup_mark: rtl/ and models/ of $(git rev-parse --short "$release") unpacked in $source_root"
fi
rtl_files=("$source_root/rtl/cre_pkg.sv")
for file in "$source_root"/rtl/*.sv; do
  [ "$file" = "$source_root/rtl/cre_pkg.sv" ] || rtl_files+=("$file")
done
model_files=("$source_root"/models/*.v)
[ -f "${rtl_files[0]}" ] || fail "$source_root/rtl/cre_pkg.sv missing"
for model in icg_cell.v tie_cells.v; do
  [ -f "$source_root/models/$model" ] || fail "$source_root/models/$model missing"
done

# Take both clock periods from design.json
periods=$(python3 -c '
import json
clocks = {clock["port"]: clock["period_ns"] for clock in json.load(open("design.json"))["clocks"]}
print(clocks["clk"], clocks["pclk"])
') || fail "no clk or pclk period in design.json"
read -r period pclk_period <<< "$periods"
echo "powerup_mark: clk $period ns, pclk $pclk_period ns"

# Build with every flop and memory word random at start
# Every signal is kept public, so that the directed start can write flops by hierarchical name.
echo "powerup_mark: building tests/powerup_tb.sv on $source_name with $(verilator --version)"
build_start=$SECONDS
timeout 1800 verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module powerup_tb \
  --x-initial unique --x-assign unique --public-flat-rw -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=' \
  -I"$source_root/rtl" --Mdir "$work/obj" -o powerup "${model_files[@]}" "${rtl_files[@]}" tests/powerup_tb.sv \
  > "$work/build.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  tail -n 30 "$work/build.log"
  [ "$status" -eq 124 ] && fail "the build timed out after 1800 s"
  fail "the build exited with status $status"
fi
[ -x "$work/obj/powerup" ] || fail "no executable in $work/obj"
echo "powerup_mark: built $work/obj/powerup in $((SECONDS - build_start)) s"

# Run one power-up and give its verdict on one line
mkdir -p "$work/runs"
export work period pclk_period
run_one() {
  local name=$1
  shift
  local log=$work/runs/$name.log
  local status verdicts reason
  timeout 120 "$work/obj/powerup" "$@" +period_ns="$period" +pclk_ns="$pclk_period" > "$log" 2>&1
  status=$?
  verdicts=$(grep -c '^POWERUP \(PASS$\|FAIL: \)' "$log")
  if [ "$status" -eq 124 ]; then
    echo "powerup_mark: $name: FAIL (timed out after 120 s)"
  elif [ "$status" -ne 0 ]; then
    echo "powerup_mark: $name: FAIL (exited with status $status)"
  elif [ "$verdicts" -ne 1 ]; then
    echo "powerup_mark: $name: FAIL ($verdicts verdict lines in $log)"
  elif grep -qx 'POWERUP PASS' "$log"; then
    echo "powerup_mark: $name: PASS"
  else
    reason=$(grep -m 1 '^POWERUP FAIL: ' "$log" | sed 's/^POWERUP FAIL: //')
    echo "powerup_mark: $name: FAIL ($reason)"
  fi
}
export -f run_one

# Run the directed start from an otherwise zero state
echo "powerup_mark: directed start: u_builder.state MARK_WRITE, u_builder.master_busy 1, u_core_reset.reset 0, u_core_reset.u_sync_reset.stage_1 1"
directed=$(run_one directed +directed +verilator+rand+reset+0)
sed -n 's/^\[[0-9]*\] \(start state\|master row 255\|POWERUP MISMATCH\|STATUS reads\)/powerup_mark: directed: &/p' \
  "$work/runs/directed.log"
echo "$directed"

# Run the random power-ups
echo "powerup_mark: $seeds power-ups from random flops and memories, $jobs at a time"
run_start=$SECONDS
count=0
: > "$work/results.log"
while read -r line; do
  echo "$line" >> "$work/results.log"
  count=$((count + 1))
  case "$line" in
    *": FAIL"*) echo "$line" ;;
  esac
  [ $((count % 50)) -eq 0 ] && echo "powerup_mark: $count of $seeds power-ups run"
done < <(seq 1 "$seeds" | xargs -P "$jobs" -I {} bash -c 'run_one seed_{} +verilator+rand+reset+2 +verilator+seed+{}')
echo "powerup_mark: random power-ups took $((SECONDS - run_start)) s"

# Sum up
passed=$(grep -c '^powerup_mark: seed_[0-9]*: PASS$' "$work/results.log")
mapfile -t failed < <(grep '^powerup_mark: seed_[0-9]*: FAIL' "$work/results.log" \
  | sed 's/^powerup_mark: seed_\([0-9]*\): .*/\1/' | sort -n)
echo "powerup_mark: $passed of $seeds random power-ups passed, ${#failed[@]} failed${failed[*]:+ (seeds ${failed[*]})}"
directed_result=${directed#powerup_mark: directed: }
[ $((passed + ${#failed[@]})) -eq "$seeds" ] || fail "$((passed + ${#failed[@]})) of $seeds random power-ups gave a result"
[ "$directed_result" = PASS ] \
  || fail "the directed start failed ${directed_result#FAIL } on $source_name, and ${#failed[@]} of $seeds random power-ups failed"
[ "${#failed[@]}" -eq 0 ] || fail "${#failed[@]} of $seeds random power-ups failed on $source_name (seeds ${failed[*]})"
echo "powerup_mark: PASS, hdr_ready low, no header accepted and TABLES_READY 0 on $source_name for the directed start and $seeds random power-ups"
