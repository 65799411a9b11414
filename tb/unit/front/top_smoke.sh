#!/usr/bin/env bash
# ----------------------------------------------------------------------
# top_smoke.sh    Lint, elaborate and smoke-simulate the whole block
# ----------------------------------------------------------------------
set -euo pipefail

root=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
build=$root/build/front/top
mkdir -p "$build"
cd "$root"

models=(
  tb/models/ICGx1_ASAP7_75t_L.v
  tb/models/fakeram_256x64.v
  tb/models/fakeram7_64x256.v
)

failed=()

# Lint
if verilator --lint-only --top-module mhe -f rtl/files.f "${models[@]}" > "$build/lint.log" 2>&1; then
  echo "lint: clean"
else
  grep '^%' "$build/lint.log"
  failed+=(lint)
fi

# Elaboration and generic synthesis, with the macros and the clock gate as black boxes
export TMPDIR=/tmp
if yosys -q -l "$build/elaborate.log" -p "
  read_verilog -lib ${models[*]}
  read_slang -f rtl/files.f --top mhe
  hierarchy -check -top mhe
  synth -top mhe
  check -assert
  tee -o $build/elaborate_stat.txt stat -top mhe
" > /dev/null 2>&1; then
  echo "yosys: synthesized"
else
  grep -i 'error' "$build/elaborate.log" | head -20
  failed+=(yosys)
fi

# Vectors from the reference model, then the smoke simulation
PYTHONPATH=$root python3 tb/unit/front/top_smoke.py "$build"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module top_smoke_tb -j 2 --build-jobs 2 \
  -Mdir "$build/obj" -o top_smoke_tb -f rtl/files.f "${models[@]}" tb/unit/front/top_smoke_tb.sv \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
"$build/obj/top_smoke_tb" +vectors="$build" | tee "$build/top_smoke.log"
grep -q '^PASS top smoke$' "$build/top_smoke.log" || failed+=(simulation)

if (( ${#failed[@]} )); then
  echo "FAIL: ${failed[*]}"
  exit 1
fi
echo "PASS"
