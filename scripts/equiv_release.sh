#!/usr/bin/env bash
# Equivalence of the RTL modules changed since a release
#
# For every file under rtl/ that differs from the release commit, each module in it is proven
# equivalent to the release's module with Yosys (equiv_make, equiv_simple, equiv_induct,
# equiv_status -assert). A file that the release does not have, or a module that it does not
# define, fails. The log of each proof is kept in the work folder.
#
# Release 3.0's intended functional changes are undone in the copies first, and only these:
#   - the ID register's release numbers: the release's copy gets the current ID_MAJOR and
#     ID_MINOR (rtl/cre_apb.sv);
#   - the status crossing sends no word while the synchronized core reset shows: the current
#     copy loses the early_reset term of send and the early_reset port
#     (rtl/cre_status_crossing.sv), and the top loses that port's connection (rtl/bewick_cre.sv).
# Every other difference, such as the restructured segment sum of cre_reduce, must be proven.
# Each module is proven flat, the top (and so the whole block) included.
#
# The clock gate cell model holds a latch, which async2sync turns into logic that SAT can read,
# on both sides alike.
#
# Usage: equiv_release.sh [--fault] --release COMMIT --work DIR
#   --fault  proves cre_apb alone and leaves the release's ID constants as they are, so the
#            proof must fail

set -euo pipefail

fault=0
release=""
work=""
while [ $# -gt 0 ]; do
  case $1 in
    --fault) fault=1; shift ;;
    --release) release=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) echo "equiv: unknown argument $1" >&2; exit 2 ;;
  esac
done
if [ -z "$release" ] || [ -z "$work" ]; then
  echo "equiv: usage: equiv_release.sh [--fault] --release COMMIT --work DIR" >&2
  exit 2
fi
command -v yosys >/dev/null || { echo "equiv: yosys not found" >&2; exit 1; }

root=$(cd "$(dirname "$0")/.." && pwd)
git -C "$root" cat-file -e "$release^{commit}" || { echo "equiv: commit $release is not in this clone" >&2; exit 1; }
rm -rf "$work"
mkdir -p "$work/release" "$work/current"
git -C "$root" archive "$release" rtl models | tar -x -C "$work/release"
cp -r "$root/rtl" "$root/models" "$work/current/"

changed=$(cd "$root" && git diff --name-only "$release" -- rtl/ | grep '\.sv$' || true)
# The fault run proves cre_apb alone, whose ID constants it leaves unequal.
if [ $fault -eq 1 ]; then
  changed=rtl/cre_apb.sv
fi
if [ -z "$changed" ]; then
  echo "equiv: no RTL file differs from $release"
  exit 0
fi

# The release's ID takes the current release numbers, unless this is the fault run
id_value() {
  sed -n "s/^ *localparam logic \[7:0\] $1 = \(8'd[0-9]*\);.*/\1/p" "$2"
}
if [ $fault -eq 0 ]; then
  for name in ID_MAJOR ID_MINOR; do
    value=$(id_value $name "$work/current/rtl/cre_apb.sv")
    [ -n "$value" ] || { echo "equiv: no $name in rtl/cre_apb.sv" >&2; exit 1; }
    sed -i "s/^\( *localparam logic \[7:0\] $name = \)8'd[0-9]*;/\1$value;/" "$work/release/rtl/cre_apb.sv"
    [ "$(id_value $name "$work/release/rtl/cre_apb.sv")" = "$value" ] \
      || { echo "equiv: could not set $name in the release's cre_apb.sv" >&2; exit 1; }
  done
fi

# Undo the status crossing's reset term in the current copy, checking that each edit took
undo() {
  local file=$1 expression=$2 what=$3
  local before
  before=$(md5sum < "$work/current/$file")
  sed -i "$expression" "$work/current/$file"
  if [ "$(md5sum < "$work/current/$file")" = "$before" ]; then
    echo "equiv: $what not found in $file" >&2
    exit 1
  fi
  echo "equiv: undone in the copy of $file: $what"
}
undo rtl/cre_status_crossing.sv 's/assign send = settled \&\& !early_reset \&\& /assign send = settled \&\& /' "the early_reset term of send"
undo rtl/cre_status_crossing.sv '/^  input  logic        early_reset,$/d' "the early_reset port"
undo rtl/bewick_cre.sv '/^  cre_status_crossing u_status_crossing (/,/^  );/{/\.early_reset/d}' "the early_reset connection of u_status_crossing"

failed=0
for file in $changed; do
  if [ ! -f "$work/release/$file" ]; then
    echo "equiv: $file is not in release $release" >&2
    failed=1
    continue
  fi
  modules=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$root/$file")
  [ -n "$modules" ] || { echo "equiv: no module in $file" >&2; failed=1; continue; }
  for module in $modules; do
    log=$work/$module.log
    # Every module of the RTL and the cell and memory models is read, so that the changed
    # module's submodules elaborate.
    sources() {
      printf '%s ' "$1/rtl/cre_pkg.sv"
      ls "$1"/rtl/*.sv "$1"/models/*.v | grep -v '/cre_pkg.sv$' | tr '\n' ' '
    }
    # read_slang elaborates a module's whole hierarchy into it, so the top's proof covers the
    # whole block, the memories' models included, and takes about 15 minutes.
    prepare="proc; flatten; memory; async2sync; opt_clean"
    # cre_reduce has no default parameters: it gets those of its one instance in cre_scan_path.
    parameters=""
    if [ "$module" = cre_reduce ]; then
      parameters="-G EOB_COST_BITS=15 -G LANE_COST_BITS=16 -G SUM_BITS=19"
    fi
    script="
      read_slang $(sources "$work/release") --top $module $parameters; hierarchy -top $module; $prepare
      rename $module gold; design -stash gold
      read_slang $(sources "$work/current") --top $module $parameters; hierarchy -top $module; $prepare
      rename $module gate; design -stash gate
      design -copy-from gold -as gold gold; design -copy-from gate -as gate gate
      equiv_make gold gate equiv; hierarchy -top equiv
      equiv_simple -seq 5; equiv_induct -seq 5; equiv_status -assert"
    if yosys -q -l "$log" -p "$script" >/dev/null 2>&1; then
      echo "equiv: $module ($file) equivalent to release $release"
      grep -E 'Found [0-9]+ \$equiv cells|Of those cells [0-9]+ are proven' "$log" | sed 's/^ */equiv:   /'
    else
      echo "equiv: $module ($file) NOT proven equivalent to release $release (log $log)"
      grep -E 'unproven|ERROR|Error' "$log" | head -5 | sed 's/^ */equiv:   /'
      failed=1
    fi
  done
done
exit $failed
