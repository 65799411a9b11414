.. ----------------------------------------------------------------------
.. r07_grid_drc.rst    Deck run on the r07 grid before routing
.. ----------------------------------------------------------------------

=====================================
r07 grid: deck run before routing
=====================================

Purpose
=======

The kit's deck had never run on this grid. Run r07's global-route database
(commit 6417def) was given fill cells, streamed with the flow's own GDS
step and judged by ``signoff run --only drc`` while detailed routing ran.
Signal wires are absent, so only the grid, the cells and the fill are
judged. The deck ran on 82 of the die's 408 windows, the default draw.

Result
======

=====================  ===================  ====================================
GDS                    Judged markers       Rules
=====================  ===================  ====================================
as pdngen built it     269                  M6.W.2 (max. vertical M6 width 640 nm)
V5, V6 arrays trimmed  269 + 32             M6.W.2, V7.M7.EN.1
V5, V6, V7 and bars    0                    none
=====================  ===================  ====================================

Each M5-M8 stack is as tall as the M8 strap, 1.2 um. Its M6 pads, and a
DRCFILL bar that pdngen adds to close them, are 1.17 um high, and M6, a
horizontal layer, allows 0.64 um across. Trimming only the V5 and V6 arrays
left the bar in place and took the M7 end enclosure from the V7 cuts.

``flow/grid_vias.tcl`` now cuts the V5, V6 and V7 arrays of every stack to
8 rows and the bar to 0.614 um. It runs in the final stage, on the routed
database, before the final database and DEF are written, so the routed
database stays as it is. 3,690 vias and 1,230 bars were trimmed. With it the
deck finds no judged marker. 24,873 markers in 13 rules that stock blocks
also break are counted apart by sign-off.

Not done
========

A second draw of windows (``--seed 2``) was started and stopped, since its
15 deck processes slowed the detailed route beside it.
