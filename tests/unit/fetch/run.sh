#!/bin/sh
# Build and run the fetch unit test for each lane count
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/fetch
mkdir -p "$build"
status=0

for lanes in 4 3 6; do
  echo "building the fetch test with $lanes lanes"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -GLANES=$lanes --top-module ppe_fetch_tb --Mdir "$build/lanes_$lanes" -o ppe_fetch_tb \
    "$root/tests/unit/fetch/ppe_fetch_tb.sv" "$root/rtl/ppe_fetch.sv" "$root/rtl/ppe_fetch_staging.sv" \
    > "$build/lanes_$lanes.build.log" 2>&1
  while read -r name arguments; do
    echo "running $name with $lanes lanes"
    if "$build/lanes_$lanes/ppe_fetch_tb" $arguments > "$build/lanes_${lanes}_$name.log" 2>&1 \
       && grep -q "TEST PASS" "$build/lanes_${lanes}_$name.log"; then
      grep -E "beats in|TEST PASS" "$build/lanes_${lanes}_$name.log"
    else
      grep -m 20 -E "ERROR|Error|beats in|TEST" "$build/lanes_${lanes}_$name.log" || tail -n 20 "$build/lanes_${lanes}_$name.log"
      echo "FAILED: $name with $lanes lanes"
      status=1
    fi
  done <<RUNS
streaming +seed=1 +chunks=400 +raw=1 +min_rate=50
in_order +seed=8 +chunks=400 +raw=1 +in_order=1 +min_rate=60
mixed +seed=2 +chunks=400
backpressure +seed=3 +chunks=300 +request_ready=40 +consume=60
toggle +seed=4 +chunks=200 +toggle=1
order +seed=5 +chunks=400 +worst=1 +latency=20 +jitter=40
errors +seed=6 +chunks=300 +errors=20 +consume=80
short +seed=7 +chunks=400 +latency=2 +jitter=3 +consume=90
RUNS
done

exit $status
