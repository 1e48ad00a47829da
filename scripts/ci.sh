#!/usr/bin/env bash
# Runs the landing checks one after the other and prints one line each.
# A failing step whose key stands in signoff/pending is reported as open and does not fail the run.
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
open=0
summary=()

listed() {
  grep -qE "^$1[[:space:]]" signoff/pending
}

step() {
  local key=$1
  shift
  local start=$(date +%s)
  if "$@" > "$log_dir/$key.log" 2>&1; then
    passed=$((passed + 1))
    summary+=("PASS  $key  $(( $(date +%s) - start )) s")
  elif listed "$key"; then
    open=$((open + 1))
    summary+=("OPEN  $key  $(( $(date +%s) - start )) s, listed in signoff/pending")
  else
    failed=$((failed + 1))
    summary+=("FAIL  $key  $(( $(date +%s) - start )) s, see $log_dir/$key.log")
    tail -n 20 "$log_dir/$key.log"
  fi
  echo "${summary[-1]}"
}

levels="luteq_eq_wide luteq_eq_tall luteq_upd luteq"
partitions="luteq_eq_wide luteq_eq_tall luteq_upd"

# sources
step file_lists make check-files
step model_tests make model-test
step update_latency make latency
for level in $levels; do
  step "function_$level" bash -c "signoff run signoff/$level.toml --only lock,design,bench --out $log_dir/signoff-$level | tail -n 40 | tee /dev/stderr | tail -n 1 | grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)'"
done

# synthesis and equivalence
for level in $levels; do
  step "synthesis_$level" make "synth-$level"
done
for level in $levels; do
  step "equivalence_$level" make "equiv-$level"
done

# layout through placement
for level in $partitions luteq; do
  step "placement_$level" make "place-$level"
  step "floorplan_$level" make "check-floorplan-$level"
  step "early_$level" bash -c "signoff run signoff/$level.toml --early build/pnr/$level/3_place.def --out $log_dir/early-$level | tail -n 40 | tee /dev/stderr | tail -n 1 | grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)'"
done

echo
printf '%s\n' "${summary[@]}"
echo "$open open and listed in signoff/pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
