#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_bench.sh    Build and run the top-level testbench
# ----------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

# Runs whose plusargs match the optional argument, all by default
pattern="${1:-.}"
threads="${BENCH_THREADS:-3}"
build="${BENCH_BUILD:-build/bench}"
mkdir -p "$build/logs"

# Sources and runs from design.json
mapfile -t sources < <(python3 - <<'PY'
import json
design = json.load(open('design.json'))
for name in design['files']:
    print(name)
for name in ('tb/models/ICGx1_ASAP7_75t_L.v', 'tb/models/fakeram_256x64.v', 'tb/models/fakeram7_64x256.v'):
    print(name)
for name in design['bench']['files']:
    print(name)
PY
)
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

for source in "${sources[@]}"; do
  [[ -f "$source" ]] || { echo "missing source $source"; exit 1; }
done

# Build
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --top-module mhe_tb -j "$threads" --build-jobs "$threads" \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  -Mdir "$build/obj" -o mhe_tb "${sources[@]}" > "$build/logs/build.log" 2>&1 \
  || { tail -30 "$build/logs/build.log"; echo "bench build failed"; exit 1; }
echo "build: $(( $(date +%s) - start )) s"

# Runs
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  [[ "$run" =~ $pattern ]] || continue
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  run_start=$(date +%s.%N)
  set +e
  # shellcheck disable=SC2086
  timeout 600 "$build/obj/mhe_tb" +verilator+seed+1 $run "+period_ns=$period" > "$log" 2>&1
  status=$?
  set -e
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [[ $status -eq 0 && "$last" == "BENCH PASS" ]] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %-45s %7.2f s  %s\n' "$verdict" "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done
echo "runs: $(echo "$(date +%s.%N) - $total_start" | bc | cut -c1-6) s, $failed failed"
[[ $failed -eq 0 ]]
