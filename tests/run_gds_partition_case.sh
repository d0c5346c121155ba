#!/bin/sh
# partition GDS case
set -u
PYTHON=${PYTHON:-python3}
folder=$(mktemp -d)
trap 'rm -rf "$folder"' EXIT
$PYTHON tests/cases/gds_partition/make_layouts.py "$folder" || exit 1
step="$PYTHON flow/scripts/top/gds_partition.py"

if ! $step --merged "$folder/merged.gds" --macro jc_subcarrier="$folder/partition.gds" --out "$folder/good.gds" >"$folder/good.log"; then
  cat "$folder/good.log"
  echo "FAIL: the matching case was refused"
  exit 1
fi
for case in "merged_filled.gds partition.gds" "merged.gds partition_other.gds"; do
  set -- $case
  if $step --merged "$folder/$1" --macro jc_subcarrier="$folder/$2" --out "$folder/bad.gds" >"$folder/bad.log"; then
    echo "FAIL: $1 with $2 was accepted"
    exit 1
  fi
  grep "ERROR" "$folder/bad.log"
done
echo "PASS: the partition GDS step accepts the matching case and refuses both bad cases"
