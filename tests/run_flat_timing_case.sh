#!/bin/sh
# flat timing case
cd "$(dirname "$0")/.." || exit 1
case_dir=tests/cases/flat_timing
out=build/own_scripts/case_flat_timing
if [ $# -eq 0 ]; then
  inputs=build/own_scripts
  set -- --top-netlist $inputs/jc_top.v --partition-netlist $inputs/jc_subcarrier.v \
    --top-spef $inputs/jc_top.placed.spef --partition-spef $inputs/jc_subcarrier.placed.spef \
    --parasitics "placement estimate" --clocks ideal \
    --partition-lib 'build/flow/jc_subcarrier/views/jc_subcarrier_{role}.lib'
fi

# planted late paths
output=$(python3 scripts/flat_run.py timing "$@" --modes func --corners SS \
  --sdc flat:func=$case_dir/late_paths.func.sdc --out $out/late 2>&1)
status=$?
echo "$output"
if [ $status -eq 0 ] || ! echo "$output" | grep -q "^flat timing: FAIL"; then
  echo "flat timing case: FAIL (the late paths were not rejected)"
  exit 1
fi
if ! echo "$output" | awk '$1 == "func" && $2 == "SS" && $3 == "top" && $4 < 0 { found = 1 } END { exit !found }'; then
  echo "flat timing case: FAIL (no negative setup slack at the top)"
  exit 1
fi
if ! echo "$output" | awk '$1 == "SS" && $2 ~ /^u_sc/ && $3 > $4 { found = 1 } END { exit !found }'; then
  echo "flat timing case: FAIL (no partition input over its budget)"
  exit 1
fi

# missing parasitics
output=$(python3 scripts/flat_run.py timing "$@" --modes func --corners SS \
  --partition-spef $case_dir/missing.spef --out $out/missing 2>&1)
status=$?
echo "$output"
if [ $status -eq 0 ] || ! echo "$output" | grep -q "^FAIL session flat.func.SS"; then
  echo "flat timing case: FAIL (a missing parasitics file was not rejected)"
  exit 1
fi
echo "flat timing case: PASS"
