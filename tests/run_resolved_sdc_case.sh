#!/bin/sh
# resolved SDC case
cd "$(dirname "$0")/.." || exit 1
netlist=${1:-build/handoff/jc_subcarrier/jc_subcarrier.v}
spef=${2:-build/handoff/jc_subcarrier/jc_subcarrier_SS.spef}
out=${CASE_OUT:-build/own_scripts/case_resolved_sdc}
rm -rf "$out"
mkdir -p "$out/changed" "$out/helpers" || exit 1
record=$out/jc_subcarrier.func.slack

# resolve(step, resolved file, report), with the Liberty readers' warnings left out of the report
resolve() {
  RESOLVE_STEP=$1 RESOLVE_RESOLVED=$2 RESOLVE_DESIGN=jc_subcarrier RESOLVE_NETLIST=$netlist RESOLVE_SPEF=$spef \
    RESOLVE_LIBERTY= RESOLVE_SDC=constraints/jc_subcarrier.func.sdc RESOLVE_RECORD=$record \
    sta -no_init -no_splash -threads 2 -exit scripts/resolve_sdc.tcl > "$3.log" 2>&1
  result=$?
  grep -v "^Warning 1212" "$3.log" > "$3"
  return $result
}

# the resolved file as the hand-off writes it
resolved=$out/jc_subcarrier.func.resolved.sdc
resolve write "$resolved" "$out/write.txt"
if [ ! -s "$resolved" ] || [ ! -s "$record" ]; then
  cat "$out/write.txt"
  echo "resolved sdc case: FAIL (nothing was written)"
  exit 1
fi
if ! resolve check "$resolved" "$out/good.txt" || ! grep -q "^resolved sdc [^ ]*: PASS" "$out/good.txt"; then
  cat "$out/good.txt"
  echo "resolved sdc case: FAIL (the resolved file does not pass, so the case shows nothing)"
  exit 1
fi

# one input delay changed
sed -f tests/cases/handoff_sdc/input_delay.sed "$resolved" > "$out/changed/jc_subcarrier.func.resolved.sdc" || exit 1
if [ "$(diff "$resolved" "$out/changed/jc_subcarrier.func.resolved.sdc" | grep -c '^>')" -ne 1 ]; then
  echo "resolved sdc case: FAIL (the edit did not change exactly one line)"
  exit 1
fi
resolve check "$out/changed/jc_subcarrier.func.resolved.sdc" "$out/changed.txt"
status=$?
output=$(cat "$out/changed.txt")
echo "$output"
if [ $status -eq 0 ] || ! echo "$output" | grep -q "^resolved sdc [^ ]*: FAIL"; then
  echo "resolved sdc case: FAIL (the changed input delay was not rejected)"
  exit 1
fi
if ! echo "$output" | grep -q "^FAIL setup:" || ! echo "$output" | grep -q "^FAIL ports:.*est_strobe"; then
  echo "resolved sdc case: FAIL (no finding for the worst setup slack or for est_strobe)"
  exit 1
fi

# sign-off SDC procedures sourced again
{ echo "source /opt/signoff/sdc.tcl"; cat "$resolved"; } > "$out/helpers/jc_subcarrier.func.resolved.sdc"
resolve check "$out/helpers/jc_subcarrier.func.resolved.sdc" "$out/helpers.txt"
status=$?
output=$(cat "$out/helpers.txt")
echo "$output"
if [ $status -eq 0 ] || ! echo "$output" | grep -q "^FAIL helpers:"; then
  echo "resolved sdc case: FAIL (a file that sources the sign-off helpers was not rejected)"
  exit 1
fi
echo "resolved sdc case: PASS"
