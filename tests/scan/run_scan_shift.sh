#!/bin/bash
# Scan shift of the stitched netlist

set -u -o pipefail

usage() {
  cat <<'TEXT'
Usage: tests/scan/run_scan_shift.sh [--chains FILE] [--selftest[=CHAIN]] [NETLIST]

Simulates NETLIST (default build/melksham_attn/stitch.v) with scan_en high
and checks that every chain shifts a pseudo-random sequence from scan_in to
scan_out after exactly its length, with its inversion parity. The lengths
come from the chain list (default build/melksham_attn/scan_chains.txt), and
the parity from the inverters that a trace of the netlist finds on each
chain. It also checks that every macro enable stays low during the shift.
--selftest swaps the scan inputs of two flops of CHAIN (default 1) and
drives the first macro's write enable from scan_in[CHAIN] in a copy of the
netlist, and passes only when that chain and that macro fail and every
other chain and macro passes.
TEXT
}

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=""
chains=""
selftest=0
break_chain=1

while [ $# -gt 0 ]; do
  case "$1" in
    --chains) [ $# -ge 2 ] || { usage; exit 2; }; chains=$(realpath -m "$2"); shift ;;
    --selftest) selftest=1 ;;
    --selftest=*) selftest=1; break_chain=${1#--selftest=} ;;
    -h|--help) usage; exit 0 ;;
    -*) echo "unknown option $1"; usage; exit 2 ;;
    *) netlist=$(realpath -m "$1") ;;
  esac
  shift
done

cd "$root" || exit 2
netlist=${netlist:-build/melksham_attn/stitch.v}
chains=${chains:-build/melksham_attn/scan_chains.txt}

# Report every chain of the list as failed when nothing could be simulated
give_up() {
  echo "$1"
  local count=1
  [ -s "$chains" ] && count=$(awk '{print $1}' "$chains" | sort -u | wc -l)
  echo "0 passed, $count failed"
  exit 1
}

# Take the simulator's command line from the tool settings
simulator=${SIM_NETLIST:-$(make -s --no-print-directory -f tools/tools.mk --eval 'simulator: ; @echo $(SIM_NETLIST)' simulator)}
[ -n "$simulator" ] || give_up "no SIM_NETLIST in tools/tools.mk"

platform=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}
kit=$platform/verilog/stdcell
[ -d "$kit" ] || give_up "no cell models in $kit"
[ -s "$netlist" ] || give_up "no netlist $netlist"
[ -s "$chains" ] || give_up "no chain list $chains"

if [ $selftest -eq 1 ]; then
  work=build/scan_shift/selftest
else
  work=build/scan_shift/run
fi
case "$(realpath -m "$netlist")/" in
  "$(realpath -m "$work")"/*) give_up "the netlist must lie outside the work folder $work" ;;
esac
rm -rf "$work"
mkdir -p "$work"

# Copy the inputs first, because the flow can rewrite them during a run
cp "$netlist" "$work/source.v" && cp "$chains" "$work/chains.txt" || give_up "cannot copy the inputs to $work"
echo "netlist $netlist, chain list $chains, work folder $work"

# Trace the chains and write the cell wrappers
start=$EPOCHREALTIME
arguments=(--netlist "$work/source.v" --chains "$work/chains.txt" --kit "$kit" --macros macros --work "$work")
[ $selftest -eq 1 ] && arguments+=(--break-chain "$break_chain" --break-macro)
python3 tests/scan/scan_netlist.py "${arguments[@]}" || give_up "the netlist could not be prepared"
printf 'prepared in %.1f s\n' "$(echo "$EPOCHREALTIME - $start" | bc)"

# List the kit's models, the wrappers, the macros and the netlist
files=$work/files.f
ls "$kit"/asap7sc7p5t_*.v > "$files"
echo "$root/$work/cells.v" >> "$files"
ls "$root"/macros/*.v >> "$files"
echo "$root/$work/probes.v" >> "$files"
echo "$root/$work/netlist.v" >> "$files"
echo "$root/tests/scan/scan_shift_tb.sv" >> "$files"

# Shift every chain
log=$work/shift.log
echo "simulating (log $log)"
start=$EPOCHREALTIME
$simulator -f "$files" --top scan_shift_tb +chains="$root/$work/expected.txt" > "$log" 2>&1
status=$?
printf 'simulated in %.1f s, exit %d\n' "$(echo "$EPOCHREALTIME - $start" | bc)" $status

finished=0
if grep -q '^SHIFT FAIL' "$log" || { [ $status -eq 0 ] && grep -qx 'SHIFT PASS' "$log"; }; then
  finished=1
else
  echo "the simulation ended without a verdict:"
  tail -n 12 "$log" | sed 's/^/    /'
fi

# Judge each chain by its trace and its shift
passed=0
failed=0
while read -r chain length parity; do
  trace=$(awk -v chain="$chain" '$1 == chain { $1 = ""; print substr($0, 2) }' "$work/trace.txt")
  result=$(grep -m 1 "^CHAIN $chain \(PASS\|FAIL\)" "$log")
  notes=$(grep "^CHAIN $chain the " "$log" | sed "s/^CHAIN $chain //")
  if [ $finished -eq 0 ] || [ -z "$result" ]; then
    verdict=FAIL
    detail="not simulated"
  elif [[ $result == "CHAIN $chain PASS"* ]] && [[ $trace == agrees* ]]; then
    verdict=PASS
    detail=${result#CHAIN $chain PASS }
  elif [[ $result == "CHAIN $chain PASS"* ]]; then
    verdict=FAIL
    detail="the shift passed, but the netlist does not hold the listed chain"
  else
    verdict=FAIL
    detail=${result#CHAIN $chain FAIL }
  fi

  if [ $selftest -eq 1 ] && [ "$chain" = "$break_chain" ]; then
    if [ $finished -eq 1 ] && [[ $result == "CHAIN $chain FAIL"* ]]; then
      printf 'PASS  chain %2s failed as it must: %s\n' "$chain" "${result#CHAIN $chain FAIL }"
      passed=$((passed + 1))
    else
      printf 'FAIL  chain %2s was broken but did not fail in simulation: %s\n' "$chain" "$detail"
      failed=$((failed + 1))
    fi
  else
    printf '%s  chain %2s  %s\n' "$verdict" "$chain" "$detail"
    [ $verdict = PASS ] && passed=$((passed + 1)) || failed=$((failed + 1))
  fi
  if [ "$verdict" = FAIL ]; then
    echo "      trace: $trace"
    [ -n "$notes" ] && echo "      shift: $notes"
  fi
done < "$work/expected.txt"

# Judge each macro by its enable probe
victim=""
[ $selftest -eq 1 ] && victim=$(head -n 1 "$work/macros.txt" | awk '{print $1}')
while read -r name cell; do
  result=$(grep -F "$name" "$log" | grep "^MACRO .* \\(PASS\\|FAIL\\) " | head -n 1)
  if [ -n "$victim" ] && [ "$name" = "$victim" ]; then
    if [ $finished -eq 1 ] && [[ $result == *" FAIL "* ]]; then
      printf 'PASS  macro %s failed as it must: %s\n' "$name" "${result#* FAIL }"
      passed=$((passed + 1))
    else
      printf 'FAIL  macro %s was given a toggling write enable but did not fail: %s\n' "$name" "${result:-no probe result}"
      failed=$((failed + 1))
    fi
  elif [ $finished -eq 1 ] && [[ $result == *" PASS "* ]]; then
    printf 'PASS  macro %s  %s\n' "$name" "${result#* PASS }"
    passed=$((passed + 1))
  else
    printf 'FAIL  macro %s  %s\n' "$name" "${result:-no probe result}"
    grep -F "$name" "$log" | grep -v ' \(PASS\|FAIL\) ' | head -n 3 | sed 's/^/      /'
    failed=$((failed + 1))
  fi
done < "$work/macros.txt"
[ -s "$work/macros.txt" ] || { echo "FAIL  no macro found in the netlist"; failed=$((failed + 1)); }

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
