#!/bin/bash
# usage: make test-flow (PNR_RUN is the command that runs a layout script)
set -u
root=$(pwd)
scratch=$root/$BUILD/tests
rm -rf "$scratch"
mkdir -p "$scratch"
passed=0
failed=0

expect() {
  local name=$1 pattern=$2 log=$3 status=$4
  if [ "$status" -ne 0 ] && grep -q -- "$pattern" "$log"; then
    echo "pass: $name fails with '$pattern'"
    passed=$((passed + 1))
  else
    echo "FAIL: $name (exit $status) did not fail with '$pattern'; see $log"
    failed=$((failed + 1))
  fi
}

# floorplan stage on a broken copy of one input
floorplan_case() {
  local name=$1 pattern=$2
  local folder=$scratch/$name
  mkdir -p "$folder/synth" "$folder/floorplan" "$folder/constraints"
  ln -sf "$root/$BUILD/synth/$DESIGN.v" "$folder/synth/$DESIGN.v"
  cp constraints/*.sdc "$folder/constraints/"
  cp "$SETTINGS" "$folder/settings.tcl"
  case $name in
    sdc_name) echo 'set_false_path -from [get_ports no_such_port]' >> "$folder/constraints/func.sdc" ;;
    unconstrained) sed -i '/set_output_delay .* -max 4.8 \$result_out/d' "$folder/constraints/func.sdc" ;;
    macro_turned) sed -i 's/^set north_orientation .*/set north_orientation R90/' "$folder/settings.tcl" ;;
    macro_moved) sed -i 's/^set macro_top_offset .*/set macro_top_offset 1.5/' "$folder/settings.tcl" ;;
    supply_open) sed -i 's/^set power_pins .*/set power_pins {VPWR VPB}/' "$folder/settings.tcl" ;;
  esac
  BUILD=$folder SETTINGS=$folder/settings.tcl SDC_FUNC=$folder/constraints/func.sdc \
    $PNR_RUN flow/floorplan.tcl > "$folder/floorplan.log" 2>&1
  expect "floorplan $name" "$pattern" "$folder/floorplan.log" $?
}

# scan swap stage on a netlist whose first clock gate has its test enable tied off
swap_case() {
  local folder=$scratch/gate_test_enable
  mkdir -p "$folder/synth" "$folder/floorplan" "$folder/swap"
  awk '/sky130_fd_sc_hd__sdlclkp_1/ { gate = 1 } gate && /\.SCE\(/ { sub(/\.SCE\([^)]*\)/, ".SCE(1'"'"'b0)"); gate = 0 } { print }' \
    "$root/$BUILD/synth/$DESIGN.v" > "$folder/synth/$DESIGN.v"
  BUILD=$folder $PNR_RUN flow/floorplan.tcl > "$folder/floorplan.log" 2>&1 &&
    BUILD=$folder $PNR_RUN flow/swap.tcl > "$folder/swap.log" 2>&1
  expect "swap gate_test_enable" "has its test enable off scan_en" "$folder/swap.log" $?
}

floorplan_case sdc_name "matches nothing"
floorplan_case unconstrained "unconstrained endpoints"
floorplan_case macro_turned "is turned R90"
floorplan_case macro_moved "not at the frozen"
floorplan_case supply_open "vccd1 has no supply"
swap_case

# floorplan check on a broken copy of the placed design or the settings
lefs=()
for lef in $TECH_LEF $CELL_LEF $MACRO_LEFS; do
  lefs+=(--lef "$lef")
done
check_case() {
  local name=$1 pattern=$2
  local folder=$scratch/check_$name
  mkdir -p "$folder"
  cp "$BUILD/place/placed.def" "$folder/placed.def"
  cp "$SETTINGS" "$folder/settings.tcl"
  case $name in
    clean) ;;
    turned) sed -i '0,/u_macro sky130_sram_\(.*\) ) FS ;/s//u_macro sky130_sram_\1 ) E ;/' "$folder/placed.def" ;;
    off_grid) sed -i '0,/\(u_macro sky130_sram_[^(]*( [0-9]*\)0 \([0-9]*\) )/s//\11 \2 )/' "$folder/placed.def" ;;
    pin_side) sed -i '/^    - s_axis_tvalid /,/;/s/PLACED ( [0-9-]* \([0-9-]*\) )/PLACED ( 1500000 \1 )/' "$folder/placed.def" ;;
    layers) sed -i 's/^set signal_layers .*/set signal_layers met1-met5/' "$folder/settings.tcl" ;;
    chain) sed -i '0,/ ( \([^ ]*\) SCD )/s///' "$folder/placed.def" ;;
    pin_moved) sed -i '/^    - m_axis_tlast /,/;/s/PLACED ( \([0-9-]*\) \([0-9-]*\)0 )/PLACED ( \1 \21 )/' "$folder/placed.def" ;;
  esac
  python3 scripts/check_floorplan --def "$folder/placed.def" --entering "$BUILD/swap/swap.def" "${lefs[@]}" \
    --settings "$folder/settings.tcl" --limits "signoff/$DESIGN.limits.toml" \
    --frozen flow/frozen_floorplan.txt > "$folder/check.log" 2>&1
  local status=$?
  if [ "$name" = clean ]; then
    if [ $status -eq 0 ]; then
      echo "pass: check passes the placed design"
      passed=$((passed + 1))
    else
      echo "FAIL: check fails the placed design; see $folder/check.log"
      failed=$((failed + 1))
    fi
    return
  fi
  expect "check $name" "$pattern" "$folder/check.log" $status
}

check_case clean ""
check_case turned "is turned E"
check_case off_grid "off the manufacturing grid"
check_case pin_side "port s_axis_tvalid lies on the"
check_case layers "signal layers met1-met5"
check_case chain "ends at None"
check_case pin_moved "pin m_axis_tlast is"

# spare reach on a copy of the placed design without the one cluster whose loss leaves a cell of the
# register block farthest from the rest, measured from the clusters' tie cells
spare_case() {
  local folder=$scratch/spare_reach
  mkdir -p "$folder"
  local prefix cluster count total
  prefix=$(sed -n 's/^set spare_prefix //p' "$SETTINGS")
  cluster=$(python3 - "$BUILD/place/placed.def" "$prefix" <<'PICK'
import re
import sys
text = open(sys.argv[1]).read()
cells, ties = [], {}
for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
    if name.startswith("u_regs."):
        cells.append((int(x), int(y)))
    match = re.match(re.escape(sys.argv[2]) + r"(C\d+_)tie$", name)
    if match:
        ties[sys.argv[2] + match.group(1)] = (int(x), int(y))
def loss(cluster):
    rest = [place for name, place in ties.items() if name != cluster]
    return max(min(abs(x - tx) + abs(y - ty) for tx, ty in rest) for x, y in cells)
print(max(ties, key=loss) if cells and len(ties) > 1 else "")
PICK
)
  if [ -z "$cluster" ]; then
    echo "FAIL: spare reach: no register-block cell or spare cluster in the placed design"
    failed=$((failed + 1))
    return
  fi
  count=$(grep -cE "^ *- ${cluster}[a-z0-9_]+ sky130" "$BUILD/place/placed.def")
  total=$(sed -n 's/^COMPONENTS \([0-9]*\) ;/\1/p' "$BUILD/place/placed.def")
  sed -E -e "/^ *- ${cluster}[a-z0-9_]+ sky130/d" -e "s/ \( ${cluster}[a-z0-9_]+ [A-Za-z0-9_]+ \)//g" \
    -e "s/^COMPONENTS $total ;/COMPONENTS $((total - count)) ;/" "$BUILD/place/placed.def" > "$folder/placed.def"
  python3 scripts/spare_reach.py --def "$folder/placed.def" "${lefs[@]}" --settings "$SETTINGS" > "$folder/reach.log" 2>&1
  expect "spare reach without ${cluster%_}" "u_regs: .* beyond 150 um" "$folder/reach.log" $?

  head -n 2000 "$BUILD/place/placed.def" > "$folder/cut.def"
  python3 scripts/spare_reach.py --def "$folder/cut.def" "${lefs[@]}" --settings "$SETTINGS" > "$folder/cut.log" 2>&1
  expect "spare reach on a cut layout" "FAIL reading" "$folder/cut.log" $?
}

spare_case

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
