#!/bin/sh
# Liberty check case
cd "$(dirname "$0")/.." || exit 1
liberty=${1:-build/handoff/jc_subcarrier/jc_subcarrier_slow.lib}
netlist=${2:-build/handoff/jc_subcarrier/jc_subcarrier.v}
spef=${3:-build/handoff/jc_subcarrier/jc_subcarrier_SS.spef}
out=${CASE_OUT:-build/own_scripts/case_liberty_check}
mkdir -p "$out" || exit 1

sed -f tests/cases/handoff_liberty/faults.sed "$liberty" > "$out/jc_subcarrier_faulty.lib" || exit 1
if [ "$(diff "$liberty" "$out/jc_subcarrier_faulty.lib" | grep -c '^>')" -ne 3 ]; then
  echo "liberty check case: FAIL (the edits did not change exactly three values)"
  exit 1
fi

check() {
  python3 scripts/check_liberty.py --liberty "$1" --design jc_subcarrier --netlist "$netlist" --spef "$spef" \
    --corner SS --sdc constraints/jc_subcarrier.views.sdc --out "$out" --threads 2 2>&1
}
if ! check "$liberty" > "$out/good.txt" || ! grep -q "^liberty check [^ ]*: PASS" "$out/good.txt"; then
  cat "$out/good.txt"
  echo "liberty check case: FAIL (the unedited view does not pass, so the case shows nothing)"
  exit 1
fi

output=$(check "$out/jc_subcarrier_faulty.lib")
status=$?
echo "$output"
if [ $status -eq 0 ] || ! echo "$output" | grep -q "^liberty check jc_subcarrier_faulty: FAIL ([1-9]"; then
  echo "liberty check case: FAIL (the faulty view was not rejected)"
  exit 1
fi
for item in "setup" "hold" "clock to output"; do
  if ! echo "$output" | grep -q "^FAIL $item:.* 1 beyond"; then
    echo "liberty check case: FAIL (no finding for $item)"
    exit 1
  fi
done
echo "liberty check case: PASS"
