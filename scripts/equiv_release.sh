#!/usr/bin/env bash
# Equivalence to a release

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

# Copy the release and the working tree
root=$(cd "$(dirname "$0")/.." && pwd)
git -C "$root" cat-file -e "$release^{commit}" || { echo "equiv: commit $release is not in this clone" >&2; exit 1; }
rm -rf "$work"
mkdir -p "$work/release" "$work/current"
git -C "$root" archive "$release" rtl models | tar -x -C "$work/release"
cp -r "$root/rtl" "$root/models" "$work/current/"

# List the changed and new RTL files
changed=$(cd "$root" && { git diff --name-only "$release" -- rtl/; git ls-files --others --exclude-standard -- rtl/; } \
  | grep '\.sv$' | sort -u || true)

# Prove cre_builder alone in the fault run
# Its current copy keeps the opening term of beat_index, which changes the index of a first beat
# taken in FINISH, so the proof must fail.
if [ $fault -eq 1 ]; then
  changed=rtl/cre_builder.sv
fi
if [ -z "$changed" ]; then
  echo "equiv: no RTL file differs from $release"
  exit 0
fi

# Edit one copy, checking that the edit took
undo() {
  local side=$1 file=$2 expression=$3 what=$4
  local before
  [ -f "$work/$side/$file" ] || { echo "equiv: $file is missing from the $side copy" >&2; exit 1; }
  before=$(md5sum < "$work/$side/$file")
  sed -i "$expression" "$work/$side/$file"
  if [ "$(md5sum < "$work/$side/$file")" = "$before" ]; then
    echo "equiv: $what not found in the $side copy of $file" >&2
    exit 1
  fi
  echo "equiv: undone in the $side copy of $file: $what"
}

# Give the release the current ID numbers
id_value() {
  sed -n "s/^ *localparam logic \[7:0\] $1 = \(8'd[0-9]*\);.*/\1/p" "$2"
}
for name in ID_MAJOR ID_MINOR; do
  value=$(id_value $name "$work/current/rtl/cre_apb.sv")
  old=$(id_value $name "$work/release/rtl/cre_apb.sv")
  [ -n "$value" ] && [ -n "$old" ] || { echo "equiv: no $name in rtl/cre_apb.sv" >&2; exit 1; }
  if [ "$value" != "$old" ]; then
    undo release rtl/cre_apb.sv "s/^\( *localparam logic \[7:0\] $name = \)8'd[0-9]*;/\1$value;/" \
      "$name $old set to $value"
  else
    echo "equiv: $name is $value in both copies"
  fi
done

# Read the ID cells as their tie values
# Each cre_id_cell then drives its bit of {ID_MAJOR, ID_MINOR} in both copies.
for side in release current; do
  [ -f "$work/$side/models/tie_cells.v" ] || { echo "equiv: models/tie_cells.v is missing from the $side copy" >&2; exit 1; }
done
echo "equiv: both copies read the ID cells' tie cells from models/tie_cells.v, so each ID bit is its constant"

# Take the opening term back out of beat_index
# The term is left in snapshot_open_next, where release 3.1 had the same expression written out.
if [ $fault -eq 0 ]; then
  undo current rtl/cre_builder.sv "s/^\( *beat_index <= \)opening ? 9'd0 : beat_index + 9'd1;/\1(state == IDLE) ? 9'd0 : beat_index + 9'd1;/" \
    "the opening term of beat_index"
elif grep -q "beat_index <= opening ? 9'd0" "$work/current/rtl/cre_builder.sv"; then
  echo "equiv: fault run, so the current copy keeps the opening term of beat_index"
else
  echo "equiv: no opening term of beat_index in rtl/cre_builder.sv for the fault run" >&2
  exit 1
fi

# Take the write guard back out of the master write enable
undo current rtl/bewick_cre.sv 's/^\(  assign master_we = master_busy & builder_we & ~core_early_reset\) & master_write_allow;$/\1;/' \
  "the master_write_allow term of master_we"
undo current rtl/bewick_cre.sv '/^  cre_write_guard u_write_guard (/,/^  );/d' "the u_write_guard instance"
undo current rtl/bewick_cre.sv '/^  logic master_write_allow;$/d' "the master_write_allow declaration"

sources() {
  printf '%s ' "$1/rtl/cre_pkg.sv"
  ls "$1"/rtl/*.sv "$1"/models/*.v | grep -v '/cre_pkg.sv$' | tr '\n' ' '
}
prepare="proc; flatten; memory; async2sync; opt_clean"

# Merge the base select copies of each lane
# This is the merge that keep stops in synthesis. It is sound because the four copies have the
# same D, the same gated clock and no reset, so they are equal from their first load, and
# opt_merge itself merges only cells with identical inputs. Before any load the copies are
# never read with scan_en low: they reach the lane terms only through base_term, and the terms
# clock is enabled by context_valid, which is low out of reset and is set by the same edge that
# first loads the copies.
base_select="w:*context_base_select %ci1 t:\$dff %i"
merge="tee -q -o $work/merge_before.txt select -count $base_select; setattr -unset keep $base_select
  opt_merge $base_select; opt_clean; tee -q -o $work/merge_after.txt select -count $base_select"
echo "equiv: merged in the current copy: the four kept context_base_select registers of each lane into one"

lanes=$(sed -n 's/^ *localparam int LANES = \([0-9]*\);.*/\1/p' "$work/current/rtl/cre_pkg.sv")
[ -n "$lanes" ] || { echo "equiv: no LANES in rtl/cre_pkg.sv" >&2; exit 1; }

failed=0
for file in $changed; do
  modules=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$root/$file")
  [ -n "$modules" ] || { echo "equiv: no module in $file" >&2; failed=1; continue; }

  # Accept a new module only inside a changed module, whose flat proof covers it, or when every
  # instance of it is undone as a listed change
  if [ ! -f "$work/release/$file" ]; then
    for module in $modules; do
      parents=$(cd "$work/current" && for other in $changed; do
        [ -f "$work/release/$other" ] && grep -lE "^ *$module( |#|\(|$)" "$other" || true
      done | tr '\n' ' ')
      undone=$(cd "$root" && for other in $changed; do
        [ -f "$work/release/$other" ] && grep -lE "^ *$module( |#|\(|$)" "$other" || true
      done | tr '\n' ' ')
      if [ -n "$parents" ]; then
        echo "equiv: $module ($file) is new and is proven inside ${parents% }"
      elif [ -n "$undone" ]; then
        echo "equiv: $module ($file) is new and every instance of it is undone in ${undone% }"
      else
        echo "equiv: $module ($file) is new and no changed module instantiates it: NOT proven"
        failed=1
      fi
    done
    continue
  fi

  for module in $modules; do
    # Prove each parameter set that the block instantiates
    # cre_reduce and cre_lane have no default parameters.
    case $module in
      cre_reduce) parameter_sets=("EOB_COST_BITS=15 LANE_COST_BITS=16 SUM_BITS=19") ;;
      cre_lane) parameter_sets=(); for ((lane = 0; lane < lanes; lane++)); do
                  parameter_sets+=("LANE=$lane LANE_COST_BITS=16"); done ;;
      *) parameter_sets=("") ;;
    esac

    for parameters in "${parameter_sets[@]}"; do
      name=$module
      if [ ${#parameter_sets[@]} -gt 1 ]; then
        first=${parameters%% *}
        name=${module}_${first/=/}
      fi
      what="$module ($file${parameters:+, $parameters})"
      log=$work/$name.log
      options=$(for parameter in $parameters; do printf -- '-G %s ' "$parameter"; done)
      rm -f "$work/merge_before.txt" "$work/merge_after.txt"

      # The top's proof covers the whole block, the memory models included, and takes the
      # longest (about 15 minutes).
      script="
        read_slang $(sources "$work/release") --top $module $options; hierarchy -top $module; $prepare
        rename $module gold; design -stash gold
        read_slang $(sources "$work/current") --top $module $options; hierarchy -top $module; $prepare
        $merge
        rename $module gate; design -stash gate
        design -copy-from gold -as gold gold; design -copy-from gate -as gate gate
        equiv_make gold gate equiv; hierarchy -top equiv
        equiv_simple -seq 5; equiv_induct -seq 5; equiv_status -assert"
      if yosys -q -l "$log" -p "$script" >/dev/null 2>&1; then
        before=$(grep -o '^[0-9]*' "$work/merge_before.txt")
        after=$(grep -o '^[0-9]*' "$work/merge_after.txt")
        if [ "$before" != $((4 * after)) ]; then
          echo "equiv: $what merged $before base select registers into $after, not a quarter (log $log)"
          failed=1
          continue
        fi
        echo "equiv: $what equivalent to release $release"
        if [ "$before" -gt 0 ]; then
          echo "equiv:   $before context_base_select registers merged into $after"
        fi
        grep -E 'Found [0-9]+ \$equiv cells|Of those cells [0-9]+ are proven' "$log" | sed 's/^ */equiv:   /'
      else
        echo "equiv: $what NOT proven equivalent to release $release (log $log)"
        grep -E 'unproven|ERROR|Error' "$log" | head -5 | sed 's/^ */equiv:   /'
        failed=1
      fi
    done
  done
done
exit $failed
