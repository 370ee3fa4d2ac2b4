#!/bin/sh
# usage: tools/mutant_equivalence.sh FOLDER 'SED CHANGE'
# Proves the ingest equal to a copy of it with the sed change applied, from a reset of the core
# domain, in mode replace: each power-up of the copy must act as one of the RTL. Registers without
# a reset start free. The ingest's inputs from the rest of the core are free too, so a proof here
# holds inside the whole design.
# The checker refuses paths through links and inputs in its working folder, so it runs in the
# folder's real path with the inputs one folder below.
set -e
folder=$1
change=$2

rm -rf "$folder"
mkdir -p "$folder/in" "$folder/src"
work=$(cd "$folder" && pwd -P)

# changed copy; a change that matches nothing is an error, not a proof
sed "$change" rtl/mde_ingest.sv > "$work/src/mde_ingest.sv"
if cmp -s rtl/mde_ingest.sv "$work/src/mde_ingest.sv"; then
  echo "MUTANT EQUIVALENCE ERROR: the change '$change' leaves rtl/mde_ingest.sv as it is"
  exit 1
fi
diff rtl/mde_ingest.sv "$work/src/mde_ingest.sv" > "$work/change.diff" || true

# both synthesized alike, every register kept
for side in reference mutant; do
  source=rtl/mde_ingest.sv
  [ $side = mutant ] && source="$work/src/mde_ingest.sv"
  gatesyn --top mde_ingest --lib "$STD_LIB" --registers keep --same-polarity --threads "$THREADS" \
    -o "$work/in/$side.v" rtl/mde_pkg.sv rtl/mde_clock_gate.sv "$source" > "$work/$side.log" 2>&1 || {
    tail -20 "$work/$side.log"
    echo "MUTANT EQUIVALENCE ERROR: synthesis of the $side failed"
    exit 1
  }
done

{
  echo "input_paths: ['in/reference.v', 'in/mutant.v']"
  echo "verilog_design1_top: 'mde_ingest'"
  echo "verilog_design2_top: 'mde_ingest'"
  echo "liberty_files: ['$(readlink -f "$STD_LIB")']"
  echo "mode: replace"
  echo "unset_registers: fixed"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "reset: {rst_n: 0}"
  echo "reset_cycles: 4"
  echo "clock_gates: as_enables"
  echo "control_rule: off"
  echo "threads: $THREADS"
  echo "budget_wall_s: ${EQUIVALENCE_BUDGET:-900}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > result.txt 2>&1 && status=0 || status=$?
tail -3 result.txt
case $status in
  0) echo "MUTANT EQUIVALENCE PROVED: $change" ;;
  1) echo "MUTANT EQUIVALENCE FAILED: the changed ingest differs ($change)" ;;
  *) echo "MUTANT EQUIVALENCE FAILED: no proof, checker exit $status ($change)" ;;
esac
exit $status
