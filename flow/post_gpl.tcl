# ----------------------------------------------------------------------
# post_gpl.tcl    Spare cells, then scan chains, after global placement
# ----------------------------------------------------------------------

# The spare flops are placed first, so that the chains take them in by
# location like any other scan flop of their clock.
source $::env(MHE_FLOW)/spares.tcl
source $::env(MHE_FLOW)/scan_stitch.tcl
