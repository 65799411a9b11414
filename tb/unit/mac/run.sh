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

# Runs: seed, stall and pause rates in permille, gap rate, vector option
runs=(
  "1 0 0 0 -"
  "2 40 0 200 -"
  "3 80 300 100 -"
  "4 20 600 0 -"
  "5 30 200 50 --big"
)

failures=0
for lanes in $lanes_list; do
  obj=$build/obj_$lanes
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 2 \
    -GMAC_LANES="$lanes" --top-module mac_tb --Mdir "$obj" -o mac_tb \
    "${sources[@]}" tb/unit/mac/mac_tb.sv > "$build/build_$lanes.log" 2>&1
  for run in "${runs[@]}"; do
    read -r seed stall pause gap option <<< "$run"
    out=$build/lanes${lanes}_seed$seed
    [ "$option" = "-" ] && option=""
    python3 tb/unit/mac/mac_vectors.py generate "$out" --lanes "$lanes" --seed "$seed" $option
    "$obj/mac_tb" +dir="$out" +tokens="$(wc -l < "$out/tokens.hex")" +seed="$seed" +stall="$stall" +pause="$pause" +gap="$gap" | tee "$out/sim.log"
    python3 tb/unit/mac/mac_vectors.py check "$out" || failures=$((failures + 1))
  done
done

# Four-state run at the default lane count, so unknowns reaching the queue stop it
out=$build/icarus_seed2
python3 tb/unit/mac/mac_vectors.py generate "$out" --lanes 8 --seed 2
iverilog -g2012 -o "$build/mac_tb.vvp" -s mac_tb -P mac_tb.MAC_LANES=8 \
  "${sources[@]}" tb/unit/mac/mac_tb.sv > "$build/icarus_build.log" 2>&1
vvp -n "$build/mac_tb.vvp" +dir="$out" +tokens="$(wc -l < "$out/tokens.hex")" +seed=2 +stall=40 +gap=200 \
  | tee "$out/sim.log"
python3 tb/unit/mac/mac_vectors.py check "$out" || failures=$((failures + 1))

if [ "$failures" -ne 0 ]; then
  echo "FAIL mac: $failures runs"
  exit 1
fi
echo "PASS mac"
