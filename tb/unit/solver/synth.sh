#!/bin/bash
# ----------------------------------------------------------------------
# synth.sh    Solver-alone synthesis at ASAP7 LVT SS
# ----------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/../../.."

build=build/solver/synth
lib=build/solver/lib
mkdir -p "$build" "$lib"
export TMPDIR=/tmp

for group in AO OA INVBUF SIMPLE; do
  source_lib=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz)
  target="$lib/$(basename "$source_lib" .gz)"
  [ -s "$target" ] || zcat "$source_lib" > "$target"
done
seq_lib=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib)
abc_libs=""
for file in "$lib"/*.lib; do
  abc_libs="$abc_libs -liberty $file"
done

top=${1:-mhe_solver}
files="rtl/mhe_solver_program.sv rtl/mhe_fp_prefix_adder.sv rtl/mhe_fp_mul.sv rtl/mhe_fp_add.sv rtl/mhe_fp_divsqrt.sv"
files="$files rtl/mhe_clock_gate.sv rtl/mhe_solver.sv rtl/mhe_solution_store.sv rtl/mhe_output.sv"
files="$files rtl/mhe_sram_64x256.sv"

# Cell limits and output load of the flow's mapping
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use DFFHQx4_ASAP7_75t_*"
printf "set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n" > "$build/abc.constr"

yosys -q -l "$build/$top.log" -p "
  read_liberty -lib $seq_lib
  read_verilog -lib tb/models/fakeram7_64x256.v
  read_slang $files --top $top --keep-hierarchy
  synth -top $top
  autoname
  dfflibmap -liberty $seq_lib $dont_use
  abc -script $FLOW_HOME/scripts/${ABC_SCRIPT:-abc_speed}.script -D ${ABC_DELAY:-850} $abc_libs -liberty $seq_lib \
    $dont_use -constr $build/abc.constr
  flatten
  opt_clean -purge
  hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
  tee -o $build/$top.stat stat
  write_verilog -noattr $build/$top.v
"
grep -E "cells|Chip area" "$build/$top.stat" | head -3
