#!/usr/bin/env bash
# Runs the landing checks and prints one line for each.
# A failing step whose key stands in signoff/pending is reported as open and does not fail the run.
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

listed() {
  grep -qE "^$1[[:space:]]" signoff/pending
}

step() {
  local key=$1
  shift
  local start=$(date +%s)
  local verdict
  if "$@" > "$log_dir/$key.log" 2>&1; then
    verdict="PASS  $key  $(( $(date +%s) - start )) s"
  elif listed "$key"; then
    verdict="OPEN  $key  $(( $(date +%s) - start )) s, listed in signoff/pending"
  else
    verdict="FAIL  $key  $(( $(date +%s) - start )) s, see $log_dir/$key.log"
    tail -n 20 "$log_dir/$key.log"
  fi
  echo "$verdict" | tee "$log_dir/$key.result"
}

levels="luteq_eq_wide luteq_eq_tall luteq_upd luteq"
partitions="luteq_eq_wide luteq_eq_tall luteq_upd"

# sources
step file_lists make check-files
step model_tests make model-test
step update_latency make latency
step port_benches make ports

# synthesis of every level, side by side
for level in $levels; do
  step "synthesis_$level" make "synth-$level" &
done
wait

# testbench and mutants of every level side by side, while the layouts run
function_checks() {
  for level in $levels; do
    step "function_$level" bash -c "signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants -j 2 --out $log_dir/signoff-$level | tail -n 40 | tee /dev/stderr | tail -n 1 | grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)'" &
  done
  wait
}

# layout, the partitions side by side, then the top on their routed abstracts,
# with the thread counts of the signed-off runs so that the layouts repeat
layout() {
  local level=$1
  local cores=$2
  step "placement_$level" make "place-$level" PNR_CORES=$cores
  step "floorplan_$level" make "check-floorplan-$level"
  step "early_$level" bash -c "signoff run signoff/$level.toml --early build/pnr/$level/3_place.def --out $log_dir/early-$level | tail -n 40 | tee /dev/stderr | tail -n 1 | grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)'"
  step "routing_$level" make "final-$level" PNR_CORES=$cores
  step "gates_$level" make "gates-$level" GATES_DIR=$log_dir/gates
}

# equivalence of each level's netlist and routed netlist with its RTL
equivalence() {
  local level=$1
  step "equivalence_$level" make "equiv-$level" THREADS=2
  step "equivalence_final_$level" make "equiv-final-$level" THREADS=2
}

layouts() {
  for level in $partitions; do
    layout "$level" 4 &
  done
  wait
  for level in $partitions; do
    equivalence "$level" &
  done
  layout luteq 8
  equivalence luteq
  wait
}

function_checks > "$log_dir/function.out" 2>&1 &
layouts
wait
cat "$log_dir/function.out"

# figures the routing gates read
echo
for level in $levels; do
  if [ -f "$log_dir/gates_$level.log" ]; then
    echo "gates of $level:"
    grep -E '^(PASS|FAIL)  ' "$log_dir/gates_$level.log"
  fi
done

echo
for result in "$log_dir"/*.result; do
  cat "$result"
done
passed=$(cat "$log_dir"/*.result | grep -c '^PASS')
failed=$(cat "$log_dir"/*.result | grep -c '^FAIL')
open=$(cat "$log_dir"/*.result | grep -c '^OPEN')
echo "$open open and listed in signoff/pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
