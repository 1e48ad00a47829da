#!/usr/bin/env bash
# Builds every level to GDS, signs each off and collects the hand-off views.
# Every step runs even after another has failed, and the run fails if any step did.
set -u
cd "$(dirname "$0")/.."

make=${SIGNOFF_MAKE:-make}
signoff=${SIGNOFF:-signoff}
threads=${THREADS:-4}
# sign-off runs may take more cores than the builds, whose results do not depend on them
signoff_threads=${SIGNOFF_THREADS:-$threads}
# SIGNOFF_RECORD=1 writes each run's figures to runs/signoff.csv
record_flag=${SIGNOFF_RECORD:+--record}
# SIGNOFF_RELEASE=1 applies the release bars, under which no item may stay open;
# a release compares its figures with the committed record, so it cannot record
release_flag=${SIGNOFF_RELEASE:+--release}
if [ -n "$record_flag" ] && [ -n "$release_flag" ]; then
  echo "SIGNOFF_RECORD and SIGNOFF_RELEASE exclude each other: record first, commit runs/signoff.csv, then release" >&2
  exit 2
fi
partitions="luteq_eq_wide luteq_eq_tall luteq_upd"
levels="$partitions luteq"

log_dir=${SIGNOFF_LOG_DIR:-build/signoff-all}
rm -rf "$log_dir"
mkdir -p "$log_dir"

record() {
  echo "$1" | tee -a "$log_dir/summary.txt"
}

run() {
  local key=$1
  shift
  local start=$(date +%s)
  if "$@" > "$log_dir/$key.log" 2>&1; then
    record "PASS  $key  $(( $(date +%s) - start )) s"
  else
    record "FAIL  $key  $(( $(date +%s) - start )) s, see $log_dir/$key.log"
  fi
}

# a level goes through the hold ECO only where its sign-off configuration reads the ECO's layout
eco_netlist() {
  if grep -q "build/pnr-eco/$1/" "signoff/$1.toml"; then
    echo "build/pnr-eco/$1/results/asap7/$1/base/6_final.v"
  fi
}

# layout, the partitions with their abstracts, then the top on them
# side by side on four cores each, as continuous integration builds them
partition_layout() {
  run "layout_$1" $make "final-$1" "abstract-$1" PNR_CORES=4
  if [ -n "$(eco_netlist "$1")" ]; then
    run "eco_$1" $make -f flow/eco.mk "eco-$1"
  fi
}
for level in $partitions; do
  partition_layout "$level" &
done
wait
run layout_luteq $make final-luteq PNR_CORES=8

# landing gates and equivalence of the last netlist
for level in $levels; do
  run "gates_$level" $make "gates-$level"
  netlist=$(eco_netlist "$level")
  run "equivalence_final_$level" $make "equiv-final-$level" ${netlist:+"FINAL_NETLIST_$level=$netlist"}
done

# sign-off, one whole run at a time
for level in $levels; do
  start=$(date +%s)
  $signoff run "signoff/$level.toml" -j "$signoff_threads" $record_flag $release_flag --out "build/signoff/$level" > "$log_dir/signoff_$level.log" 2>&1
  verdict=$(grep -E '^SIGNOFF ' "$log_dir/signoff_$level.log" | tail -n 1)
  verdict=${verdict:-no verdict}
  if [[ "$verdict" == "SIGNOFF PASS "* ]]; then
    record "PASS  signoff_$level  $(( $(date +%s) - start )) s, $verdict"
  else
    record "FAIL  signoff_$level  $(( $(date +%s) - start )) s, $verdict, see build/signoff/$level/report.json"
  fi
done

run own_checks $make own-checks
run handoff $make handoff

echo
cat "$log_dir/summary.txt"
passed=$(grep -c '^PASS' "$log_dir/summary.txt")
failed=$(grep -c '^FAIL' "$log_dir/summary.txt")
echo "sign-off: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
