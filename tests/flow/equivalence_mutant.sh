#!/bin/bash
# usage: make test-equivalence
set -u
folder=$BUILD/equivalence_mutant
mkdir -p "$folder"

# one nand2 of the register block becomes a nor2
sed '0,/sky130_fd_sc_hd__nand2_1 \\u_regs\./s//sky130_fd_sc_hd__nor2_1 \\u_regs./' \
  "$BUILD/place/$DESIGN.v" > "$folder/$DESIGN.v"
if cmp -s "$BUILD/place/$DESIGN.v" "$folder/$DESIGN.v"; then
  echo "FAIL: no gate to change"
  exit 1
fi
tools/equivalence.sh "$folder/$DESIGN.v" "$BUILD/synth/stages" "$folder/check"
status=$?
if [ $status -eq 1 ]; then
  echo "pass: the changed netlist is not equivalent"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "FAIL: the changed netlist gave exit $status, not 1"
echo "0 passed, 1 failed"
exit 1
