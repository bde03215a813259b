#!/bin/bash
# Top-level testbench runner

set -u -o pipefail

usage() {
  cat <<'TEXT'
Usage: tests/run_bench.sh [--rtl DIR] [--cases DIR] [--build DIR] [--selftest] [NAME ...]

Builds the top-level testbench with Verilator under build/bench/ and runs
the cases tests/cases/NAME.txt (all of them when no NAME is given).
--rtl builds from the RTL in DIR instead of rtl/, --cases runs the cases
in DIR instead of tests/cases/, and --build puts the build and the logs
in DIR instead of build/bench/. Give each RTL folder its own build folder.
--selftest instead runs one case (NAME, default first_group), which must
pass, and then two spoiled copies of it, one with a bit flipped in its
first expected beat and one without its last expected beat. It also runs
config_packets, which must pass, and a copy whose PICK_T count is one
higher. It passes when the bench fails the three copies for those reasons.
TEXT
}

caller=$PWD
root=$(cd "$(dirname "$0")/.." && pwd)

build=build/bench
rtl=rtl
cases=tests/cases
period_ns=1.176
selftest=0
names=()

# Take folder options relative to the caller's directory
absolute() {
  case "$1" in
    /*) echo "$1" ;;
    *) echo "$caller/$1" ;;
  esac
}

while [ $# -gt 0 ]; do
  case "$1" in
    --selftest) selftest=1 ;;
    --rtl|--cases|--build)
      if [ $# -lt 2 ]; then
        echo "$1 needs a folder"; usage; exit 2
      fi
      declare "${1#--}=$(absolute "$2")"
      shift ;;
    -h|--help) usage; exit 0 ;;
    -*) echo "unknown option $1"; usage; exit 2 ;;
    *) names+=("$1") ;;
  esac
  shift
done

cd "$root" || exit 2
binary=$build/obj/melksham_attn_tb
case "$binary" in
  /*) binary_path=$binary ;;
  *) binary_path=$root/$binary ;;
esac

for folder in "$rtl" "$cases"; do
  if [ ! -d "$folder" ]; then
    echo "no folder $folder"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
if [ ! -f "$rtl/attn_pkg.sv" ]; then
  echo "no attn_pkg.sv in $rtl"
  echo "0 passed, 1 failed"
  exit 1
fi

# The bench opens tests/cases/NAME.txt from its working directory, so
# another case folder is run from a root folder that links it there.
mkdir -p "$build"
if [ "$(cd "$cases" && pwd)" = "$root/tests/cases" ]; then
  case_root=.
else
  case_root=$build/root
  mkdir -p "$case_root/tests"
  ln -sfn "$(cd "$cases" && pwd)" "$case_root/tests/cases"
fi

# Build the bench once
files=("$rtl/attn_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/attn_pkg.sv" ] || files+=("$file")
done
files+=(macros/*.v tb/*.sv)
echo "RTL from $rtl, cases from $cases"

echo "building the testbench in $build/obj (log $build/verilator.log)"
start=$EPOCHREALTIME
if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
     --top-module melksham_attn_tb --Mdir "$build/obj" -o melksham_attn_tb \
     "${files[@]}" > "$build/verilator.log" 2>&1; then
  grep -m 20 '%Error' "$build/verilator.log"
  echo "build failed"
  echo "0 passed, 1 failed"
  exit 1
fi
printf 'built in %.1f s\n' "$(echo "$EPOCHREALTIME - $start" | bc)"

passed=0
failed=0

# Run one case from a root folder, leaving its verdict in $verdict
run_case() {
  local name=$1 folder=$2 log=$3
  local begin=$EPOCHREALTIME
  (cd "$folder" && "$binary_path" +test="$name" +period_ns=$period_ns) > "$log" 2>&1
  local status=$?
  seconds=$(echo "$EPOCHREALTIME - $begin" | bc)

  # Skip the simulator's own closing report, whose lines start with "- "
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi
}

# Show the first error of a failed run
show_error() {
  grep -v '^- ' "$1" | sed -n '/ERROR/,$p' | head -n 16 | sed 's/^/    /'
}

if [ $selftest -eq 0 ]; then
  if [ ${#names[@]} -eq 0 ]; then
    for file in "$cases"/*.txt; do
      [ -e "$file" ] && names+=("$(basename "$file" .txt)")
    done
  fi
  if [ ${#names[@]} -eq 0 ]; then
    echo "no case files in $cases"
    echo "0 passed, 1 failed"
    exit 1
  fi

  total=$EPOCHREALTIME
  for name in "${names[@]}"; do
    log=$build/$name.log
    if [ ! -f "$cases/$name.txt" ]; then
      echo "FAIL  $name  (no $cases/$name.txt)"
      failed=$((failed + 1))
      continue
    fi
    run_case "$name" "$case_root" "$log"
    printf '%s  %-16s %6.2f s  %s\n' "$verdict" "$name" "$seconds" "$log"
    if [ $verdict = PASS ]; then
      passed=$((passed + 1))
    else
      show_error "$log"
      failed=$((failed + 1))
    fi
  done
  printf 'all runs %.1f s\n' "$(echo "$EPOCHREALTIME - $total" | bc)"
else
  base=${names[0]:-first_group}
  if [ ! -f "$cases/$base.txt" ]; then
    echo "no $cases/$base.txt to spoil"
    echo "0 passed, 1 failed"
    exit 1
  fi

  # Spoil copies of the case in a root folder of their own
  folder=$build/selftest
  mkdir -p "$folder/tests/cases"
  flipped=${base}_flipped
  dropped=${base}_dropped

  # Flip bit 0 of the first expected beat in every alternative
  awk '
    !done && $1 == "E" {
      for (i = 2; i <= NF; i++) {
        digit = index("0123456789abcdef", tolower(substr($i, length($i), 1))) - 1
        digit = (digit % 2 == 0) ? digit + 1 : digit - 1
        $i = substr($i, 1, length($i) - 1) substr("0123456789abcdef", digit + 1, 1)
      }
      done = 1
    }
    { print }' "$cases/$base.txt" > "$folder/tests/cases/$flipped.txt"

  # Drop the last expected beat
  last_line=$(grep -n '^E ' "$cases/$base.txt" | tail -n 1 | cut -d: -f1)
  sed "${last_line}d" "$cases/$base.txt" > "$folder/tests/cases/$dropped.txt"

  # Name the alternative of one payload beat fewer at the cut packet's reset
  cut_case=config_packets
  picked=${cut_case}_picked
  if [ ! -f "$cases/$cut_case.txt" ]; then
    echo "no $cases/$cut_case.txt, which the self-test needs"
    echo "0 passed, 1 failed"
    exit 1
  fi
  awk '!done && $1 == "PICK_T" { $2 = $2 + 1; done = 1 } { print }' \
    "$cases/$cut_case.txt" > "$folder/tests/cases/$picked.txt"
  if cmp -s "$cases/$cut_case.txt" "$folder/tests/cases/$picked.txt"; then
    echo "no PICK_T line in $cases/$cut_case.txt to spoil"
    echo "0 passed, 1 failed"
    exit 1
  fi

  # The spoiled copies prove something only when the cases themselves pass
  for unspoiled in "$base" "$cut_case"; do
    run_case "$unspoiled" "$case_root" "$build/$unspoiled.log"
    printf '%s  %-24s %6.2f s  unspoiled case\n' "$verdict" "$unspoiled" "$seconds"
    if [ $verdict = FAIL ]; then
      show_error "$build/$unspoiled.log"
      echo "the self-test needs cases that pass"
      echo "0 passed, 1 failed"
      exit 1
    fi
  done

  for spoiled in "$flipped:matches no live alternative" "$dropped:unexpected tc_out beat" \
                 "$picked:matches no live alternative"; do
    name=${spoiled%%:*}
    message=${spoiled#*:}
    log=$build/selftest/$name.log
    run_case "$name" "$folder" "$log"
    if [ $verdict = FAIL ] && grep -q "$message" "$log"; then
      printf 'PASS  %-24s bench failed as it must (%s)\n' "$name" "$message"
      passed=$((passed + 1))
    else
      printf 'FAIL  %-24s bench gave %s without "%s", see %s\n' "$name" "$verdict" "$message" "$log"
      show_error "$log"
      failed=$((failed + 1))
    fi
  done
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
