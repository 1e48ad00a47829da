#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

build=build/latency
replacements=()
netlists=()
probe_netlist=
plusargs=()
usage="usage: $0 [--build DIR] [--replace RTL=COPY]... [--netlist FILE... --probe-netlist UPD_NETLIST] [+PLUSARG]..."
while [ $# -gt 0 ]; do
  case "$1" in
    --build) build=$2; shift 2 ;;
    --replace) replacements+=("$2"); shift 2 ;;
    --netlist) netlists+=("$2"); shift 2 ;;
    --probe-netlist) probe_netlist=$2; shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
if [ ${#netlists[@]} -gt 0 ] && [ -z "$probe_netlist" ]; then
  echo "$usage" >&2
  exit 2
fi

# the four-state simulator's command comes from the make include, and Verilator runs without it
simulator=${SIM_BENCH:-}
verilator=${VERILATOR:-verilator}
threads=2

mkdir -p "$build"

# RTL sources, with any file swapped for a copy, or the routed netlists and cell models
sources=()
if [ ${#netlists[@]} -gt 0 ]; then
  for file in "${netlists[@]}"; do
    if [ ! -s "$file" ]; then
      echo "update latency: FAIL, $file is missing or empty"
      exit 1
    fi
  done
  python3 tests/latency/netlist_probes.py --netlist "$probe_netlist" --out "$build/probes/latency_probes.svh" || {
    echo "update latency: FAIL, no probes on $probe_netlist"; exit 1; }
  sources+=("+incdir+$build/probes" rtl/luteq_pkg.sv "${netlists[@]}")
else
  sources+=(+incdir+tests/latency/rtl)
  for file in $(tclsh scripts/design.tcl files design.json) rtl/sram/*.sv tb/cells/*.sv; do
    for pair in ${replacements[@]+"${replacements[@]}"}; do
      if [ "${pair%%=*}" = "$file" ]; then
        file=${pair#*=}
      fi
    done
    sources+=("$file")
  done
fi
sources+=(tests/latency/latency_monitor.sv tests/latency/latency_tb.sv)

for pair in ${replacements[@]+"${replacements[@]}"}; do
  if ! printf '%s\n' "${sources[@]}" | grep -qxF "${pair#*=}"; then
    echo "update latency: ${pair%%=*} is not a source of the bench" >&2
    exit 2
  fi
done

printf '%s\n' "${sources[@]}" > "$build/sources.f"
log=$build/run.log
start=$(date +%s)
status=0

if [ -n "$simulator" ]; then
  # four-state simulator, which builds and runs in one call
  timeout "${LATENCY_TIMEOUT:-3600}" $simulator latency_tb -f "$build/sources.f" ${plusargs[@]+"${plusargs[@]}"} \
    > "$log" 2>&1 || status=$?
else
  if ! "$verilator" --binary --timing --top-module latency_tb --timescale 1ns/100fs \
      -Wno-fatal -Wno-lint -Wno-style -j "$threads" --threads 1 \
      -Mdir "$build/obj" -f "$build/sources.f" > "$build/build.log" 2>&1; then
    tail -n 20 "$build/build.log"
    echo "update latency: FAIL, the bench did not build (see $build/build.log)"
    exit 1
  fi
  "$build/obj/Vlatency_tb" ${plusargs[@]+"${plusargs[@]}"} > "$log" 2>&1 || status=$?
fi
finished=$(date +%s)

if grep -q '^frames:' "$log"; then
  sed -n '/^frames:/,/^latency: \(PASS\|FAIL\)/p' "$log"
else
  tail -n 20 "$log"
fi
echo "build and run took $((finished - start)) s, log in $log"

if [ "$status" -eq 124 ]; then
  echo "update latency: FAIL, time-out after ${LATENCY_TIMEOUT:-3600} s"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q '^latency: PASS' "$log"; then
  echo "update latency: FAIL (simulator exit $status)"
  exit 1
fi
echo "update latency: PASS"
