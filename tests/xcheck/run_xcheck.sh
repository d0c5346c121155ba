#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/bench/xcheck
mkdir -p "$out"

if [ -z "${FLOW_HOME:-}" ]; then
  echo "XCHECK FAIL: FLOW_HOME is not set, so the ASAP7 cell models cannot be found"
  exit 1
fi

libraries=()
for model in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do
  libraries+=(-l "$model")
done

# concurrent assertions are left out because iverilog cannot run them
cd "$root"
if ! iverilog -g2012 -gsupported-assertions -s jc_xcheck_tb -o "$out/xcheck.vvp" \
    tests/xcheck/jc_xcheck_tb.sv rtl/*.sv sim/fakeregfile_128x64.sv "${libraries[@]}" > "$out/compile.log" 2>&1; then
  grep -v "ifnone with an edge-sensitive path" "$out/compile.log"
  echo "XCHECK FAIL: iverilog could not compile the design"
  exit 1
fi

status=0

vvp -n "$out/xcheck.vvp" > "$out/with_sync.log" 2>&1
tail -n 5 "$out/with_sync.log"
if ! grep -q "^XCHECK PASS" "$out/with_sync.log"; then
  echo "XCHECK FAIL: control outputs unknown after reset and a div_sync pulse"
  status=1
fi

# without the div_sync pulse the dividers stay unknown, and the lanes with them
vvp -n "$out/xcheck.vvp" +no_sync > "$out/without_sync.log" 2>&1
tail -n 5 "$out/without_sync.log"
if ! grep -q "^XCHECK FAIL: control outputs unknown in [1-9]" "$out/without_sync.log"; then
  echo "XCHECK FAIL: the run without a div_sync pulse should show unknown outputs and did not"
  status=1
fi

# without either the pulse or a ring reset the status word register is never loaded
vvp -n "$out/xcheck.vvp" +no_sync +no_ring_reset > "$out/without_ring_reset.log" 2>&1
tail -n 3 "$out/without_ring_reset.log"
if ! grep -q "^XCHECK FAIL: .* [1-9][0-9]* of [0-9]* STATUS reads unknown" "$out/without_ring_reset.log"; then
  echo "XCHECK FAIL: the run without a div_sync pulse and a ring reset should show unknown STATUS reads and did not"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "XCHECK PASS: known after reset with div_sync, unknown without it, STATUS unknown without it and a ring reset, as expected"
fi
exit $status
