#!/bin/sh
# floorplan check case
cd "$(dirname "$0")/.." || exit 1
case_dir=tests/cases/floorplan
output=$(openroad -python -no_splash -exit scripts/check_floorplan.py \
  --config $case_dir/bad_config.mk \
  --synth $case_dir/bad_partition.def \
  --placed $case_dir/bad_partition.def 2>&1)
status=$?
echo "$output"

if [ $status -eq 0 ]; then
  echo "floorplan case: FAIL (the check passed a bad floorplan)"
  exit 1
fi
if ! echo "$output" | grep -q "^floorplan check: FAIL"; then
  echo "floorplan case: FAIL (the check did not run to its verdict)"
  exit 1
fi
for item in "utilization setting" "utilization" "outline" "core keep-out" "pin sides" \
    "pin layers" "routing layer setting" "layers used" "supply pin layers" "scan flops" "scan chains"; do
  if ! echo "$output" | grep -q "^FAIL $item:"; then
    echo "floorplan case: FAIL (no finding for $item)"
    exit 1
  fi
done
echo "floorplan case: PASS"
