# ----------------------------------------------------------------------
# mhe_trial.toml    Sign-off configuration of the trial ECO
# ----------------------------------------------------------------------

# Run from the patched copy of the project that make eco writes
# (build/eco/trial/src), whose design.json names the patched RTL.
include = "signoff/mhe_common.toml"
design  = "design.json"
patience = 2

[vars]
eco = "build/eco/trial/flow/results/asap7/mhe/eco_trial"

# The patched RTL's own synthesis, so that equivalence compares the
# spares' new logic with the change as synthesized, and the ECO's
# database and GDS written from the spliced DEF
[files]
synth = "$eco/1_2_yosys.v"
odb   = "$eco/6_final.odb"
gds   = "$eco/6_final.gds"

# A metal-only change: the base's cells stay where they are, fill and
# taps included, and the die and pins stay those of the released base.
[frozen]
start  = "build/flow/results/asap7/mhe/base/6_final.odb"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "the trial ECO reconnects spare cells of release 1.2's base in the metal and via layers only, and renames two flops to their registers' names (one cell added and one removed each in the figures)"
