# ----------------------------------------------------------------------
# place.mk    Placement and scan stitching settings
# ----------------------------------------------------------------------

export PLACE_DENSITY         = 0.62

# Timing-driven global placement runs repair_design over all 94,000 nets
# at each of its passes, over 30 minutes here, while wirelength-driven
# placement met core_clk at placement (runs/r03). Timing is repaired
# after the tree.
export GPL_TIMING_DRIVEN     = 0
export POST_GLOBAL_PLACE_TCL = $(MHE_FLOW)/post_gpl.tcl

# Chains 0 to 13 are core_clk chains and 14 to 15 cfg_clk chains, as
# the SDCs assume.
export MHE_SCAN_CHAINS       = 16
export MHE_CFG_SCAN_CHAINS   = 2

# First stages of the mhe_sync instances, which scan_stitch.tcl keeps
# directly ahead of their second stage
export MHE_SYNC_FIRST_PATTERN = *_sync/*meta_q*

# Spare cell groups (flow/spares.tcl): grid pitches, and the distances in
# um (Manhattan) within which every point of the open rows has a whole
# group, every point of an SRAM channel some group, and every cfg_clk
# register a cfg_clk spare flop. A gap between macros up to
# MHE_SPARE_CHANNEL_GAP wide is a channel. A pitch of 42 x 21 um, set
# onto the core's edges, leaves most open points within 19 um of a
# group's cells, and coverage groups take the rest. At 44 x 22 um one
# output buffer on the east edge was 20.1 um from its group.
export MHE_SPARE_PITCH_X       = 42
export MHE_SPARE_PITCH_Y       = 21
export MHE_SPARE_REACH         = 20
export MHE_SPARE_CHANNEL_REACH = 30
export MHE_SPARE_CFG_REACH     = 25
export MHE_SPARE_CHANNEL_GAP   = 30

# The flow clears the floorplan's variables in later stages, so the
# macros' row halos reach spares.tcl under names of its own.
export MHE_SPARE_HALO_X        = $(MACRO_ROWS_HALO_X)
export MHE_SPARE_HALO_Y        = $(MACRO_ROWS_HALO_Y)
