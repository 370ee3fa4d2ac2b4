#!/bin/bash
# usage: make test-views (after make views; PNR_RUN is the command that runs a layout script)
# The views' check step on a copy of the base views whose fast functional model is the slow one
# under the fast corner's name, as a session with several corners loaded could write it: the
# check must fail on the corners' order.
set -u
root=$(pwd)
views=$root/$BUILD/views_base
scratch=$root/$BUILD/tests/views_negative
rm -rf "$scratch"
mkdir -p "$scratch/check"
for file in "$views"/*.lef "$views"/*.sdc "$views"/*.lib; do
  [ -f "$file" ] || { echo "FAIL: no views in $views; run make views first"; exit 1; }
  cp "$file" "$scratch/"
done
slow=$scratch/${DESIGN}_func_ss_100C_1v60.lib
fast=$scratch/${DESIGN}_func_ff_n40C_1v95.lib
sed -e "s/${DESIGN}_func_ss_100C_1v60/${DESIGN}_func_ff_n40C_1v95/g" "$slow" > "$fast"
HANDOFF_DB=$root/$BUILD/route/route.odb HANDOFF_PERIOD=$(cat "$views/period") HANDOFF_DIR=$scratch HANDOFF_STEP=check \
  $PNR_RUN flow/views.tcl > "$scratch/check.log" 2>&1
status=$?
pattern="not rising from the fast corner"
if [ $status -ne 0 ] && grep -q "$pattern" "$scratch/check.log"; then
  echo "pass: views check on a fast model with the slow delays fails with '$pattern'"
else
  echo "FAIL: views check on a fast model with the slow delays (exit $status) did not fail with '$pattern'; see $scratch/check.log"
  exit 1
fi
