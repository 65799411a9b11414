#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh    Build and run the configuration unit bench
# ----------------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/cfg
seeds=${SEEDS:-"1 2 3"}
tests=${TESTS:-"regs ring commit commit_core_reset status status_core_reset cfg_reset both_resets short_core_reset byte_write reset_readback"}

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

sources="
  rtl/mhe_sync.sv
  rtl/mhe_clock_gate.sv
  tb/models/ICGx1_ASAP7_75t_L.v
  rtl/mhe_reset_sync.sv
  rtl/mhe_cfg_ring.sv
  rtl/mhe_cfg_regs.sv
  rtl/mhe_core_cfg.sv
  tb/unit/cfg/cfg_tb.sv
"

cd "$root"
for file in $sources; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    exit 1
  fi
done

# ----------------------------------------------------------------------
# Lint and build
# ----------------------------------------------------------------------

mkdir -p "$build"

# The status word's top three bits are reserved, and the cfg side leaves them unread.
# The clock-gate model's latch makes every enable look asynchronous to Verilator.
gate="rtl/mhe_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.v"
if ! verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SYNCASYNCNET --top-module mhe_core_cfg rtl/mhe_sync.sv $gate rtl/mhe_core_cfg.sv > "$build/lint.log" 2>&1 ||
   ! verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SYNCASYNCNET -Wno-UNUSEDSIGNAL --top-module mhe_cfg_regs rtl/mhe_sync.sv $gate rtl/mhe_cfg_regs.sv >> "$build/lint.log" 2>&1 ||
   ! verilator --lint-only -Wall --top-module mhe_cfg_ring rtl/mhe_cfg_ring.sv >> "$build/lint.log" 2>&1; then
  cat "$build/lint.log"
  echo "FAIL lint"
  exit 1
fi

if ! verilator --binary --timing -j 2 --top-module cfg_tb \
     -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD --x-assign unique --x-initial unique \
     -Mdir "$build/obj" -o cfg_tb $sources > "$build/build.log" 2>&1; then
  tail -n 40 "$build/build.log"
  echo "FAIL build"
  exit 1
fi

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

failures=0
for test in $tests; do
  for seed in $seeds; do
    log=$build/$test.$seed.log
    timeout 900 "$build/obj/cfg_tb" +test="$test" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1
    if grep -q "^PASS $test\$" "$log"; then
      echo "PASS $test seed $seed"
    else
      grep -m 5 -E "^(ERROR|FAIL)" "$log"
      echo "FAIL $test seed $seed"
      failures=$((failures + 1))
    fi
    grep "^NOTE" "$log" | sed "s/^/  /"
  done
done

# ----------------------------------------------------------------------
# Four-state runs
# ----------------------------------------------------------------------

# Icarus starts every flop at X, so a reset that leaves state unknown fails here
if ! iverilog -g2012 -o "$build/cfg_tb.vvp" $sources > "$build/icarus_build.log" 2>&1; then
  grep -v "sorry: constant selects" "$build/icarus_build.log" | tail -n 20
  echo "FAIL icarus build"
  exit 1
fi

for test in $tests; do
  log=$build/$test.icarus.log
  timeout 900 vvp -n "$build/cfg_tb.vvp" +test="$test" > "$log" 2>&1
  if grep -q "^PASS $test\$" "$log" && ! grep -q "^VVP ERROR" "$log"; then
    echo "PASS $test four-state"
  else
    grep -m 5 -E "^(ERROR|FAIL|VVP)" "$log"
    echo "FAIL $test four-state"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures runs"
  exit 1
fi
echo "PASS all runs"
