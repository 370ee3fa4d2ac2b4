#!/bin/bash
# usage: tests/xcheck/run.sh [BUILD]
# SIMULATE_COMMAND may hold the simulator's command for the top xcheck_tb; without it the command is taken
# from the project's tool settings. RTL_DIR may name a folder that stands in for rtl/, and CASE the stem of
# the frame's files. Exits non-zero unless the bench ends with XCHECK PASS.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${1:-$root/build/dft/xcheck}")
rtl=$(realpath -m "${RTL_DIR:-$root/rtl}")
case_stem=${CASE:-tests/cases/single}
mkdir -p "$build"
rm -f "$build/xcheck.log"

files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
  echo "XCHECK FAIL: no file list"
  exit 1
}
sources=()
for file in $files; do
  sources+=("$rtl/${file#rtl/}")
done
for file in "${sources[@]}" "$root"/tb/models/*.v "$root"/tests/models/*.v "$root/$case_stem.in.hex" "$root/$case_stem.out.hex" "$root/$case_stem.cfg.hex"; do
  if [ ! -f "$file" ]; then
    echo "XCHECK FAIL: no file $file"
    exit 1
  fi
done
simulate=${SIMULATE_COMMAND:-$(make -s -C "$root" -f tools/tools.mk --eval 'command: ; @echo $(call SIMULATE,xcheck_tb,1)' command)}
if [ -z "$simulate" ]; then
  echo "XCHECK FAIL: no simulator command"
  exit 1
fi

(cd "$root" && timeout 300 $simulate "${sources[@]}" tb/models/*.v tests/models/*.v tests/xcheck/xcheck_tb.sv +case="$case_stem") \
  > "$build/xcheck.log" 2>&1
status=$?
grep -E '^(X at|ERROR|resets|cycle)' "$build/xcheck.log"
verdict=$(grep -E '^XCHECK (PASS|FAIL)$' "$build/xcheck.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$verdict" != "XCHECK PASS" ]; then
  tail -n 5 "$build/xcheck.log"
  echo "XCHECK FAIL (exit $status, ${verdict:-no verdict}), see $build/xcheck.log"
  exit 1
fi
echo "XCHECK PASS"
