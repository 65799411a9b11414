# ----------------------------------------------------------------------
# place.mk    Placement and scan stitching settings
# ----------------------------------------------------------------------

export PLACE_DENSITY         = 0.62

# Timing-driven global placement runs repair_design over all 94,000 nets
# at each of its passes, over 30 minutes here, while wirelength-driven
# placement met core_clk at placement (runs/r03). Timing is repaired
# after the tree.
export GPL_TIMING_DRIVEN     = 0
export POST_GLOBAL_PLACE_TCL = $(MHE_FLOW)/scan_stitch.tcl

# Chains 0 to 13 are core_clk chains and 14 to 15 cfg_clk chains, as
# the SDCs assume.
export MHE_SCAN_CHAINS       = 16
export MHE_CFG_SCAN_CHAINS   = 2

# First stages of the mhe_sync instances, which scan_stitch.tcl keeps
# directly ahead of their second stage
export MHE_SYNC_FIRST_PATTERN = *_sync/*meta_q*
