# ----------------------------------------------------------------------
# droute.mk    Detailed-route settings
# ----------------------------------------------------------------------
# Read by the Makefile, not by config.mk, so that a change here restarts
# the build from the global-route database only. This file is the input
# of the route stage's content hash.

# The router runs alone on the machine, so it takes 14 of the 15 cores.
# Runs repeat exactly at a fixed thread count; this one is pinned here.
DR_CORES := 14

# Passes of the detailed router, counted from 0. r09's three passes on
# 14 threads took 67 minutes and left 4,118 faults; r10's four passes took
# 72 minutes, the fourth from 3,987 faults to 126. Later passes work only where
# faults are left, and the router stops at the first pass that leaves
# none, so up to eight passes are allowed. Run r23 (release 1.2's base
# with spares) reached none only in its eighth pass, so ten are allowed.
DR_END_ITER := 9

# The router writes its fault list after every pass instead of every
# fifth, so that a run shows where the faults of its later passes lie.
# These arguments replace the flow's own, of which this block sets no
# other.
export DETAILED_ROUTE_ARGS := -droute_end_iter $(DR_END_ITER) -verbose 1 -drc_report_iter_step 1

# Antenna repair runs at global route, where r05 and r07 ended with no
# violating nets. Repair after the detailed route would run the router
# again for each repair pass, so it is left out while the route is
# capped; the router's antenna report and sign-off's antenna check still
# judge the routed database.
DR_SKIP_ANTENNA_POST := 1
