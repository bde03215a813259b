#!/bin/bash
# Four-state runs of the top-level testbench

set -u -o pipefail

usage() {
  cat <<'TEXT'
Usage: tests/run_fourstate.sh [--selftest] [NAME ...]

Runs the RTL and the top-level testbench in the four-state simulator on the
cases tests/cases/NAME.txt (default first_group and reset_core), under
build/fourstate/. --selftest instead runs the cases on copies of the RTL in
which one register behind a control output (tc_in_ready_q, out_valid_q,
port_ready_q) has lost its reset, and passes only when the bench fails each
run on an unknown control output. The copy without the reset of
out_valid_q is missed: the bench drives tc_out_ready high from the start,
and while the synchronized reset is still unknown the register takes its
else branch and clears in the first cycle, so tc_out_valid is never unknown.
TEXT
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2

build=build/fourstate
period_ns=1.176
selftest=0
names=()

for argument in "$@"; do
  case "$argument" in
    --selftest) selftest=1 ;;
    -h|--help) usage; exit 0 ;;
    -*) echo "unknown option $argument"; usage; exit 2 ;;
    *) names+=("$argument") ;;
  esac
done
[ ${#names[@]} -eq 0 ] && names=(first_group reset_core)

# Take the simulator's command line from the tool settings
simulator=${SIM_FOURSTATE:-$(make -s --no-print-directory -f tools/tools.mk --eval 'simulator: ; @echo $(SIM_FOURSTATE)' simulator)}
if [ -z "$simulator" ]; then
  echo "no SIM_FOURSTATE in tools/tools.mk"
  echo "0 passed, ${#names[@]} failed"
  exit 1
fi

# List the sources of an RTL folder, the package first
list_sources() {
  local folder=$1 files=$2
  echo "$folder/attn_pkg.sv" > "$files"
  for file in "$folder"/*.sv; do
    [ "$file" = "$folder/attn_pkg.sv" ] || echo "$file" >> "$files"
  done
  ls macros/*.v tb/*.sv >> "$files"
}

# Run one case from the project root, where the bench finds its case file
run_case() {
  local name=$1 files=$2 log=$3
  local begin=$EPOCHREALTIME
  $simulator -f "$files" --top melksham_attn_tb +test="$name" +period_ns=$period_ns > "$log" 2>&1
  local status=$?
  seconds=$(echo "$EPOCHREALTIME - $begin" | bc)
  if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  error=$(grep -m 1 '] ERROR ' "$log")
}

passed=0
failed=0
total=$EPOCHREALTIME
mkdir -p "$build"
cases=()
for name in "${names[@]}"; do
  if [ -f "tests/cases/$name.txt" ]; then
    cases+=("$name")
  else
    echo "FAIL  $name  (no tests/cases/$name.txt)"
    failed=$((failed + 1))
  fi
done

if [ $selftest -eq 0 ]; then
  list_sources rtl "$build/files.f"
  for name in "${cases[@]}"; do
    log=$build/$name.log
    run_case "$name" "$build/files.f" "$log"
    printf '%s  %-16s %6.2f s  %s\n' "$verdict" "$name" "$seconds" "$log"
    if [ $verdict = PASS ]; then
      passed=$((passed + 1))
    else
      grep -A 12 -m 1 '] ERROR ' "$log" | sed 's/^/    /'
      [ -z "$error" ] && tail -n 8 "$log" | sed 's/^/    /'
      failed=$((failed + 1))
    fi
  done
else
  for mutant in melksham_attn:tc_in_ready_q attn_result:out_valid_q attn_noc_port:port_ready_q; do
    module=${mutant%%:*}
    register=${mutant#*:}
    folder=$build/selftest/$register
    rm -rf "$folder"
    mkdir -p "$folder/rtl"
    cp rtl/*.sv "$folder/rtl/"

    # Drop the first assignment of 0 to the register, which is its reset
    awk -v register="$register" '!done && $1 == register && $2 == "<=" && $3 == "1'"'"'b0;" { done = 1; next } { print }' \
      "rtl/$module.sv" > "$folder/rtl/$module.sv"
    removed=$(diff "rtl/$module.sv" "$folder/rtl/$module.sv" | grep '^<')
    if [ "$(echo "$removed" | grep -c .)" -ne 1 ]; then
      echo "FAIL  $register  no reset found in rtl/$module.sv"
      failed=$((failed + 1))
      continue
    fi
    echo "$register: copy of the RTL in $folder/rtl without line '$(echo ${removed#<})' of $module.sv"

    list_sources "$folder/rtl" "$folder/files.f"
    for name in "${cases[@]}"; do
      log=$folder/$name.log
      run_case "$name" "$folder/files.f" "$log"
      if [ $verdict = FAIL ] && grep -q '] ERROR .*unknown' "$log"; then
        printf 'PASS  %-14s %-16s %6.2f s  bench failed as it must: %s\n' "$register" "$name" "$seconds" "$error"
        passed=$((passed + 1))
      else
        printf 'FAIL  %-14s %-16s %6.2f s  bench gave %s without an unknown output, see %s\n' "$register" "$name" "$seconds" "$verdict" "$log"
        [ -n "$error" ] && echo "    $error"
        failed=$((failed + 1))
      fi
    done
  done
fi
printf 'all runs %.1f s\n' "$(echo "$EPOCHREALTIME - $total" | bc)"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
