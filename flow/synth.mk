# ----------------------------------------------------------------------
# synth.mk    Synthesis settings of the mhe block
# ----------------------------------------------------------------------

export VERILOG_FILES           = $(MHE_RTL_FILES)
export VERILOG_INCLUDE_DIRS    = $(MHE_RTL_INCLUDES)
export SYNTH_HDL_FRONTEND      = slang
# ABC maps against 850 ps, not the 1,111 ps period. At the period it
# left ripple increment chains in the converter and the FP multiplier
# that met its own wire-free model and missed by 150 ps once placed.
export ABC_CLOCK_PERIOD_IN_PS  = 850

# The stock adder map (FAx1, HAxp5) gives slow carry chains at SS, so
# adders go through ABC like the rest of the logic.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# Hierarchy is kept so that the replicated stall_q and bcast_grp_q
# registers are not merged into one flop, and so that register names
# keep their module path.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD  = 1

# The solver program and its tables (up to 256 x 33 and 1024 x 4) are
# ROMs that synthesis maps to logic, above the stock 4,096-bit guard.
export SYNTH_MEMORY_MAX_BITS   = 16384
