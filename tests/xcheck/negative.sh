#!/bin/bash
# usage: tests/xcheck/negative.sh [BUILD]
# Runs the unknown-output bench on broken copies of the RTL and on a missing frame; each must fail with its
# own message, and the unbroken RTL must pass.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${1:-$root/build/dft/xcheck_negative}")
rm -rf "$build"
mkdir -p "$build"
passed=0
failed=0

expect() {
  local name=$1 pattern=$2 status=$3 log=$4
  if [ "$status" -ne 0 ] && grep -q -E -- "$pattern" "$log"; then
    echo "pass: $name fails with '$pattern'"
    passed=$((passed + 1))
  else
    echo "FAIL: $name (exit $status) did not fail with '$pattern'; see $log"
    failed=$((failed + 1))
  fi
}

"$root/tests/xcheck/run.sh" "$build/clean" > "$build/clean.log" 2>&1
if [ $? -eq 0 ] && grep -q '^XCHECK PASS$' "$build/clean.log"; then
  echo "pass: the unbroken RTL passes"
  passed=$((passed + 1))
else
  echo "FAIL: the unbroken RTL fails; see $build/clean.log"
  failed=$((failed + 1))
fi

# One edit to a copy of the RTL; the edit must change the file.
rtl_case() {
  local name=$1 file=$2 edit=$3 pattern=$4
  mkdir -p "$build/$name"
  cp -r "$root/rtl" "$build/$name/rtl"
  sed -i -e "$edit" "$build/$name/rtl/$file"
  if cmp -s "$root/rtl/$file" "$build/$name/rtl/$file"; then
    echo "FAIL: $name: the edit of $file changed nothing"
    failed=$((failed + 1))
    return
  fi
  RTL_DIR=$build/$name/rtl "$root/tests/xcheck/run.sh" "$build/$name" > "$build/$name.log" 2>&1
  expect "$name" "$pattern" $? "$build/$name.log"
}

rtl_case bresp_reset mde_regs.sv '0,/^      s_axil_bresp <= OKAY;$/{//d}' "^X at cycle [0-9]+ .*: s_axil_bresp = xx"
rtl_case read_data mde_regs.sv 's/s_axil_rdata <= read_value;/s_axil_rdata <= {read_value[31:1], 1'"'"'bx};/' \
  "s_axil_rdata = .* with s_axil_rvalid"
rtl_case record_data mde_egress.sv \
  's/m_axis_tdata <= skid_valid ? skid_data : record;/m_axis_tdata <= skid_valid ? skid_data : {record[63:49], 1'"'"'bx, record[47:0]};/' \
  "m_axis_tdata = .* with m_axis_tvalid"

CASE=tests/cases/no_such_case "$root/tests/xcheck/run.sh" "$build/no_case" > "$build/no_case.log" 2>&1
expect "missing case" "no file .*no_such_case" $? "$build/no_case.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
