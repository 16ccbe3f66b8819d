#!/bin/sh
# Build and run the lane unit testbench on every case set
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit/lane}
mkdir -p "$build"
cd "$root"

echo "lane unit: building in $build"
verilator --binary --timing -j 2 -Wno-fatal --top-module ppe_lane_tb -Mdir "$build/obj" \
  -f tests/unit/lane/lane.f > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# Run each case set, with stalls on the directed one
for set in directed workload errors raw small; do
  python3 tests/unit/lane/lane_vectors.py "$build/$set.hex" --set "tests/cases/$set" > /dev/null
  options=""
  if [ "$set" = directed ]; then options="+stall=30 +gap=30"; fi
  echo "lane unit: set $set $options"
  "$build/obj/Vppe_lane_tb" +vectors="$build/$set.hex" $options > "$build/$set.log" 2>&1 || true
  tail -n 3 "$build/$set.log"
  grep -q '^LANE TEST PASS' "$build/$set.log" || { echo "lane unit: set $set failed"; exit 1; }
done
echo "lane unit: all sets passed"
