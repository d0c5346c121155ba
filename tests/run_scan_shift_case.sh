#!/bin/sh
# scan shift case
cd "$(dirname "$0")/.." || exit 1
database=${1:-build/flow/jc_subcarrier/results/asap7/jc_subcarrier/base/3_3_place_gp.odb}
case_dir=tests/cases/scan_shift
out=build/scan_sim/cases
mkdir -p $out

expect() {
  label=$1
  status=$2
  output=$3
  shift 3
  if [ "$status" -ne 1 ]; then
    echo "scan shift case: FAIL ($label exited with $status, expected 1)"
    exit 1
  fi
  for line in "$@" "^scan shift: FAIL"; do
    if ! echo "$output" | grep -q "$line"; then
      echo "scan shift case: FAIL ($label has no line matching '$line')"
      exit 1
    fi
  done
}

# broken chains in a copy of the partition netlist
if [ ! -f "$database" ]; then
  echo "scan shift case: FAIL ($database does not exist)"
  exit 1
fi
printf 'read_db %s\nwrite_verilog %s\n' "$database" $out/intact.v > $out/write.tcl
if ! openroad -exit -no_init -no_splash $out/write.tcl > $out/write.log 2>&1; then
  echo "scan shift case: FAIL (the netlist could not be written, see $out/write.log)"
  exit 1
fi
if ! python3 $case_dir/break_chains.py $out/intact.v $out/broken.v; then
  echo "scan shift case: FAIL (the netlist could not be patched)"
  exit 1
fi
output=$(python3 scripts/scan_shift.py $out/broken.v --out $out/break_chains 2>&1)
status=$?
echo "$output"
expect break_chains $status "$output" "^chain 0: PASS" "^chain 1: FAIL" "^  the scan path ends at net" \
  "^chain 2: FAIL" "^  the pattern did not return" "^chain 3: PASS" "^FAIL [0-9]* scan flops are in no chain"

# clock tree change without a lockup latch, and a chain that ends on a synchronizer
output=$(python3 scripts/scan_shift.py $case_dir/clock_rules.v --out $out/clock_rules 2>&1)
status=$?
echo "$output"
expect clock_rules $status "$output" "^chain 0: FAIL" "without a lockup latch" "^chain 1: FAIL" \
  "ends on the synchronizer first stage"

echo "scan shift case: PASS"
