#!/bin/bash
# ----------------------------------------------------------------------
# synth.sh    MAC datapath synthesis at ASAP7 LVT SS
# ----------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/../../.."

lanes=${MAC_LANES:-6}
build=build/mac/synth_$lanes
lib=build/mac/lib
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

files="rtl/mhe_clock_gate.sv rtl/mhe_sram_64x256.sv rtl/mhe_rowform.sv rtl/mhe_mac_lane.sv"
files="$files rtl/mhe_mac_group.sv rtl/mhe_convert.sv rtl/mhe_nmq.sv"

# Cell limits and output load of the flow's mapping
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use DFFHQx4_ASAP7_75t_*"
printf "set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n" > "$build/abc.constr"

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
  if [ -n "${TOPS:-}" ] && [[ " $TOPS " != *" $top "* ]]; then
    continue
  fi
  yosys -q -l "$build/$top.log" -p "
    read_liberty -lib $seq_lib
    read_verilog -lib tb/models/fakeram7_64x256.v
    read_slang $files --top $top $parameters --keep-hierarchy
    synth -top $top
    autoname
    dfflibmap -liberty $seq_lib $dont_use
    abc -script $FLOW_HOME/scripts/${ABC_SCRIPT:-abc_speed}.script -D ${ABC_DELAY:-850} $abc_libs -liberty $seq_lib \
      $dont_use -constr $build/abc.constr
    flatten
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
