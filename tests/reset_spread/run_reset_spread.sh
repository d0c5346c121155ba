#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/bench/reset_spread}
rtl_dir=${RTL_DIR:-$root/rtl}
jobs=${JOBS:-$(nproc)}
random_patterns=24
ring_shifts="0 1 2 3"
ring_points="start apply pending"
core_points="status load"
mkdir -p "$out"
rm -f "$out"/*.log "$out"/jobs.txt

fail() {
  echo "RESET SPREAD FAIL: $1"
  exit 1
}

if [ -z "${FLOW_HOME:-}" ]; then
  fail "FLOW_HOME is not set, so the ASAP7 cell models cannot be found"
fi
if ! ls "$rtl_dir"/*.sv > /dev/null 2>&1; then
  fail "$rtl_dir holds no RTL"
fi

libraries=()
for model in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do
  libraries+=(-l "$model")
done

# vpi module and testbench
if ! (cd "$out" && iverilog-vpi --name=reset_spread "$root/tests/reset_spread/reset_spread.c") > "$out/vpi.log" 2>&1; then
  cat "$out/vpi.log"
  fail "the VPI module could not be compiled"
fi

# concurrent assertions are left out because iverilog cannot run them
cd "$root"
if ! iverilog -g2012 -gsupported-assertions -s jc_reset_spread_tb -o "$out/reset_spread.vvp" \
    tests/reset_spread/jc_reset_spread_tb.sv "$rtl_dir"/*.sv sim/fakeregfile_128x64.sv "${libraries[@]}" \
    > "$out/compile.log" 2>&1; then
  grep -v "ifnone with an edge-sensitive path" "$out/compile.log"
  fail "iverilog could not compile the testbench with $rtl_dir"
fi

simulate() {
  name=$1
  shift
  vvp -n -M "$out" -m reset_spread "$out/reset_spread.vvp" "$@" > "$out/$name.log" 2>&1
}

patterns=$(seq 0 $((random_patterns + 1)))

# the core edges of a status transfer and of a load come from runs without the spread
for point in $core_points; do
  simulate "probe_$point" +scenario=core +point=$point +probe &
done
wait

for point in $core_points; do
  edge=$(sed -n "s/^probe $point edge \([0-9]*\)$/\1/p" "$out/probe_$point.log")
  if [ -z "$edge" ]; then
    tail -n 5 "$out/probe_$point.log"
    fail "the probe run found no $point edge"
  fi
  for pattern in $patterns; do
    echo "core_${point}_pattern$pattern +scenario=core +point=$point +edge=$edge +pattern=$pattern" >> "$out/jobs.txt"
  done
done

for point in $ring_points; do
  for shift in $ring_shifts; do
    for pattern in $patterns; do
      echo "ring_${point}_shift${shift}_pattern$pattern +scenario=ring +point=$point +shift=$shift +pattern=$pattern" \
        >> "$out/jobs.txt"
    done
  done
done

export out
export -f simulate
xargs -P "$jobs" -L 1 bash -c 'simulate "$@"' simulate < "$out/jobs.txt"

# one line per run, with the registers taken from the early copy where a run failed
runs=0
failures=0
while read -r name arguments; do
  runs=$((runs + 1))
  result=$(grep -E "^(ring|core) .*: (PASS|FAIL)" "$out/$name.log")
  if [ -z "$result" ]; then
    failures=$((failures + 1))
    echo "$name: FAIL, the run ended without its result line"
    tail -n 3 "$out/$name.log" | sed 's/^/  /'
    continue
  fi
  echo "$result"
  case "$result" in
    *": FAIL"*)
      failures=$((failures + 1))
      grep "differing, taken" "$out/$name.log" | sed 's/^reset spread: */  /'
      ;;
  esac
done < "$out/jobs.txt"

if [ $failures -ne 0 ]; then
  echo "RESET SPREAD FAIL: $failures of $runs runs left copy B with a torn or stale state (RTL $rtl_dir)"
  exit 1
fi
echo "RESET SPREAD PASS: $runs runs, every active set whole and every STATUS current (RTL $rtl_dir)"
