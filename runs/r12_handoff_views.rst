.. ----------------------------------------------------------------------
.. r12_handoff_views.rst    Hand-off views and timing triage of r11
.. ----------------------------------------------------------------------

=================================
r12: Hand-off views and triage
=================================

Run r12 builds the views that go to the ISP top and the timing triage
report from the final database of r11. ``make views`` first redid the eco
and final stages, because a comment in ``flow/eco.tcl`` had changed after
r11's eco ran. The eco stage made the same three swaps and read the same
figures (setup +29.4 ps, hold +0.3 ps on its own extraction, 0 slew
misses), so the final database is r11's.

``make signoff SIGNOFF_ARGS="--record -j 14"`` then ran on this database
at commit 83933cd and passed all six of its steps: sign-off (SIGNOFF PASS,
28 checks passed, 6 not applicable), the views, the triage,
``check_layout.py``, the scan shift simulation (16 of 16 chains) and the
four-state reset run. The recorded figures equal r11's, so
``runs/signoff.csv`` did not change.

Views
=====

``flow/views.tcl`` runs four OpenROAD sessions: the SS model with the
abstract, the FF model, and the SDC of each mode. Each model is written
with its corner alone, and without the SDC's BUFx2 input drivers, which
``write_timing_model`` would count into every arc. The abstract from
``write_abstract_lef -bloat_occupied_layers`` blocks M7 in full. The
session replaces that obstruction by the die less the block's 42 M7
routing blockages, as the specification's floorplan section requires::

    MHE-VIEWS M7: 42 reserved columns left open
    MHE-VIEWS done slow

``scripts/check_views.py`` holds the eight views to the netlist's ports,
the die and the M7 plan, and passed::

    Abstract: die 238.464 x 162.000 um, 388 signal pins, 42 M7 obstructions, 33.8% of M7 left open.
    SPEF: 102933 nets.
    check_views: PASS (8 views)

The worst port of each interface in the models, in ps from the clock edge
at the block's pin, is given below. The insertion delay is inside the
models (core_clk 267 to 422 ps at SS, 164 to 245 ps at FF).

=================  ========  ========  =======  =========  =========
Interface          Clock     SS setup  SS hold  SS output  FF output
=================  ========  ========  =======  =========  =========
point input        core_clk  99.7      240.2    .          .
point ready        core_clk  .         .        767.7      473.0
homography output  core_clk  .         .        599.6      361.4
homography ready   core_clk  -134.5    238.9    .          .
ring input         cfg_clk   53.6      98.0     .          .
ring output        cfg_clk   .         .        300.2      170.7
=================  ========  ========  =======  =========  =========

The check was run once on a copy of the views with one hold arc of
``pt_data[5]`` renamed in the FF model and M7 blocked in full in the
abstract. It failed on both::

    check_views: FAIL: mhe.lef: 0.0% of M7 open, planned 33.3%
    check_views: FAIL: mhe_ff.lib: pt_data[5] lacks a setup or hold arc to core_clk

The models were not read back into a top-level timing run, since there is
no top in this project.

Triage
======

``make triage`` times the final database with its SPEF in the functional
mode, setup at SS and hold at FF, each corner in its own session. The
table gives each class.

=================  =====  =========  ===========  ===========  ======  ======  =====================================
Class              Paths  SS setup   FF hold      Worst net    Loads   Group   Note
=================  =====  =========  ===========  ===========  ======  ======  =====================================
Flag to copies     11     +271.7     +120.9       full_next    11      stall   adverse skew of about 95 ps at SS
Copies to enables  184    +502.7     +26.5        rowform      10      stall   five drivers with 10 loads
Row to group       454    +628.8     +10.7        bcast_start  24      bcast   includes the groups' data clock gate
Group to lane      243    +473.4     +9.3         grp_phase    19      bcast   the phase select of the operand mux
=================  =====  =========  ===========  ===========  ======  ======  =====================================

The worst setup path of the flag class starts in lane 0's end mark, whose
clock arrives about 95 ps after that of the sequencer's stall copy. This is
the case the specification's timing budget section describes, in which skew
adds to the path, and the class still has 271.7 ps of slack. The broadcast
hold margins are the smallest, at 9 to 11 ps on top of the 8 ps hold
uncertainty.

``scripts/triage.py`` fails on a raw output with one class line removed::

    triage: error: fast: no paths of class row_to_group
    triage: 1 error, no report written

Only the worst path to each endpoint is read, and the fanout figure covers
the data part of those paths, without clock nets.
