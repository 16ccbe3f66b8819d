#!/bin/sh
# Build and run the write assembler unit test for each lane count
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/write
mkdir -p "$build"
status=0

for lanes in 4 3 6; do
  echo "building the write test with $lanes lanes"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -GLANES=$lanes --top-module ppe_write_tb --Mdir "$build/lanes_$lanes" -o ppe_write_tb \
    "$root/tests/unit/write/ppe_write_tb.sv" "$root/rtl/ppe_write.sv" "$root/rtl/ppe_write_pack.sv" \
    "$root/rtl/ppe_clock_gate.sv" "$root/tb/macros/ICGx1_ASAP7_75t_L.v" > "$build/lanes_$lanes.build.log" 2>&1
  while read -r name arguments; do
    echo "running $name with $lanes lanes"
    if "$build/lanes_$lanes/ppe_write_tb" $arguments > "$build/lanes_${lanes}_$name.log" 2>&1 \
       && grep -q "TEST PASS" "$build/lanes_${lanes}_$name.log"; then
      grep -E "writes in|TEST PASS" "$build/lanes_${lanes}_$name.log"
    else
      tail -n 20 "$build/lanes_${lanes}_$name.log"
      echo "FAILED: $name with $lanes lanes"
      status=1
    fi
  done <<RUNS
streaming +seed=1 +pages=64 +min_rate=90
backpressure +seed=2 +pages=48 +ready=50
toggle +seed=3 +pages=32 +toggle=1
failures +seed=4 +pages=64 +fail=40 +ready=70 +lane=80
held +seed=5 +pages=40 +release_delay=300 +ready=90
sparse +seed=6 +pages=32 +lane=30 +ready=30 +fail=20
RUNS
done

exit $status
