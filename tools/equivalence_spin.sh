#!/bin/sh
# usage: tools/equivalence_spin.sh REFERENCE_NETLIST NETLIST FOLDER
# Proves two synthesized netlists equal from a reset of both domains, taking each library clock gate
# as the enable of the flops behind it; used for the RTL of an earlier revision against the current
# one. Registers are not paired one to one: a register that the new RTL moves behind a gate loads
# while its block's reset is held, where the old one held, and only the reset gives them the same
# state.
# The checker refuses paths through links and inputs in its working folder, so it runs in the
# folder's real path with the inputs one folder below.
set -e
reference=$1
netlist=$2
folder=$3

rm -rf "$folder"
mkdir -p "$folder/in"
work=$(cd "$folder" && pwd -P)
cp "$reference" "$work/in/reference.v"
cp "$netlist" "$work/in/netlist.v"

quote() {
  printf "'%s'" "$(readlink -f "$1")"
}
{
  echo "input_paths: ['in/reference.v', 'in/netlist.v']"
  echo "verilog_design1_top: '$DESIGN'"
  echo "verilog_design2_top: '$DESIGN'"
  printf "liberty_files: ["
  first=1
  for lib in $STD_LIB $MACRO_LIBS; do
    [ $first = 1 ] || printf ", "
    quote "$lib"
    first=0
  done
  echo "]"
  echo "mode: replace"
  echo "clock: ['clk', 'cfg_clk']"
  echo "constants: {scan_en: 0}"
  echo "reset: {rst_n: 0, cfg_rst_n: 0}"
  echo "reset_cycles: 4"
  echo "clock_gates: as_enables"
  echo "control_rule: off"
  echo "threads: $THREADS"
  echo "budget_wall_s: ${EQUIVALENCE_BUDGET:-1800}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > result.txt 2>&1 && status=0 || status=$?
tail -3 result.txt
exit $status
