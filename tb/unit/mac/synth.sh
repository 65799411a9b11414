#!/bin/bash
# ----------------------------------------------------------------------
# synth.sh    MAC datapath synthesis at ASAP7 LVT SS
# ----------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/../../.."

build=build/mac/synth
lib=build/mac/lib
lanes=${MAC_LANES:-8}
mkdir -p "$build" "$lib"
export TMPDIR=/tmp

for group in AO OA INVBUF SIMPLE; do
  source_lib=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz)
  target="$lib/$(basename "$source_lib" .gz)"
  [ -s "$target" ] || zcat "$source_lib" > "$target"
done
seq_lib=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib)
abc_libs=""
printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > "$build/abc.constr"
for file in "$lib"/*.lib; do
  abc_libs="$abc_libs -liberty $file"
done

files="rtl/mhe_clock_gate.sv rtl/mhe_sram_64x256.sv rtl/mhe_rowform.sv rtl/mhe_mac_lane.sv"
files="$files rtl/mhe_mac_group.sv rtl/mhe_convert.sv rtl/mhe_nmq.sv"

# Unit, its parameters
units=(
  "mhe_mac_lane -G MAC_LANES=$lanes -G LANE=1"
  "mhe_mac_group -G MAC_LANES=$lanes -G GROUP=0"
  "mhe_rowform -G MAC_LANES=$lanes"
  "mhe_convert -G MAC_LANES=$lanes"
  "mhe_nmq"
)

for unit in "${units[@]}"; do
  read -r top parameters <<< "$unit"
  yosys -q -l "$build/$top.log" -p "
    read_liberty -lib $seq_lib
    read_verilog -lib tb/models/fakeram7_64x256.v
    read_slang $files --top $top $parameters
    synth -top $top -flatten
    dfflibmap -liberty $seq_lib
    abc -script $FLOW_HOME/scripts/abc_speed.script -D 1111 -constr $build/abc.constr $abc_libs -liberty $seq_lib
    opt_clean -purge
    hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
    tee -o $build/$top.stat stat -liberty $seq_lib $abc_libs
    write_verilog -noattr $build/$top.v
  "
  cells=$(awk '/ cells$/ {print $1; exit}' "$build/$top.stat")
  flops=$(awk '$3 ~ /^DFF/ {sum += $1} END {print sum + 0}' "$build/$top.stat")
  gates=$(awk '$3 ~ /^ICG/ {sum += $1} END {print sum + 0}' "$build/$top.stat")
  echo "$top: $cells cells, $flops flops, $gates clock gates"
done
