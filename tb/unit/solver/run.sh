#!/bin/bash
# ----------------------------------------------------------------------
# run.sh    Build and run the solver unit benches
# ----------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/../../.."

build=build/solver
vectors=$build/vectors
slots=${SLOTS:-160}
fp_ops=${FP_OPS:-200000}
seed=${SEED:-1}
mkdir -p "$build"

python3 model/solver_program.py --check 500 --seed "$seed"
python3 tb/unit/solver/gen_vectors.py "$vectors" --slots "$slots" --fp "$fp_ops" --seed "$seed"
counts=$(cat "$vectors/counts.txt")

rtl="rtl/mhe_solver_program.sv rtl/mhe_fp_prefix_adder.sv rtl/mhe_fp_mul.sv rtl/mhe_fp_add.sv rtl/mhe_fp_divsqrt.sv"
rtl="$rtl rtl/mhe_clock_gate.sv rtl/mhe_solver.sv rtl/mhe_solution_store.sv rtl/mhe_output.sv"
rtl="$rtl rtl/mhe_sram_64x256.sv"
models="tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram7_64x256.v"
flags="--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique"

verilator $flags --top-module fp_tb -Mdir "$build/fp_obj" \
  rtl/mhe_fp_prefix_adder.sv rtl/mhe_fp_mul.sv rtl/mhe_fp_add.sv rtl/mhe_fp_divsqrt.sv tb/unit/solver/fp_tb.sv > "$build/fp_build.log" 2>&1
verilator $flags --top-module solver_tb -Mdir "$build/solver_obj" \
  $rtl $models tb/unit/solver/solver_tb.sv > "$build/solver_build.log" 2>&1

status=0
"$build/fp_obj/Vfp_tb" +vectors="$vectors" | tee "$build/fp_run.log"
grep -q "^PASS" "$build/fp_run.log" || status=1
for mode in "+grant=100 +ready=100" "+grant=60 +ready=40" "+grant=30 +ready=10"; do
  "$build/solver_obj/Vsolver_tb" +vectors="$vectors" $counts $mode +seed="$seed" +verilator+seed+"$seed" \
    | tee "$build/solver_run.log"
  grep -q "^PASS" "$build/solver_run.log" || status=1
done
# A corrupted model result must be caught by both benches
bad=$build/vectors_bad
rm -rf "$bad"
cp -r "$vectors" "$bad"
python3 - "$bad" <<'PYTHON'
import sys
directory = sys.argv[1]
for name, line_index in (('expect.hex', 5), ('fp.hex', 100)):
    path = f'{directory}/{name}'
    lines = open(path).read().splitlines()
    text = lines[line_index]
    lines[line_index] = text[:-1] + ('0' if text[-1] != '0' else '1')
    open(path, 'w').write('\n'.join(lines) + '\n')
PYTHON
"$build/fp_obj/Vfp_tb" +vectors="$bad" > "$build/fp_bad.log"
"$build/solver_obj/Vsolver_tb" +vectors="$bad" $counts +seed="$seed" > "$build/solver_bad.log"
for log in "$build/fp_bad.log" "$build/solver_bad.log"; do
  if grep -q "^FAIL" "$log"; then
    echo "corrupted vectors caught: $(grep '^FAIL' "$log")"
  else
    echo "FAIL corrupted vectors not caught in $log"
    status=1
  fi
done
exit $status
