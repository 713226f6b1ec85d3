#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
spares=${SPARES_TCL:-$root/flow/spares.tcl}
command -v openroad > /dev/null || { echo "spares: FAIL (openroad not found)"; exit 1; }
[ -n "${FLOW_HOME:-}" ] || { echo "spares: FAIL (FLOW_HOME is not set)"; exit 1; }
[ -f "$spares" ] || { echo "spares: FAIL (missing $spares)"; exit 1; }

log=$(mktemp)
trap 'rm -f "$log"' EXIT
status=0
SPARES_TCL=$spares openroad -exit -no_init -no_splash -threads 1 "$root/tests/spares/place_fixed.tcl" > "$log" 2>&1 || status=$?
grep -v '^\[INFO ODB' "$log" | grep -v '^OpenROAD\|^Features\|^This program\|^license' || true
if [ "$status" -ne 0 ] || ! tail -n 1 "$log" | grep -qx 'SPARE PLACEMENT PASS'; then
  echo "spares: FAIL"
  exit 1
fi
echo "spares: PASS"
