#!/bin/sh
# Build and run the fetch unit test for each configuration
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit/fetch}
fetch=${FETCH_RTL:-$root/rtl/ppe_fetch.sv}
mkdir -p "$build"
status=0

# Configurations are lane count and input buffer words. The 1 KiB buffer of
# the 1.2 GHz part runs with the planned four lanes only.
for configuration in 4:64 3:64 6:64 4:128; do
  lanes=${configuration%:*}
  words=${configuration#*:}
  name_prefix=lanes_${lanes}_words_$words
  echo "building the fetch test with $lanes lanes and $words buffer words from $fetch"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -GLANES=$lanes -GINPUT_WORDS=$words --top-module ppe_fetch_tb --Mdir "$build/$name_prefix" -o ppe_fetch_tb \
    "$root/tests/unit/fetch/ppe_fetch_tb.sv" "$fetch" "$root/rtl/ppe_fetch_staging.sv" \
    > "$build/$name_prefix.build.log" 2>&1 || { tail -n 20 "$build/$name_prefix.build.log"; exit 1; }
  while read -r name arguments; do
    echo "running $name with $lanes lanes and $words buffer words"
    log=$build/${name_prefix}_$name.log
    if "$build/$name_prefix/ppe_fetch_tb" $arguments > "$log" 2>&1 \
       && grep -q "TEST PASS" "$log"; then
      grep -E "beats in|pacing:|TEST PASS" "$log"
    else
      grep -m 20 -E "ERROR|Error|beats in|pacing:|TEST" "$log" || tail -n 20 "$log"
      echo "FAILED: $name with $lanes lanes and $words buffer words"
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
pacing +seed=9 +chunks=120 +pacing=1 +latency=2 +jitter=3
pacing_credits +seed=10 +chunks=120 +pacing=1 +latency=6 +jitter=6 +consume=15
RUNS
done

exit $status
