# ----------------------------------------------------------------------
# eco.mk    Threshold-voltage ECO on the routed database
# ----------------------------------------------------------------------
# Read by the Makefile; with flow/eco.tcl, the input of the eco stage's
# content hash, so a change here restarts from the routed database.

# Hold margin in ps at the fast corner, on the routed database's own
# extraction, read for each corner on its own. The margin is kept against
# a difference between this extraction and sign-off's, which run r11
# measures; in run r15 sign-off read a shift-mode hold path 3.7 ps below
# this stage's worst figure. Sign-off aims at 6 ps, and in run r21 it read
# the worst internal path 6.0 ps and hom_ready 4.4 ps after this stage
# had kept 6, so 9 ps are kept.
ECO_HOLD_MARGIN := 9

# A cell goes slower for hold only where every setup path through it keeps
# this many ps at SS. With 30 ps, run r24 logged no such cell on 21 hold
# paths, 11 of them into the converter's slots; 15 ps stays above the
# setup margin below.
ECO_SETUP_KEEP := 15

# Setup margin in ps at the slow corner, as in the repairs before the
# route. This stage's extraction read the worst setup path of run r20
# within 0.1 ps of sign-off's.
ECO_SETUP_MARGIN := 12

# A cell goes faster for setup only where every hold path through its
# output keeps this many ps at FF.
ECO_HOLD_KEEP := 20
