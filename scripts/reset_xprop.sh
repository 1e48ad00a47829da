#!/usr/bin/env bash
# usage: scripts/reset_xprop.sh LEVEL BUILD_DIR NETLIST_OR_MODEL...
# NETSIM, from tools/tools.mk, is the four-state simulator command, followed by the top module.
set -euo pipefail

cd "$(dirname "$0")/.."

if [ $# -lt 3 ]; then
  echo "usage: scripts/reset_xprop.sh LEVEL BUILD_DIR NETLIST_OR_MODEL..." >&2
  exit 2
fi
level=$1
build=$2
shift 2
simulator=${NETSIM:?NETSIM names the four-state simulator command}

for file in "$@"; do
  if [ ! -s "$file" ]; then
    echo "FAIL  reset xprop $level: $file is missing or empty"
    exit 1
  fi
done

mkdir -p "$build"
printf '%s\n' tests/reset_xprop/reset_xprop_tb.sv "$@" > "$build/sources.f"
log=$build/reset_xprop.log
start=$(date +%s)
status=0
timeout "${RESET_XPROP_TIMEOUT:-1800}" $simulator "reset_xprop_${level}_tb" -f "$build/sources.f" > "$log" 2>&1 || status=$?
finished=$(date +%s)

# one line per control output, then the end of the bench
grep '^reset check ' "$log" | sed 's/^reset check /  /' || true
echo "build and run took $((finished - start)) s, log in $log"

checks=$(grep -c '^reset check ' "$log" || true)
failed=$(grep '^reset check ' "$log" | grep -cv 'unknown_cycles 0 first_unknown -1 value_errors 0 ' || true)
if [ "$status" -ne 0 ] || [ "$checks" -eq 0 ] || [ "$failed" -ne 0 ] || ! grep -q '^reset xprop: bench done' "$log"; then
  if [ "$status" -eq 124 ]; then
    echo "FAIL  reset xprop $level: time-out after ${RESET_XPROP_TIMEOUT:-1800} s"
  fi
  echo "FAIL  reset xprop $level: $checks outputs checked, $failed failed, simulator exit $status"
  exit 1
fi
echo "PASS  reset xprop $level: $checks outputs checked, netlist $(realpath "$1")"
