#!/usr/bin/env bash
# Builds every level to GDS, signs each off and collects the hand-off views.
# Every step runs even after another has failed, and the run fails if any step did.
set -u
cd "$(dirname "$0")/.."

make=${SIGNOFF_MAKE:-make}
signoff=${SIGNOFF:-signoff}
threads=${THREADS:-4}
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
for level in $partitions; do
  run "layout_$level" $make "final-$level" "abstract-$level"
  if [ -n "$(eco_netlist "$level")" ]; then
    run "eco_$level" $make -f flow/eco.mk "eco-$level"
  fi
done
run layout_luteq $make final-luteq

# landing gates and equivalence of the last netlist
for level in $levels; do
  run "gates_$level" $make "gates-$level"
  netlist=$(eco_netlist "$level")
  run "equivalence_final_$level" $make "equiv-final-$level" ${netlist:+"FINAL_NETLIST_$level=$netlist"}
done

# sign-off, one whole run at a time
for level in $levels; do
  start=$(date +%s)
  $signoff run "signoff/$level.toml" -j "$threads" --out "build/signoff/$level" > "$log_dir/signoff_$level.log" 2>&1
  verdict=$(grep -E '^SIGNOFF ' "$log_dir/signoff_$level.log" | tail -n 1)
  verdict=${verdict:-no verdict}
  if [ "$verdict" = "SIGNOFF PASS" ]; then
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
