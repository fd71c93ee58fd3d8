#!/usr/bin/env bash
# Content stamp of a stage's sources

set -euo pipefail

adopt=0
if [ "${1:-}" = --adopt ]; then
  adopt=1
  shift
fi
if [ $# -lt 3 ]; then
  echo "stamp: usage: content_stamp.sh [--adopt] STAMP ROOT SOURCE..." >&2
  exit 2
fi
stamp=$1
root=${2%/}
shift 2
name=$(basename "$stamp")

# Checksum the sources by their names under the project root
# A source outside the root keeps its full path.
if ! sums=$(cd "$root" && md5sum -- "${@#"$root"/}" | sort -k 2); then
  echo "stamp: cannot checksum the sources of $name" >&2
  exit 1
fi

# Keep the stamp and its date when nothing changed
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sums" ]; then
  exit 0
fi

# Name the sources that changed
if [ -f "$stamp" ]; then
  changed=$(sort "$stamp" <(printf '%s\n' "$sums") | uniq -u | awk '{print $2}' | sort -u | tr '\n' ' ')
  echo "stamp: $name rewritten, changed: ${changed% }" >&2
elif [ $adopt -eq 1 ]; then
  echo "stamp: $name written and dated 1970, so the build folder counts as made from these sources" >&2
else
  echo "stamp: $name written" >&2
fi

# Write the stamp in one step
mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$sums" > "$stamp.tmp"
if [ $adopt -eq 1 ] && [ ! -f "$stamp" ]; then
  touch -d @0 "$stamp.tmp"
fi
mv -f "$stamp.tmp" "$stamp"
