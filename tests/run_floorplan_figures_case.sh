#!/bin/sh
# floorplan figures case
cd "$(dirname "$0")/.." || exit 1
case_dir=tests/cases/floorplan_figures
output=$(openroad -python -no_splash -exit scripts/floorplan_figures.py \
  --partition $case_dir/bad_partition.def \
  --top $case_dir/bad_top.def \
  --lef $case_dir/partition_block.lef 2>&1)
status=$?
echo "$output"

if [ $status -eq 0 ]; then
  echo "floorplan figures case: FAIL (the script passed a bad floorplan)"
  exit 1
fi
if ! echo "$output" | grep -q "^floorplan figures: FAIL"; then
  echo "floorplan figures case: FAIL (the script did not run to its verdict)"
  exit 1
fi
for item in "SLVT share jc_subcarrier" "SLVT share jc_top" "partition utilization" "channel u_sc1 to u_sc2"; do
  if ! echo "$output" | grep -q "^FAIL $item:"; then
    echo "floorplan figures case: FAIL (no finding for $item)"
    exit 1
  fi
done
if ! echo "$output" | grep -q "^PASS channel u_sc0 to u_sc1:"; then
  echo "floorplan figures case: FAIL (a channel of 4 um was not passed)"
  exit 1
fi
echo "floorplan figures case: PASS"
