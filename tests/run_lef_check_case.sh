#!/bin/sh
# LEF check case
cd "$(dirname "$0")/.." || exit 1
lef=${1:-build/handoff/jc_subcarrier/jc_subcarrier.lef}
gds=${2:-build/handoff/jc_subcarrier/jc_subcarrier.gds}
odb=${3:-build/flow/jc_subcarrier/results/asap7/jc_subcarrier/eco/6_final.odb}
out=${CASE_OUT:-build/own_scripts/case_lef_check}
mkdir -p "$out" || exit 1

sed -f tests/cases/handoff_lef/faults.sed "$lef" > "$out/faulty.lef" || exit 1
if cmp -s "$lef" "$out/faulty.lef"; then
  echo "lef check case: FAIL (the edits left the LEF unchanged)"
  exit 1
fi

check() {
  openroad -python -no_splash -exit scripts/check_lef.py --macro jc_subcarrier --lef "$1" --gds "$gds" --odb "$odb" 2>&1
}
if ! check "$lef" > "$out/good.txt" || ! grep -q "^lef check jc_subcarrier: PASS" "$out/good.txt"; then
  cat "$out/good.txt"
  echo "lef check case: FAIL (the unedited LEF does not pass, so the case shows nothing)"
  exit 1
fi

output=$(check "$out/faulty.lef")
status=$?
echo "$output"
if [ $status -eq 0 ] || ! echo "$output" | grep -q "^lef check jc_subcarrier: FAIL ([1-9]"; then
  echo "lef check case: FAIL (the faulty LEF was not rejected)"
  exit 1
fi
for item in "size" "pin names" "pin layers" "pin places"; do
  if ! echo "$output" | grep -q "^FAIL $item:"; then
    echo "lef check case: FAIL (no finding for $item)"
    exit 1
  fi
done
echo "lef check case: PASS"
