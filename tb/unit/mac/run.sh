#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh    Build and run the MAC datapath unit bench
# ----------------------------------------------------------------------
set -euo pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
build=$root/build/mac
lanes_list=${LANES:-"6 8 12"}
mkdir -p "$build"
cd "$root"

sources=(
  rtl/mhe_clock_gate.sv
  rtl/mhe_sram_64x256.sv
  rtl/mhe_rowform.sv
  rtl/mhe_mac_lane.sv
  rtl/mhe_mac_group.sv
  rtl/mhe_convert.sv
  rtl/mhe_nmq.sv
  tb/models/ICGx1_ASAP7_75t_L.v
  tb/models/fakeram7_64x256.v
)

# Lint. The clock-gate model's latch makes every enable look asynchronous.
for top in mhe_rowform mhe_mac_group mhe_convert mhe_nmq; do
  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SYNCASYNCNET -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
    --top-module "$top" "${sources[@]}"
done

# Random runs: seed, stall and pause rates in permille, gap rate, vector option
runs=(
  "1 0 0 0 -"
  "2 40 0 200 -"
  "3 80 300 100 -"
  "4 20 600 0 -"
  "5 30 200 50 --big"
)

# Directed cases, each plain and again under random stalls, pauses and gaps
cases=(
  "empty_after_full 1 0 0 0"
  "empty_cell0 1 0 0 0"
  "empty_vertex 1 0 0 0"
  "reset_empty 1 0 0 0"
  "stall_end 1 0 0 0"
  "empty_after_full 2 40 300 100"
  "empty_cell0 2 40 300 100"
  "empty_vertex 2 40 300 100"
  "reset_empty 2 40 300 100"
  "stall_end 2 40 300 100"
)

failures=0
failed=()

# One simulation and its slot check
simulate() {
  local out=$1
  local start
  start=$(date +%s%N)
  shift
  if ! "$@" > "$out/sim.log" 2>&1; then
    grep -E "Fatal|Error|error|%F" "$out/sim.log" | head -n 5 || tail -n 5 "$out/sim.log"
    echo "FAIL $(basename "$out"): simulation stopped"
    failures=$((failures + 1))
    failed+=("$(basename "$out")")
    return
  fi
  grep "^mac_tb" "$out/sim.log" || true
  echo "$(basename "$out"): simulation $(( ($(date +%s%N) - start) / 1000000 )) ms"
  if ! python3 tb/unit/mac/mac_vectors.py check "$out"; then
    failures=$((failures + 1))
    failed+=("$(basename "$out")")
  fi
}

# Flops without a reset start at random values at run time, standing in for
# unknown accumulators after power-up
for lanes in $lanes_list; do
  obj=$build/obj_$lanes
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 2 \
       --x-assign unique --x-initial unique \
       -GMAC_LANES="$lanes" --top-module mac_tb --Mdir "$obj" -o mac_tb \
       "${sources[@]}" tb/unit/mac/mac_tb.sv > "$build/build_$lanes.log" 2>&1; then
    tail -n 20 "$build/build_$lanes.log"
    echo "FAIL mac: bench build at $lanes lanes"
    exit 1
  fi

  for run in "${runs[@]}"; do
    read -r seed stall pause gap option <<< "$run"
    out=$build/lanes${lanes}_seed$seed
    [ "$option" = "-" ] && option=""
    python3 tb/unit/mac/mac_vectors.py generate "$out" --lanes "$lanes" --seed "$seed" $option
    simulate "$out" "$obj/mac_tb" +dir="$out" +tokens="$(wc -l < "$out/tokens.hex")" \
      +seed="$seed" +stall="$stall" +pause="$pause" +gap="$gap" +verilator+rand+reset+2 +verilator+seed+"$seed"
  done

  for run in "${cases[@]}"; do
    read -r name seed stall pause gap <<< "$run"
    out=$build/lanes${lanes}_${name}_seed$seed
    python3 tb/unit/mac/mac_vectors.py generate "$out" --lanes "$lanes" --seed "$seed" --case "$name"
    simulate "$out" "$obj/mac_tb" +dir="$out" +tokens="$(wc -l < "$out/tokens.hex")" \
      +seed="$seed" +stall="$stall" +pause="$pause" +gap="$gap" +verilator+rand+reset+2 +verilator+seed+"$seed"
  done
done

# Four-state runs at eight lanes, so unknowns reaching the queue stop them.
# The reset case is cut to its first three frames: an empty frame from
# power-up, a full one, and an empty one after a core reset.
if iverilog -g2012 -o "$build/mac_tb.vvp" -s mac_tb -P mac_tb.MAC_LANES=8 \
     "${sources[@]}" tb/unit/mac/mac_tb.sv > "$build/icarus_build.log" 2>&1; then
  out=$build/icarus_seed2
  python3 tb/unit/mac/mac_vectors.py generate "$out" --lanes 8 --seed 2
  simulate "$out" vvp -n "$build/mac_tb.vvp" +dir="$out" +tokens="$(wc -l < "$out/tokens.hex")" \
    +seed=2 +stall=40 +gap=200
  out=$build/icarus_reset_empty
  python3 tb/unit/mac/mac_vectors.py generate "$out" --lanes 8 --seed 1 --case reset_empty --frames 3
  simulate "$out" vvp -n "$build/mac_tb.vvp" +dir="$out" +tokens="$(wc -l < "$out/tokens.hex")" +seed=1
else
  grep -v "sorry: constant selects" "$build/icarus_build.log" | grep -E "error" | head -n 5
  echo "FAIL icarus build: four-state runs not made"
  failures=$((failures + 1))
  failed+=("icarus_build")
fi

if [ "$failures" -ne 0 ]; then
  echo "FAIL mac: $failures runs (${failed[*]})"
  exit 1
fi
echo "PASS mac"
