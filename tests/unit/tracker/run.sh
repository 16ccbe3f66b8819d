#!/bin/sh
# Build and run the tracker unit testbench in Verilator
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/tracker/unit}
seed=${SEED:-1}
mkdir -p "$build"
echo "tracker unit: building in $build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tracker_tb -Mdir "$build" \
  "$root/rtl/ppe_tracker.sv" "$root/rtl/ppe_free_frames.sv" "$root/rtl/ppe_reclaim.sv" \
  "$root/rtl/ppe_ram_1p_256x32.sv" "$root/rtl/ppe_ram_1p_64x28.sv" \
  "$root/tb/macros/fakeram7_256x32.v" "$root/tb/macros/fakeram7_64x28.v" \
  "$root/tests/unit/tracker/tracker_tb.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
echo "tracker unit: running with seed $seed"
"$build/Vtracker_tb" +verilator+seed+"$seed" | tee "$build/run.log"
grep -q '^BENCH PASS$' "$build/run.log" && ! grep -q 'BENCH FAIL' "$build/run.log"
