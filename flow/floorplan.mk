# ----------------------------------------------------------------------
# floorplan.mk    Floorplan, pin, macro and grid settings
# ----------------------------------------------------------------------

# flow/floorplan.py writes DIE_AREA and CORE_AREA from the synthesised
# cell area.
-include $(MHE_OUTLINE_MK)

export MHE_UTILIZATION      = 0.54
export MHE_ASPECT           = 1.5

# Release 1.1's core, kept so that later releases drop in with the same
# outline and pins. The spare cells add under 1% of cell area.
export MHE_CORE_SIZE        = 225.072 149.040

export FOOTPRINT_TCL        = $(MHE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL   = $(MHE_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL  = $(MHE_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(MHE_FLOW)/blockages.tcl
export TAPCELL_TCL          = $(MHE_FLOW)/tapcell.tcl
export PDN_TCL              = $(MHE_FLOW)/pdn.tcl

export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.35

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# One third of the M7 tracks is reserved for the ISP buses crossing
# over: 30 tracks in every 90, which is also the M5 strap period.
export MHE_M7_PERIOD_TRACKS   = 90
export MHE_M7_RESERVED_TRACKS = 30
export MHE_M7_PHASE_TRACKS    = 0

# Reset pins, whose two-stage synchronizers scan_replace.tcl leaves
# without scan
export MHE_RESET_PORTS = core_rst_n cfg_rst_n
