.. ----------------------------------------------------------------------
.. integration.rst    Integration notes for the mhe block
.. ----------------------------------------------------------------------

=========================================
Mesh Homography Estimator: Integration
=========================================

1 Views
=======

The block is delivered as one flat hard macro, ``mhe``, with the views in
the table below. ``make views`` builds them from the final database of the
flow into ``build/flow/views`` and checks them against each other with
``scripts/check_views.py``.

==================  ==========================================================
File                Contents
==================  ==========================================================
``mhe.gds``         routed layout with fill, streamed by the flow
``mhe.lef``         abstract: pins, supply straps, obstructions
``mhe_ss.lib``      timing model at SS (0.63 V, 100 C), functional mode
``mhe_ff.lib``      timing model at FF, functional mode
``mhe.v``           final gate-level netlist, without supplies
``mhe.spef``        parasitics of the final database (the kit has one RC corner)
``mhe_func.sdc``    functional constraints, written from the final database
``mhe_shift.sdc``   shift-mode constraints, written from the final database
==================  ==========================================================

The views are built from a routed database that passed the project's
sign-off (SIGNOFF PASS, run r11). Figures on paths through the SRAMs rest on
their typical-only Liberty with a 10% derate and are estimates.

2 Clocks and timing models
==========================

Each model is written in an OpenROAD session with its own corner alone, since
a session with both corners gives the fast model the slow clock-to-output and
hides hold misses at the top. The models include the block's 5% on-chip
variation (10% on the SRAMs), so the top should set a derate of 1.0 on the
``mhe`` cell and not derate its arcs again. The input drivers of the block's
SDC are left out of the models, because the top's netlist gives each input
its real driver.

The models time the functional mode, with ``scan_en`` at 0. The scan ports
and ``scan_en`` therefore have no arcs, and shift mode is timed flat with
the netlist, the SPEF and ``mhe_shift.sdc``. The supplies ``VDD`` and ``VSS``
appear in the models as inputs without arcs, as the timer writes them.

The clock arrives at the block's registers after the insertion delay that
the models carry as clock tree path arcs. The top balances its own tree to
these figures (run r11, ``make views``):

============  =================  =================
Clock         SS insertion (ps)  FF insertion (ps)
============  =================  =================
``core_clk``  267 to 422         164 to 245
``cfg_clk``   146 to 165         91 to 103
============  =================  =================

Because the insertion delay is inside the models, their setup figures are
small or negative and their hold figures large, as the next table gives for
the worst port of each interface at SS, in ps from the clock edge at the
block's pin (clock-to-output at the port loads of the interface specification).

=================  ========  ======  =====  ===============
Interface          Clock     Setup   Hold   Clock to output
=================  ========  ======  =====  ===============
point input        core_clk  99.7    240.2  .
point ready        core_clk  .       .      767.7
homography output  core_clk  .       .      599.6
homography ready   core_clk  -134.5  238.9  .
ring input         cfg_clk   53.6    98.0   .
ring output        cfg_clk   .       .      300.2
=================  ========  ======  =====  ===============

These figures fit the port budgets of the interface specification (section
1), which count from the mean arrival of the clock at the block's registers.
``mhe_func.sdc`` states those budgets with the register at the mean arrival
as the reference pin, so a top timed flat with the netlist and SPEF keeps the
same budgets. The reset pins have only setup arcs: both are bounded by one
period of their clock and have no hold check, as the constraints state.

3 Physical
==========

The abstract is the die, 238.464 x 162.000 um, with the pins on the edges
that the interface specification gives (M4 on the west and east edges, M5 on
the south edge). Every layer from M1 to M9 is obstructed over the whole die,
except M7. On M7 the obstruction is the die less the 42 reserved columns, each
1.92 um wide and 5.76 um apart (30 of every 90 tracks, 33.8% of the width),
which are left open for the ISP's image buses. ``scripts/check_layout.py``
finds no signal wire, pin or macro of the block in those columns, and the
supply via stacks stand between them.

``VDD`` and ``VSS`` are pins on the block's M8 and M9 straps. The static
drop of the block alone, with every M9 strap fed along its length and 2.5 mW
per SRAM, is 1.10% on VDD and 0.94% on VSS (run r11), which leaves about 1.9%
of the 3% rail budget to the top's grid. Power on the sustained workload at TT
is 52.7 mW (run r11, SRAM power an estimate).

4 Test and reset
================

Scan uses 16 chains (``scan_in[i]`` to ``scan_out[i]``, chains 0 to 13 on
core_clk and 14 to 15 on cfg_clk) with ``scan_en`` high in shift. The shift
order, length and inversion of every chain are in ``scan_chains.json`` beside
the final database. In the functional mode ``scan_out`` is 0.

Both resets are asynchronous at the pins and synchronized inside in both
directions. ``core_rst_n`` must be held low for 32 core_clk cycles and
``cfg_rst_n`` for 8 cfg_clk cycles with the clocks running. The handshake
outputs are undefined from power-up until the block enters reset, so the
neighbours must not trust ``pt_ready``, ``hom_valid`` or ``cfg_out_valid``
before the first reset.

5 Known limits
==============

The placed cell count is about twice the plan's estimate of 50,000 cells.
Hold at FF is met by 3.35 ps inside the block, and a top timed flat may find
a few picoseconds less. The DRC deck was run on the windows that the sign-off
command samples (82 of 408), so the full die has not been checked against it.
