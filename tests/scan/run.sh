#!/bin/bash
# usage: tests/scan/run.sh NETLIST [BUILD]
# SIMULATE_COMMAND may hold the simulator's command for the top scan_shift_tb; without it the command is
# taken from the project's tool settings. PDK_ROOT and MARGIN may be set, and LENGTHS may name a file of
# chain lengths to simulate against in place of the extracted one. Exits non-zero unless the chains are
# whole and every one shifts.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -lt 1 ]; then
  echo "usage: $0 NETLIST [BUILD]"
  exit 2
fi
netlist=$(realpath "$1")
build=$(realpath -m "${2:-$root/build/dft/scan}")
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
margin=${MARGIN:-64}
mkdir -p "$build"
rm -f "$build/lengths.txt" "$build/order.txt" "$build/shift.log"
lengths=$build/lengths.txt

for file in "$netlist" "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" "$root"/tb/models/sky130_sram_*.v; do
  if [ ! -f "$file" ]; then
    echo "SCAN FAIL: no file $file"
    exit 1
  fi
done
simulate=${SIMULATE_COMMAND:-$(make -s -C "$root" -f tools/tools.mk --eval 'command: ; @echo $(call SIMULATE,scan_shift_tb,1)' command)}
if [ -z "$simulate" ]; then
  echo "SCAN FAIL: no simulator command"
  exit 1
fi

# chains; spare cells stand on none
spare_prefix=$(sed -n 's/^set spare_prefix //p' "$root/flow/settings.tcl")
if [ -z "$spare_prefix" ]; then
  echo "SCAN FAIL: no spare_prefix in flow/settings.tcl"
  exit 1
fi
if [ -n "${LENGTHS:-}" ]; then
  lengths=$(realpath "$LENGTHS")
  echo "chain lengths from $lengths"
elif ! python3 "$root/scripts/scan_chains.py" "$netlist" --lengths "$build/lengths.txt" --order "$build/order.txt" \
    --spare-prefix "$spare_prefix" > "$build/chains.log" 2>&1; then
  cat "$build/chains.log"
  echo "SCAN FAIL: chain extraction, see $build/chains.log"
  exit 1
else
  cat "$build/chains.log"
fi

# shift
# Flops take a unit delay from clock to output, so that a clock tree of zero-delay buffers cannot race
# the data on the scan path.
(cd "$root" && timeout 600 $simulate +nospecify -DFUNCTIONAL '-DUNIT_DELAY=#1' \
  "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" tb/models/sky130_sram_*.v "$netlist" tests/scan/scan_shift_tb.sv \
  +chains="$lengths" +margin="$margin") > "$build/shift.log" 2>&1
status=$?
grep -E '^(chain |ERROR)' "$build/shift.log"
verdict=$(grep -E '^SCAN (PASS|FAIL)$' "$build/shift.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$verdict" != "SCAN PASS" ]; then
  tail -n 5 "$build/shift.log"
  echo "SCAN FAIL: shift simulation (exit $status, ${verdict:-no verdict}), see $build/shift.log"
  exit 1
fi
echo "SCAN PASS"
