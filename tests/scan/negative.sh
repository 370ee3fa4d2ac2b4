#!/bin/bash
# usage: tests/scan/negative.sh NETLIST [BUILD]
# Runs the scan check on broken copies of a stitched netlist and on wrong chain lengths; each must fail
# with its own message, and the unbroken netlist must pass.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -lt 1 ]; then
  echo "usage: $0 NETLIST [BUILD]"
  exit 2
fi
netlist=$(realpath "$1")
build=$(realpath -m "${2:-$root/build/dft/scan_negative}")
rm -rf "$build"
mkdir -p "$build/netlists"
passed=0
failed=0

expect() {
  local name=$1 pattern=$2 status=$3 log=$4
  if [ "$status" -ne 0 ] && grep -q -E -- "$pattern" "$log"; then
    echo "pass: $name fails with '$pattern'"
    passed=$((passed + 1))
  else
    echo "FAIL: $name (exit $status) did not fail with '$pattern'; see $log"
    failed=$((failed + 1))
  fi
}

# the unbroken netlist, whose chain order places the faults
"$root/tests/scan/run.sh" "$netlist" "$build/clean" > "$build/clean.log" 2>&1
status=$?
if [ $status -eq 0 ] && grep -q '^SCAN PASS$' "$build/clean.log"; then
  echo "pass: the unbroken netlist passes"
  passed=$((passed + 1))
else
  echo "FAIL: the unbroken netlist fails; see $build/clean.log"
  echo "$passed passed, 1 failed"
  exit 1
fi
cp "$build/clean/lengths.txt" "$build/lengths.txt"
if ! python3 "$root/tests/scan/break_netlist.py" "$netlist" "$build/clean/order.txt" "$build/netlists"; then
  echo "FAIL: broken netlists not written"
  echo "$passed passed, 1 failed"
  exit 1
fi

# extraction
extraction_case() {
  local name=$1 pattern=$2
  "$root/tests/scan/run.sh" "$build/netlists/$name.v" "$build/$name" > "$build/$name.log" 2>&1
  expect "extraction $name" "$pattern" $? "$build/$name.log"
}

extraction_case cut "chain 3: .* reaches no scan input and no scan_out"
extraction_case crossing "chain 14 crosses domains cfg_clk and clk"
extraction_case enable "pin SCE is driven from the constant 1'b0"
extraction_case truncated "FAIL reading"

# shift, against lengths given
shift_case() {
  local name=$1 source=$2 pattern=$3 edit=$4
  awk "$edit" "$build/lengths.txt" > "$build/lengths_$name.txt"
  LENGTHS=$build/lengths_$name.txt "$root/tests/scan/run.sh" "$source" "$build/shift_$name" > "$build/shift_$name.log" 2>&1
  expect "shift $name" "$pattern" $? "$build/shift_$name.log"
}

shift_case cut "$build/netlists/cut.v" "ERROR: chain 3 cycle" '{print}'
shift_case longer "$netlist" "ERROR: chain 5 cycle" '$1 == 5 {$2 += 1} {print}'
shift_case inverted "$netlist" "ERROR: chain 0 cycle" '$1 == 0 {$3 = 1 - $3} {print}'
shift_case missing "$netlist" "has no length for chain 9" '$1 != 9'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
