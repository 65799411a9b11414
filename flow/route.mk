# ----------------------------------------------------------------------
# route.mk    Routing and finishing settings
# ----------------------------------------------------------------------

export SKIP_REPORT_METRICS = 0

# The kit ships no layout of its fake SRAMs, only their LEF abstracts, so
# the merged GDS keeps the two macro cells empty.
export GDS_ALLOW_EMPTY = fakeram.*

export PRE_GLOBAL_ROUTE_TCL = $(MHE_FLOW)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(MHE_FLOW)/post_grt.tcl

# Hold uncertainty in ps added, in the global route's repairs only, at
# the converter's slot registers, which ended under +6 ps of hold in run
# r24: the repairs' 10 ps margin becomes about 13 ps there
export MHE_SLOT_HOLD_EXTRA = 3

# Hold uncertainty in ps added, in the global route's repairs only, at
# the registers whose scan input a spare flop drives: those hops lost up
# to 19 ps from the global route to the extraction in run r27, and the
# eco stage may not slow a spare
export MHE_SPARE_HOLD_EXTRA = 15
