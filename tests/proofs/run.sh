#!/bin/bash
# ============================================================================
# run.sh    Run the formal proofs
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "${PROOF_DIR:-$root/build/proofs}"
work=$(cd "${PROOF_DIR:-$root/build/proofs}" && pwd)
cd "$root/tests/proofs"

status=0
for job in ${@:-*.sby}; do
  name=${job%.sby}
  if timeout 1800 sby -f --prefix "$work/$name" "$name.sby" > "$work/$name.log" 2>&1; then
    echo "PASS $name"
  else
    echo "FAIL $name, see $work/$name.log"
    status=1
  fi
done
exit $status
