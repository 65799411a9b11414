# ----------------------------------------------------------------------
# cts.mk    Clock tree and timing repair settings
# ----------------------------------------------------------------------

# CTS_ARGS replaces the flow's own arguments, so all are given. The SRAMs
# stay on the tree builder's macro tree, which balances them against the
# registers: hung on the nearest register leaf instead, they were clocked
# 80 ps after the flops that feed them at SS (runs/r06). The tree builder
# ignores -balance_levels (CTS-0132), and r18's placement gives the same
# tree database without it, so it is not given.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# The tree's root nets are routed without the builder's double-spacing
# rule. Each clock gate's output is a root, so run r19 carried 661 such
# rules over 6.7 mm of clock wire, and these nets held most of the clock
# faults in the detailed route's later passes (343 of 476 in the third,
# 41 of 45 in the fourth and 2 of 4 in the sixth), and the route needed
# seven of its eight passes. Clock slew at TT was 37.9 ps of
# 60, which leaves room for the coupling of single spacing.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -apply_ndr none -buf_list {$(CTS_BUF_LIST)}
# Largest span (half perimeter of the pins) of a clock leaf net, in um,
# for the spare flops' leaves and the split of long leaves in
# post_cts.tcl. The specification allows about 40 um; legalization moves
# a cell by a few um.
export MHE_LEAF_SPAN          = 36
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(MHE_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(MHE_FLOW)/post_cts.tcl
# A shift hop behind one hold buffer holds by about 10 ps without it at FF
# (runs/r06), so a 20 ps margin cost a buffer on nearly every scan input.
# Flat timing at a parent has read hold inside a block 4 to 6 ps worse
# than the block alone, so sign-off aims at 6 ps at FF. With a margin of
# 6 ps here and at global route, release 1.1 signed off at +6.0 ps on
# internal paths and +4.4 ps from hom_ready (run r21), so 10 ps are kept.
export HOLD_SLACK_MARGIN      = 10
# Release 1.2's repairs aimed at 0 ps of setup, and its sign-off setup
# at SS, +4.5 ps, was what the eco stage's last swaps reached (run r24).
# The repairs after the tree and at global route keep 12 ps, so that
# timing repair buffers a D pin's driver where its slew costs setup. The
# slew margin of repair stays as it was: a tighter one across the block
# buffered 49 nets and cost 12.2 ps of setup in run r15.
export SETUP_SLACK_MARGIN     = 12

# The free-running registers' tree drifts later against the gated trees
# from the tree stage to the extraction: by 9.3 ps in run r21 and 19.9 ps
# in run r24 (runs/r26_clock_causes). post_cts.tcl takes delay buffers
# out of the free tree's root while that brings the two means closer with
# this drift added.
export MHE_FREE_TREE_DRIFT    = 15
