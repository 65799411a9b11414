#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh    Build and run the front-end smoke bench
# ----------------------------------------------------------------------
set -euo pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
build=$root/build/front
mkdir -p "$build"
cd "$root"

sources=(
  rtl/mhe_clock_gate.sv
  rtl/mhe_sram_256x64.sv
  rtl/mhe_reset_sync.sv
  rtl/mhe_ingest.sv
  rtl/mhe_point_store.sv
  rtl/mhe_sequencer.sv
  tb/models/ICGx1_ASAP7_75t_L.v
  tb/models/fakeram_256x64.v
)

# Lint of the three units. The clock-gate model's latch makes every enable
# look asynchronous to Verilator, so SYNCASYNCNET is off.
for top in mhe_ingest mhe_point_store mhe_sequencer; do
  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SYNCASYNCNET --top-module "$top" "${sources[@]}"
done

# Four-state simulation at the shortest and longest contribution times
# (12 and 6 lanes)
for cycles in 8 15; do
  iverilog -g2012 -P front_tb.T=$cycles -o "$build/front_tb_t$cycles.vvp" -s front_tb \
    "${sources[@]}" tb/unit/front/front_tb.sv
  vvp -n "$build/front_tb_t$cycles.vvp" > "$build/front_tb_t$cycles.log"
  grep -E '^(frame|tokens|ERROR|PASS|FAIL)' "$build/front_tb_t$cycles.log"
  grep -q '^PASS front$' "$build/front_tb_t$cycles.log"
done
