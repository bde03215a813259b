#!/usr/bin/env bash
# Continuous integration checks
set -u -o pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count its verdict
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Require a sign-off verdict other than FAIL or ERROR
signoff_step() {
  local out=$1
  shift
  signoff run signoff/melksham_attn.toml --out "$out" "$@" 2>&1 | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && ! tail -1 "$out.log" | grep -q "SIGNOFF FAIL\|SIGNOFF ERROR"
}

mkdir -p build/ci

# Reference model and its cases
step model python3 model/test_model.py
step cases python3 model/gen_cases.py --check

# Testbench must fail on spoiled input
step bench-selftest tests/run_bench.sh --selftest

# ECO revision: its cases match the generator and pass on the patched RTL
step eco-cases python3 model/gen_cases.py --eco --check
step eco-bench make eco-bench

# Sign-off of the sources: lock, design, bench, coverage and mutants
step signoff-function signoff_step build/ci/function --only lock,design,bench,coverage,mutants

# Layout through global placement and scan stitching, with its checks
step flow make ci-flow
step floorplan-check-fails make check-floorplan-fails

# Scan shift of the stitched netlist, and its failure on a broken chain and macro enable
step scan-shift make scan-shift
step scan-shift-fails make scan-shift-fails

# Equivalence of the stitched netlist with the RTL
step equivalence make equivalence

# Constraints and taps of the placed design
step signoff-early signoff_step build/ci/early --early build/melksham_attn/stitch.def

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
