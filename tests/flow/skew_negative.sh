#!/bin/bash
# usage: make test-skew (PNR_RUN runs a layout script; SKEW_CORNERS, SKEW_ALLOWANCE and SKEW_SPEF_DIR as
# for check-skew, the last from a whole sign-off run). The skew check must pass on the routed design and
# fail once the buffers that delay the cfg_clk tree are taken out of it, with the same parasitics.
set -u
root=$(pwd)
scratch=$root/$BUILD/tests/skew
rm -rf "$scratch"
mkdir -p "$scratch"

cat > "$scratch/unbalance.tcl" <<'TCL'
read_db $::env(BUILD)/route/route.odb
set block [ord::get_db_block]
set port_net [[$block findBTerm cfg_clk] getNet]
set removed 0
foreach inst [$block getInsts] {
  if {![string match clock_delay_* [$inst getName]]} {
    continue
  }
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $port_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  incr removed
}
puts "unbalance: $removed buffers taken out"
write_def $::env(SKEW_SCRATCH)/unbalanced.def
TCL

SKEW_SCRATCH=$scratch $PNR_RUN "$scratch/unbalance.tcl" > "$scratch/unbalance.log" 2>&1 || {
  tail "$scratch/unbalance.log"
  echo "FAIL: no unbalanced copy of the routed design"
  exit 1
}

status=0
for case in balanced unbalanced; do
  def=$BUILD/route/route.def
  [ $case = unbalanced ] && def=$scratch/unbalanced.def
  SKEW_DEF=$def openroad -no_init -exit scripts/check_skew.tcl > "$scratch/$case.log" 2>&1
  result=$?
  grep -E '^(ss|tt|ff)_|^SKEW' "$scratch/$case.log"
  if [ $case = balanced ] && [ $result -ne 0 ]; then
    echo "FAIL: the skew check fails on the routed design; see $scratch/$case.log"
    status=1
  elif [ $case = unbalanced ] && { [ $result -eq 0 ] || ! grep -q 'further apart than' "$scratch/$case.log"; }; then
    echo "FAIL: the skew check passes the unbalanced tree; see $scratch/$case.log"
    status=1
  else
    echo "pass: $case"
  fi
done
exit $status
