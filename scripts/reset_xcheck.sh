#!/usr/bin/env bash
# Reset X check of bewick_cre

set -u

usage() {
  echo "usage: scripts/reset_xcheck.sh [--fault] [--rtl] [--netlist FILE] [--work DIR]" >&2
  exit 2
}

cd "$(dirname "$0")/.." || exit 1

fault=0
mode=netlist
netlist=build/flow/1_synth.v
work=build/checks/reset_xcheck
while [ $# -gt 0 ]; do
  case "$1" in
    --fault) fault=1 ;;
    --rtl) mode=rtl ;;
    --netlist) [ $# -ge 2 ] || usage; netlist=$2; shift ;;
    --work) [ $# -ge 2 ] || usage; work=$2; shift ;;
    *) usage ;;
  esac
  shift
done

fail() {
  echo "reset_xcheck: FAIL: $*"
  exit 1
}

# Check the tools and sources
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found on PATH"
done
[ -f tests/reset_xcheck_tb.v ] || fail "tests/reset_xcheck_tb.v missing"
for model in models/fakeregfile_64x64.v models/fakeram_256x128.v models/fakeram_256x64.v models/icg_cell.v models/tie_cells.v; do
  [ -f "$model" ] || fail "$model missing"
done
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/*.vvp "$work"/*.log

# Collect the sources
sources=()
defines=()
if [ "$mode" = rtl ]; then
  [ -f rtl/cre_pkg.sv ] || fail "rtl/cre_pkg.sv missing"
  sources=(rtl/cre_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" = rtl/cre_pkg.sv ] || sources+=("$file")
  done
  sources+=(models/*.v)
else
  [ -f "$netlist" ] || fail "$netlist missing (make synth writes build/flow/1_synth.v)"
  cells="$work/cells"
  scripts/cell_models.sh "$cells" || fail "no cell models"

  # Leave out the project's own ICG model, because the kit model of ICGx1 is used.
  sources=("$netlist" "$cells"/*.v models/fakeregfile_64x64.v models/fakeram_256x128.v models/fakeram_256x64.v)
  defines=(-DNETLIST)
fi
sources=(tests/reset_xcheck_tb.v "${sources[@]}")

# Compile
[ "$mode" = rtl ] && design=rtl/ || design=$netlist
echo "reset_xcheck: compiling $design with $(iverilog -V 2>&1 | head -n 1)"
timeout 600 iverilog -g2012 "${defines[@]}" -o "$work/xcheck.vvp" -s reset_xcheck_tb "${sources[@]}" > "$work/compile.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
  # Icarus repeats one note for every process it elaborates, so count those instead of listing them.
  grep -v "sorry: constant selects in always_\* processes" "$work/compile.log" | head -n 60
  notes=$(grep -c "sorry: constant selects in always_\* processes" "$work/compile.log")
  [ "$notes" -eq 0 ] || echo "reset_xcheck: ($notes notes on constant selects in always_* processes left out)"
  [ "$status" -eq 124 ] && fail "compilation timed out after 600 s"
  fail "the $mode does not compile in Icarus Verilog"
fi

# Show the compiler messages
# Icarus notes every ifnone path in the specify blocks of the cell models, which it does not use.
grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$work/compile.log" | head -n 20
echo "reset_xcheck: compiled"

# Simulate
plusargs=()
[ "$fault" -eq 1 ] && plusargs+=(+fault)
echo "reset_xcheck: simulating${plusargs:+ with ${plusargs[*]}}"
timeout 900 vvp -n "$work/xcheck.vvp" "${plusargs[@]}" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
[ "$status" -eq 124 ] && fail "simulation timed out after 900 s"
[ "$status" -eq 0 ] || fail "vvp exited with status $status"
grep -q "^XCHECK FAIL" "$work/run.log" && fail "X or Z on a control output after reset"
[ "$(grep '^XCHECK' "$work/run.log" | tail -n 1)" = "XCHECK PASS" ] || fail "no XCHECK PASS line from the simulation"

echo "reset_xcheck: PASS"
