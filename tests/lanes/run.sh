#!/bin/sh
# BUILD, CASE and JOBS may be set in the environment; the exit status is non-zero if any lane count fails
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/lanes}
case_name=${CASE:-single}
jobs=${JOBS:-2}
files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models=$(ls "$root"/tb/models/*.v "$root"/tests/models/*.v)
failed=0

for lanes in 3 4 5 6; do
  dir=$build/lanes_$lanes
  mkdir -p "$dir"
  if ! (cd "$root" && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$jobs" \
        --top-module lanes_tb -GLANES=$lanes -Mdir "$dir" -o sim $files $models tests/lanes/lanes_tb.sv) \
        > "$dir/build.log" 2>&1; then
    echo "LANES $lanes: build failed, see $dir/build.log"
    failed=1
    continue
  fi
  (cd "$root" && timeout 120 "$dir/sim" +case=$case_name) > "$dir/run.log" 2>&1
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$dir/run.log" | tail -n 1)
  echo "LANES $lanes: ${verdict:-no verdict} ($(grep -m 1 -E '^ERROR|^done' "$dir/run.log"))"
  if [ "$verdict" != "BENCH PASS" ]; then
    failed=1
  fi
done

exit $failed
