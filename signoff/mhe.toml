# ----------------------------------------------------------------------
# mhe.toml    Sign-off configuration of the mhe block
# ----------------------------------------------------------------------

include = "signoff/mhe_common.toml"
design  = "design.json"

# The block has about 100,000 placed cells and a 38,600 um2 die: every
# tool of the full run gets twice its default time.
patience = 2

# The flow's work folder under build/, which make's WORK names
[vars]
work = "flow"

# The flow's synthesized netlist, routed database and merged GDS
[files]
synth = "build/$work/results/asap7/mhe/base/1_2_yosys.v"
odb   = "build/$work/results/asap7/mhe/base/6_final.odb"
gds   = "build/$work/results/asap7/mhe/base/6_final.gds"

