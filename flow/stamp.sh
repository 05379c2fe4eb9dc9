#!/bin/sh
# ============================================================================
# stamp.sh    Content stamp of a flow stage's inputs
# ============================================================================
#
# stamp.sh STAMP FILE... [-- WORD...]
#
# Writes the content hash of every FILE and the WORDs into STAMP, and touches
# STAMP only when that changes, so make redoes a stage on changed content and
# never on a newer date alone.

set -eu

stamp=$1
shift

# Each run writes a file of its own and renames it into place, so that makes
# running side by side can stamp the same inputs.
next=$stamp.next.$$
mkdir -p "$(dirname "$stamp")"
: > "$next"

while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  if [ ! -f "$1" ]; then
    echo "stamp.sh: missing input $1" >&2
    rm -f "$next"
    exit 1
  fi
  printf '%s  %s\n' "$(sha256sum < "$1" | cut -c1-64)" "$1" >> "$next"
  shift
done

if [ $# -gt 0 ]; then
  shift
  for word in "$@"; do
    printf 'word  %s\n' "$word" >> "$next"
  done
fi

if [ -f "$stamp" ] && cmp -s "$stamp" "$next"; then
  rm -f "$next"
else
  mv "$next" "$stamp"
fi
