#!/bin/sh
# Build and run the register unit and clock gate tests
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/regs
mkdir -p "$build"
status=0

echo "building the register unit test"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique \
  --top-module ppe_regs_tb --Mdir "$build/regs" -o ppe_regs_tb \
  "$root/tests/unit/regs/ppe_regs_tb.sv" "$root/rtl/ppe_regs.sv" "$root/rtl/ppe_regs_ahb.sv" \
  "$root/rtl/ppe_regs_file.sv" "$root/rtl/ppe_sync.sv" "$root/rtl/ppe_reset_sync.sv" \
  > "$build/regs.build.log" 2>&1 || { tail -n 20 "$build/regs.build.log"; exit 1; }

# Every run starts from random flop values.
while read -r name arguments; do
  echo "running $name"
  if "$build/regs/ppe_regs_tb" +verilator+rand+reset+2 $arguments > "$build/$name.log" 2>&1 \
     && grep -q "^BENCH PASS" "$build/$name.log" && ! grep -q -E "BENCH FAIL|%Error" "$build/$name.log"; then
    grep -c "^test" "$build/$name.log" | sed 's/$/ tests passed/'
  else
    grep -m 10 -E "Error|FAIL" "$build/$name.log" || tail -n 20 "$build/$name.log"
    echo "FAILED: $name"
    status=1
  fi
done <<RUNS
nominal_1 +verilator+seed+1
nominal_2 +verilator+seed+2
nominal_3 +verilator+seed+3
shift_clocks +verilator+seed+4 +clk_ns=10 +hclk_ns=10
slow_core +verilator+seed+5 +clk_ns=3 +hclk_ns=2.5
slow_ahb +verilator+seed+6 +clk_ns=1 +hclk_ns=8
short_resets +verilator+seed+7 +rst_n_ns=2 +hreset_cycles=2
RUNS

echo "building the clock gate test"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ppe_clock_gate_tb --Mdir "$build/gate" -o ppe_clock_gate_tb \
  "$root/tests/unit/regs/ppe_clock_gate_tb.sv" "$root/rtl/ppe_clock_gate.sv" \
  "$root/tb/macros/ICGx1_ASAP7_75t_L.v" \
  > "$build/gate.build.log" 2>&1 || { tail -n 20 "$build/gate.build.log"; exit 1; }

echo "running clock_gate"
if "$build/gate/ppe_clock_gate_tb" > "$build/clock_gate.log" 2>&1 \
   && grep -q "^BENCH PASS" "$build/clock_gate.log" && ! grep -q -E "BENCH FAIL|%Error" "$build/clock_gate.log"; then
  grep "gated pulses" "$build/clock_gate.log"
else
  grep -m 10 -E "Error|FAIL" "$build/clock_gate.log" || tail -n 20 "$build/clock_gate.log"
  echo "FAILED: clock_gate"
  status=1
fi

exit $status
