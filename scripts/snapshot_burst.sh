#!/usr/bin/env bash
# Snapshot burst run of bewick_cre

set -u

usage() {
  echo "usage: scripts/snapshot_burst.sh [--case NAME] [--release COMMIT] [--period NS] [--jobs N] [--work DIR]" >&2
  exit 2
}

cd "$(dirname "$0")/.." || exit 1

name=snapshot_burst
release=
period=
jobs=3
work=build/checks/snapshot_burst
while [ $# -gt 0 ]; do
  case "$1" in
    --case) [ $# -ge 2 ] || usage; name=$2; shift ;;
    --release) [ $# -ge 2 ] || usage; release=$2; shift ;;
    --period) [ $# -ge 2 ] || usage; period=$2; shift ;;
    --jobs) [ $# -ge 2 ] || usage; jobs=$2; shift ;;
    --work) [ $# -ge 2 ] || usage; work=$2; shift ;;
    *) usage ;;
  esac
  shift
done
case "$name" in
  *[!a-z_]* | "") usage ;;
esac

fail() {
  echo "snapshot_burst: FAIL: $*"
  exit 1
}

# Check the tools and sources
for tool in verilator make python3 timeout cmp git tar; do
  command -v "$tool" > /dev/null || fail "$tool not found on PATH"
done
for file in design.json tb/bewick_cre_tb_pkg.sv tb/bewick_cre_tb.sv model/gen_cases.py tests/cases/release.id; do
  [ -f "$file" ] || fail "$file missing"
done
for suffix in count hdr lvl cdf phase exp rows; do
  [ -f "tests/cases/$name.$suffix" ] || fail "tests/cases/$name.$suffix missing"
done

mkdir -p "$work" || fail "cannot create $work"
work=$(cd "$work" && pwd)
rm -rf "$work/obj" "$work/cases" "$work/release" "$work/run" "$work"/*.log "$work"/*.sv "$work/finish.txt"

# Compare the case files with the generator
# The case is not in CASES, so neither make cases nor the model tests rewrite or compare it.
mkdir -p "$work/cases"
write_case='import sys; sys.path.insert(0, "model"); import gen_cases; gen_cases.case_'$name'().write(sys.argv[1])'
python3 -c "$write_case" "$work/cases" > "$work/generate.log" 2>&1 \
  || { cat "$work/generate.log"; fail "model/gen_cases.py cannot write $name"; }
for suffix in count hdr lvl cdf phase exp rows; do
  cmp -s "$work/cases/$name.$suffix" "tests/cases/$name.$suffix" \
    || fail "tests/cases/$name.$suffix differs from model/gen_cases.py, rewrite it with: python3 -c '$write_case' tests/cases"
done
echo "snapshot_burst: tests/cases/snapshot_burst.* match model/gen_cases.py"

# List the snapshots whose first beat must meet FINISH
# Each follows a snapshot phase that has no candidates, so the sender has it on the port before
# cdf_tready rises in the cycle that writes the complete mark.
python3 - "$name" > "$work/finish.txt" << 'FINISH' || fail "cannot list the back-to-back snapshots of $name"
import sys
sys.path.insert(0, "model")
import gen_cases
phases = getattr(gen_cases, "case_" + sys.argv[1])().phases
numbers = [sum(1 for phase in phases[:index] if phase.beats) for index in range(len(phases))]
for index in range(1, len(phases)):
    previous = phases[index - 1]
    if phases[index].beats and previous.beats and not previous.candidates:
        print(numbers[index])
FINISH
mapfile -t finish_expected < "$work/finish.txt"
[ "${#finish_expected[@]}" -gt 0 ] || fail "$name has no back-to-back snapshots"
echo "snapshot_burst: snapshots ${finish_expected[*]} must take their first beat in FINISH"

# Take the RTL and models from the working tree, or from the release
# A release run keeps the working tree's testbench and case, with the release's ID, so that only
# the snapshot handling can fail it.
source_root=$(pwd)
source_name=rtl/
mkdir -p "$work/run/tests/cases"
cp tests/cases/$name.* "$work/run/tests/cases/" || fail "cannot copy the case to $work/run"
if [ -n "$release" ]; then
  git cat-file -e "$release^{commit}" 2> /dev/null || fail "commit $release is not in this clone"
  source_root=$work/release
  source_name="rtl/ of $(git rev-parse --short "$release")"
  mkdir -p "$source_root"
  git archive "$release" rtl models | tar -x -C "$source_root" || fail "cannot unpack rtl/ and models/ of $release"
  git show "$release:tests/cases/release.id" > "$work/run/tests/cases/release.id" \
    || fail "no tests/cases/release.id in $release"
  echo "snapshot_burst: rtl/ and models/ of $(git rev-parse --short "$release") unpacked in $source_root"
else
  cp tests/cases/release.id "$work/run/tests/cases/" || fail "cannot copy tests/cases/release.id"
fi
rtl_files=("$source_root/rtl/cre_pkg.sv")
for file in "$source_root"/rtl/*.sv; do
  [ "$file" = "$source_root/rtl/cre_pkg.sv" ] || rtl_files+=("$file")
done
model_files=("$source_root"/models/*.v)
[ -f "${rtl_files[0]}" ] || fail "$source_root/rtl/cre_pkg.sv missing"
[ -f "${model_files[0]}" ] || fail "no models in $source_root/models"

# Write the first-beat monitor
# It is bound into cre_builder, so the locked testbench stays as it is.
cat > "$work/burst_monitor.sv" << 'MONITOR'
// First beats of a snapshot burst

module burst_monitor (
  input logic clk,
  input logic accept,
  input logic last,
  input logic idle,
  input logic finish
);

  int  log_file;
  int  snapshot = 0;
  bit  opening = 1'b1;

  initial log_file = $fopen("first_beats.log", "w");

  // Record the builder state at each first beat
  always @(posedge clk) begin
    string state_name;
    if (accept) begin
      if (opening) begin
        state_name = finish ? "FINISH" : idle ? "IDLE" : "another state";
        $fwrite(log_file, "snapshot %0d first beat at %0.3f ns in %s\n", snapshot, $realtime, state_name);
        $fflush(log_file);
      end
      opening = last;
      if (last) snapshot++;
    end
  end

endmodule

bind cre_builder burst_monitor u_burst_monitor (
  .clk    (clk),
  .accept (cdf_accept),
  .last   (cdf_tlast),
  .idle   (state == IDLE),
  .finish (state == FINISH)
);
MONITOR

# Take the design's clk period
if [ -z "$period" ]; then
  period=$(python3 -c '
import json
print([clock for clock in json.load(open("design.json"))["clocks"] if clock["port"] == "clk"][0]["period_ns"])
') || fail "no clk period in design.json"
fi

# Build with the options of the sign-off bench
echo "snapshot_burst: building the bench on $source_name with $(verilator --version)"
build_start=$SECONDS
timeout 900 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe --prefix Vbench \
  --top-module bewick_cre_tb -o bench --x-initial unique --x-assign unique --output-groups "$jobs" \
  --output-split-cfuncs 1000 -Itb -I"$source_root/rtl" -I. "${model_files[@]}" "${rtl_files[@]}" \
  tb/bewick_cre_tb_pkg.sv tb/bewick_cre_tb.sv "$work/burst_monitor.sv" > "$work/verilate.log" 2>&1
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
echo "snapshot_burst: running +test=$name at $period ns in $work/run"
run_start=$SECONDS
(cd "$work/run" && timeout 600 "$work/obj/bench" +verilator+seed+1 +test="$name" +period_ns="$period") \
  > "$work/run.log" 2>&1
status=$?
grep -E '^\[[0-9]+\] snapshot [0-9]+ (starts|done)' "$work/run.log" | sed 's/^/snapshot_burst: bench: /'
[ -f "$work/run/first_beats.log" ] && sed 's/^/snapshot_burst: monitor: /' "$work/run/first_beats.log"
echo "snapshot_burst: last lines of $work/run.log, after $((SECONDS - run_start)) s"
grep -v '^$' "$work/run.log" | tail -n 12 | sed 's/^/  /'

# Sum up
if grep -q '^BENCH FAIL' "$work/run.log"; then
  fail "$(grep -m 1 '^BENCH FAIL' "$work/run.log") ($source_name, $period ns)"
fi
[ "$status" -eq 124 ] && fail "the bench timed out after 600 s"
[ "$status" -eq 0 ] || fail "the bench exited with status $status"
grep -q '^BENCH PASS' "$work/run.log" || fail "no BENCH PASS line in $work/run.log"
[ -f "$work/run/first_beats.log" ] || fail "the first-beat monitor wrote no log"
for snapshot in "${finish_expected[@]}"; do
  line=$(grep "^snapshot $snapshot first beat " "$work/run/first_beats.log") \
    || fail "the monitor saw no first beat of snapshot $snapshot"
  case "$line" in
    *" in FINISH") ;;
    *) fail "the case did not reach FINISH: $line" ;;
  esac
done
echo "snapshot_burst: PASS, $name passed at $period ns on $source_name, with the first beats of snapshots ${finish_expected[*]} in FINISH"
