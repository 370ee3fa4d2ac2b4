#!/bin/sh
# usage: tools/equivalence.sh NETLIST STAGES FOLDER
# The checker refuses paths through links and inputs in its working folder, so it runs in the
# folder's real path with the inputs one folder below.
set -e
netlist=$1
stages=$2
folder=$3

rm -rf "$folder"
mkdir -p "$folder/in"
work=$(cd "$folder" && pwd -P)
libs="$STD_LIB $MACRO_LIBS"

# reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$DESIGN" $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) \
  --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/reference.v" $RTL_FILES \
  > "$work/reference.log" 2>&1

# the netlist with scan_out turned into an inner wire
python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index("module ")
end = text.index(");", start)
ports = [port.strip() for port in text[text.index("(", start) + 1:end].split(",")]
header = text[start:text.index("(", start) + 1] + ",\n    ".join(port for port in ports if port != "scan_out")
text = text[:start] + header + text[end:]
text = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
PYTHON
cp -r "$stages" "$work/in/stages"

quote() {
  printf "'%s'" "$1"
}
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$DESIGN'"
  echo "verilog_design2_top: '$DESIGN'"
  printf "liberty_files: ["
  first=1
  for lib in $libs; do
    [ $first = 1 ] || printf ", "
    quote "$(readlink -f "$lib")"
    first=0
  done
  echo "]"
  echo "mode: replace"
  # The reference holds x where an index can pass the end of an array, so an x may take any value.
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'cfg_clk']"
  echo "constants: {scan_en: 0}"
  # Without the resets the netlist may start in states that the RTL never reaches.
  echo "reset: {rst_n: 0, cfg_rst_n: 0}"
  echo "reset_cycles: 4"
  echo "control_rule: off"
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: ${EQUIVALENCE_BUDGET:-3600}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > result.txt 2>&1 && status=0 || status=$?
tail -5 result.txt
exit $status
