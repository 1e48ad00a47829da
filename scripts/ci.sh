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

# checks of the sources, which need neither synthesis nor layout, run beside both on one core
sources() {
  step file_lists make check-files
  step model_tests make model-test
  step update_latency make latency
  step port_benches make ports
}
sources > "$log_dir/sources.out" 2>&1 &
sources_pid=$!

# synthesis of every level, side by side
synthesis_pids=()
for level in $levels; do
  step "synthesis_$level" make "synth-$level" &
  synthesis_pids+=($!)
done
wait "${synthesis_pids[@]}"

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
  # the early sign-off reads the placed database, which routing leaves as it is, so it runs beside routing
  step "early_$level" bash -c "signoff run signoff/$level.toml --early build/pnr/$level/3_place.def -j 1 --out $log_dir/early-$level | tail -n 40 | tee /dev/stderr | tail -n 1 | grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)'" &
  local early_pid=$!
  step "routing_$level" make "final-$level" PNR_CORES=$cores
  step "gates_$level" make "gates-$level" GATES_DIR=$log_dir/gates
  wait "$early_pid"
}

# equivalence of each level's netlist and routed netlist with its RTL
equivalence() {
  local level=$1
  step "equivalence_$level" make "equiv-$level" THREADS=2
  step "equivalence_final_$level" make "equiv-final-$level" THREADS=2
}

# A bare wait would also wait for the functional checks, which run beside the layouts in the same
# shell, and so hold the top's layout back until they end: each wait names its own jobs.
layouts() {
  local pids=()
  for level in $partitions; do
    layout "$level" 4 &
    pids+=($!)
  done
  wait "${pids[@]}"
  pids=()
  for level in $partitions; do
    equivalence "$level" &
    pids+=($!)
  done
  layout luteq 8
  equivalence luteq
  wait "${pids[@]}"
}

function_checks > "$log_dir/function.out" 2>&1 &
function_pid=$!
layouts
wait "$function_pid" "$sources_pid"
cat "$log_dir/sources.out"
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
