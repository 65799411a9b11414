.. ----------------------------------------------------------------------
.. integration.rst    Integration notes for the mhe block
.. ----------------------------------------------------------------------

=========================================
Mesh Homography Estimator: Integration
=========================================

1 Hand-off package
==================

The block is delivered as one flat hard macro, ``mhe``. ``make views``
builds its views from the final database of the flow into
``build/flow/views`` and checks them against each other with
``scripts/check_views.py``. ``make handoff RUN=rNN`` then runs the timing
triage and collects the views, the triage report and the scan chain list
in ``build/handoff``, with a manifest. The package holds the files in the
table, and the ISP top uses each as the last column gives.

====================  ====================================  ==============================================
File                  Contents                              Use at the top
====================  ====================================  ==============================================
``mhe.gds``           routed layout with fill, streamed     merged into the top's GDS for DRC, LVS and
                      by the flow                           tape-out
``mhe.lef``           abstract: die, signal pins, supply    placement and routing of the top; the open M7
                      pins, obstructions                    columns carry the image buses
``mhe_ss.lib``        timing model at SS (0.63 V, 100 C),   setup of the top's paths to and from the block
                      functional mode
``mhe_ff.lib``        timing model at FF (0.77 V, 0 C),     hold of the top's paths to and from the block
                      functional mode
``mhe.v``             final gate-level netlist, without     flat timing and gate-level simulation of the
                      supplies and physical cells           top, LVS against the merged GDS
``mhe.spef``          parasitics of the final database      flat timing of the top with ``mhe.v``
                      (one RC corner serves both)
``mhe_func.sdc``      functional constraints as written     flat timing of the top in the functional mode
                      from the final database
``mhe_shift.sdc``     shift-mode constraints as written     flat timing of the top in shift mode, since the
                      from the final database               models have no scan arcs
``views.rst``         the view checks, the models' worst    the figures of section 2, to set the top's
                      port figures and the port slack       budgets and tree
``triage.rst``        worst slack, worst path and worst     the margin of the stall and broadcast paths
                      driver fanout of the stall-enable     that cross the lane array, for an ECO at the
                      and broadcast paths                   top or a later respin
``scan_chains.json``  order, length, clock and inversion    the top's scan stitching and its test patterns
                      of the 16 scan chains
``MANIFEST``          each file's size and SHA-256, the     acceptance of the package at the top
                      commit and the run
====================  ====================================  ==============================================

The figures below come from run r18, the rebuild of release 1.0 from a
clean clone (``runs/r18_release_rebuild.rst``), whose database passed
sign-off (SIGNOFF PASS, 28 passed, 3 of 3 goals) and whose package
``make handoff RUN=r18`` wrote.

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
these figures:

============  =================  =================
Clock         SS insertion (ps)  FF insertion (ps)
============  =================  =================
``core_clk``  281 to 437         174 to 252
``cfg_clk``   135 to 154         82 to 93
============  =================  =================

Because the insertion delay is inside the models, their setup figures are
small or negative and their hold figures large, as the next table gives for
the worst port of each interface at SS, in ps from the clock edge at the
block's pin (clock-to-output at the port loads of the interface specification).

=================  ========  ======  =====  ===============
Interface          Clock     Setup   Hold   Clock to output
=================  ========  ======  =====  ===============
point input        core_clk  81.5    259.3  .
point ready        core_clk  .       .      741.5
homography output  core_clk  .       .      620.3
homography ready   core_clk  -88.1   225.6  .
ring input         cfg_clk   58.4    81.2   .
ring output        cfg_clk   .       .      296.5
=================  ========  ======  =====  ===============

The interface specification (section 1) gives each interface a budget, the
neighbour's share of the period, counted from the mean arrival of the clock
at the interface's registers. ``mhe_func.sdc`` states the budgets with the
register at the mean arrival as the reference pin, so the slack of a port
path in that SDC is the margin that the block leaves within its own share.
The models carry the same paths, with the insertion delay inside their
arcs. The table gives the worst port slack of each interface in the
sessions that wrote the models, in ps, without input drivers as in the
models. The block's share is the period less the budget, before the clock
uncertainty of the SDC (30 ps for setup and 8 ps for hold on core_clk, 150
ps and 8 ps on cfg_clk).

=================  ========  ======  =============  ========  =======  =======
Interface          Clock     Budget  Block's share  Setup SS  Hold FF  Hold SS
=================  ========  ======  =============  ========  =======  =======
point input        core_clk  440     671            112.2     17.7     63.8
point ready        core_clk  440     671            273.2     55.8     100.2
homography output  core_clk  555     556            283.9     33.9     55.2
homography ready   core_clk  555     556            176.3     31.2     95.4
ring input         cfg_clk   2250    2750           2370.6    10.7     34.5
ring output        cfg_clk   2250    2750           2444.3    41.4     86.1
=================  ========  ======  =============  ========  =======  =======

A top that keeps each neighbour within its budget, with its clock at the
block's pin balanced to the mean insertion delay, therefore meets the port
paths with these margins. The reset pins have only setup arcs: both are
bounded by one period of their clock and have no hold check, as the
constraints state.

3 Physical
==========

The abstract is the die, 238.464 x 162.000 um in release 1.0 and
228.528 x 153.360 um in releases 1.1 to 1.3, with the pins on the edges
that the interface specification gives (M4 on the west and east edges, M5 on
the south edge). Every layer from M1 to M9 is obstructed over the whole die,
except M7. On M7 the obstruction is the die less the reserved columns, each
1.92 um wide and 5.76 um apart (30 of every 90 tracks), which are left open
for the ISP's image buses. Release 1.0 has 42 columns (33.8% of the width),
and releases 1.1 to 1.3 have 40 (33.6%). ``scripts/check_layout.py``
finds no signal wire, pin or macro of the block in those columns, and the
supply via stacks stand between them.

``VDD`` and ``VSS`` are pins on the block's M8 and M9 straps, which the top's
grid joins from above. The static drop of the block alone is computed with
every M9 strap fed along its length, on the power of the sustained workload
at TT, in which each SRAM draws what the kit's Liberty gives it (2.55 mW at
900 MHz). The table gives each release's figures.

=======  ===========================  ========  =========  =========
Release  Run                          Power     Drop VDD   Drop VSS
=======  ===========================  ========  =========  =========
1.0      r22, on the database of r18  35.34 mW  1.08%      0.95%
1.1      r22, on the database of r21  31.11 mW  0.85%      0.95%
1.2      r24                          31.49 mW  0.89%      0.99%
1.3      r28                          31.43 mW  0.89%      0.99%
=======  ===========================  ========  =========  =========

The worst rail of 1.2 and 1.3 leaves about 2.0% of the 3% rail budget to
the top's grid and bumps. The figures given at the hand-off of 1.0 and 1.1 (52.8 and
48.6 mW, drops of 1.12% and 1.16%, and 1.00% and 1.16%) counted each SRAM
twice, because the limits of the time added 2.5 mW per SRAM on top of its
Liberty. Run r22 measured the two release databases again with each SRAM
counted once.

4 Reset
=======

Both resets are asynchronous at the pins and synchronized inside, in
assertion and in release, so the logic enters reset two edges of its clock
after the pin falls and leaves it two edges after the pin rises.
``core_rst_n`` is also synchronized into cfg_clk for the commit and status
handshakes. Each reset must be held low for the length in the table with
its clock running.

===============  ==================  =============================================
Reset            Minimum length      Reason
===============  ==================  =============================================
``core_rst_n``   32 core_clk cycles  2 to enter, 16 of status hold, cfg side sees it
``cfg_rst_n``    8 cfg_clk cycles    2 to enter, 3 of staging hold, margin
===============  ==================  =============================================

Either reset may also be applied alone, with the effects that the datasheet
(section 7.2) gives. At power-up the top asserts both, runs both clocks for
the longer of the two lengths, and releases them in either order. A frame
sent before any commit is processed with the configuration's reset values.
A configuration written on the ring takes effect once it has been
committed, as the interface specification (section 4) gives.
The handshake outputs are undefined from power-up until the block enters
reset, so the neighbours must not trust ``pt_ready``, ``hom_valid`` or
``cfg_out_valid`` before the first reset has taken effect.

5 Test
======

Scan uses 16 chains, ``scan_in[i]`` to ``scan_out[i]``, with ``scan_en``
high in shift and both clocks at 100 MHz. In the functional mode
``scan_out`` is 0. The chains have the lengths in the table. The three
reset synchronizers' six flops are not on any chain.

==============  ========  ======================  =========================
Chains          Clock     Length (flops)          Inverting
==============  ========  ======================  =========================
0 to 13         core_clk  1,104 or 1,105          2, 6 and 11 (length 1,105)
14, 15          cfg_clk   594 and 593             15
==============  ========  ======================  =========================

Every scan flop is an SDFH cell whose QN output feeds the next, so the data
inverts at each hop. ``scan_chains.json`` gives each chain's flops in shift
order and whether the chain inverts from ``scan_in`` to ``scan_out`` as a
whole. ``make scan-sim`` shifts a random pattern through every chain of the
final netlist.

Behind each ``scan_in`` pin the block has a port buffer, an AND gate with
``scan_en`` and an HB4xp67 delay cell before the chain's first flop. The
delay keeps the scan inputs' hold at FF independent of which register a
timer takes as the reference for the clock's mean arrival; it costs no
setup, since shift runs at 100 MHz.

``scan_en`` switches between shift and capture with the clocks stopped. Its
tree reaches its last ``SE`` pin 2.31 ns after the block's pin at SS (the
eco stage's extraction in run r18), 36 ps over the 2,000 ps bound that the
flow sets, so the tester lets it settle that long before the next edge.
Sign-off holds ``scan_en`` constant in each mode and does not time it.

6 Estimates
===========

The SRAM macros have a typical-only Liberty view, which serves both corners
with a 10% derate. It gives each SRAM 1.345 pJ a clock edge and 0.129 mW of
leakage, 2.55 mW at 900 MHz. The following figures rest on those views and
are estimates:

* setup and hold on every path that starts or ends at an SRAM pin, in the
  block's sign-off and in both models
* the block's power (section 3), of which the SRAMs' share, 17.86 mW for
  the seven, is their typical Liberty power
* the static IR drop (section 3), whose SRAM currents follow from that
  power

The worst port paths of section 2 run between ports and registers and
pass no SRAM pin.

7 Known limits
==============

The limits below are those of the released block, release 1.3 (run r28).
Hold at FF is met by 4.86 ps inside the block, in both modes, and a top
timed flat may find a few picoseconds less. The worst clock pin's slew at TT
is 37.2 ps against the limit of 60 ps. The placed cell count, 89,135 with
the taps aside, is about 1.8 times the requirements' estimate of 50,000
cells (datasheet section 10). The kit's DRC deck finds no marker in the
rules that sign-off judges on the windows that the sign-off command samples
(its rule takes a fifth of the die, 74 of the 368 windows of 10 um at this
outline), so the full die has not been checked against it. The README's
open items give the other limits of 1.3 with their causes.

8 Release 1.1
=============

Release 1.1 (run r21, ``runs/r21_release11.rst``) has the same ports,
pins, layers, clocks, register map and package files as 1.0, on a smaller
abstract. ``make handoff RUN=r21`` wrote its package. The table compares
the two releases.

==========================  ========================  ========================
Figure                      1.0 (run r18)             1.1 (run r21)
==========================  ========================  ========================
Die                         238.464 x 162.000 um      228.528 x 153.360 um
Die area                    38,631 um2                35,047 um2
Signal pins                 388 on their edges        388 on their edges
Reserved M7 columns         42, 33.8% of the tracks   40, 33.6% of the tracks
Power on the workload, TT   35.34 mW (r22)            31.11 mW (r22)
Static IR drop VDD, VSS     1.08%, 0.95% (r22)        0.85%, 0.95% (r22)
==========================  ========================  ========================

Power and drop are run r22's figures on each release's database, with each
SRAM counted once (section 3).

The pins keep their edges and layers (M4 on the west and east edges, M5
on the south edge) and are spread over the shorter edges by the same
script, so their coordinates differ from 1.0's. A top placed for 1.0 needs
the 1.1 LEF for the new positions.

The models of 1.1 carry these insertion delays, to which the top balances
its tree:

============  =================  =================
Clock         SS insertion (ps)  FF insertion (ps)
============  =================  =================
``core_clk``  283 to 465         172 to 276
``cfg_clk``   178 to 222         107 to 134
============  =================  =================

The SS model's worst port figures, in ps from the clock edge at the
block's pin, are given in the next table.

=================  ========  ======  =====  ===============
Interface          Clock     Setup   Hold   Clock to output
=================  ========  ======  =====  ===============
point input        core_clk  39.4    300.6  .
point ready        core_clk  .       .      806.8
homography output  core_clk  .       .      697.8
homography ready   core_clk  -198.9  274.5  .
ring input         cfg_clk   13.2    123.7  .
ring output        cfg_clk   .       .      407.7
=================  ========  ======  =====  ===============

Against the budgets of section 2, the ports of 1.1 leave the slack in the
next table, in ps, without input drivers as in the models. The models'
sessions now read the parasitics before the constraints, so that each
budget counts from a register picked on the extracted tree. The figures
of 1.0 in section 2 were read the other way round, with the reference
register picked on unannotated wires.

=================  ========  ======  =============  ========  =======  =======
Interface          Clock     Budget  Block's share  Setup SS  Hold FF  Hold SS
=================  ========  ======  =============  ========  =======  =======
point input        core_clk  440     671            155.6     3.2      22.5
point ready        core_clk  440     671            202.8     73.0     145.6
homography output  core_clk  555     556            214.1     59.2     106.3
homography ready   core_clk  555     556            288.3     3.2      44.9
ring input         cfg_clk   2250    2750           2346.6    21.5     48.1
ring output        cfg_clk   2250    2750           2402.6    27.8     65.3
=================  ========  ======  =============  ========  =======  =======

Hold at the point input and the homography ready interface is thin. The
register that captures ``hom_ready`` is clocked 49 ps at FF after the
register from which the budget counts, so a top whose flat timing adds a
few ps there must add hold delay on its side of the port.

9 Release 1.2
=============

Release 1.2 is release 1.1's RTL and layout plan with spare cells in the
base, a higher hold margin and a flow for metal-only ECOs (datasheet
section 13). Its figures come from run r24, whose power and drop are
given in section 3. The trial ECO and its figures are described in the run
record of run r24.

9.1 Drop-in replacement
-----------------------

The die, the pin names, shapes, layers and order, the M7 reservation and
the supply pins are those of 1.1, so a top placed and routed for 1.1 takes
the 1.2 abstract without change. ``make check-dropin`` compares 1.2's
abstract LEF with that of 1.1's package, kept as ``views/v1.1/mhe.lef``:
units, size, macro header, pin names, directions and uses, every pin
shape, and the supply pins. It does not compare the obstructions, and
``make check-layout`` holds the open M7 columns instead. ``make signoff``
runs both checks.

The other views change with the layout, and the top takes the GDS,
netlist, SPEF, SDC, models and scan chain list of 1.2 together. The 101
spare flops are on the scan chains of their clocks (93 on chains 0 to 13,
8 on chains 14 and 15), so the chain lengths differ from section 5 and
are read from 1.2's ``scan_chains.json``. Hold at FF is +4.6 ps in both
modes, short of the aim of +6 ps, and sign-off reads a port-register skew
of 50.0 ps of the 55.6 ps allowed at ``u_output/hom_data[146]`` (1.1:
26.0 ps). The models' insertion delays and port figures of 1.2 are given
in its ``views.rst``.

9.2 Spare map
-------------

The spares are placed after global placement and fixed. Their gates keep
dont_touch, with inputs tied and outputs open. The spare flops have D tied
low and are clocked, on the scan-enable net and on the scan chains like
any register, so an ECO that uses one needs no change to the tree or the
chains. Two kinds of group are placed, as the table gives.

=============  ===================  =====  ======  ==================================
Group          Instances            Cells  Placed  Where
=============  ===================  =====  ======  ==================================
whole          ``spare_gNN_*``      15     48      41 on the grid, 7 for coverage at
                                                   the core's edges and macro sides
channel        ``spare_cNN_*``      9      5       inside the four SRAM channels
=============  ===================  =====  ======  ==================================

Each group holds the masters in the next table, every one of them LVT
(``<master>_ASAP7_75t_L``). The tie cells drive the group's ``lo`` and
``hi`` nets, on which the other inputs are tied.

=========  =====  =======  ==============
Master     Whole  Channel  Inputs tied to
=========  =====  =======  ==============
SDFHx1     2      1        D on lo
NAND2x1    2      1        lo
NOR2x1     2      1        hi
AOI22x1    1      .        lo
OAI22x1    1      .        hi
XOR2x1     1      .        lo
INVx1      2      2        lo
BUFx4f     1      1        lo
HB1xp67    1      1        lo
TIEHIx1    1      1        .
TIELOx1    1      1        .
=========  =====  =======  ==============

Whole groups stand on a staggered grid of 42 x 21 um, every other row
offset by half a pitch, with the spacings shrunk so that the first and
last rows and columns lie on the core's edges. A grid point on a macro
moves to the nearest open point. A group is added wherever a point stays
out of reach, which placed the seven coverage groups at the core's edges
and the macros' sides. The channel groups stand in the north and south
point channels, the queue channel and the solution channel. In all there
are 765 spare cells (95.4 um2) and 101 spare flops, 93 on core_clk and 8
on cfg_clk. The layout picture of the routed block
(``runs/mhe_detailed_route.png``) shows the groups in orange.

``make check-spares`` passed on run r24's final database with the
distances in the table, Manhattan, from the worst point.

==========================================  =========  ========
Distance                                    Limit      r24
==========================================  =========  ========
open-row point to a whole group             20 um      18.22 um
SRAM channel point to any group             30 um      26.86 um
cell to a core_clk spare flop               40 um      25.22 um
cell to a cfg_clk spare flop                40 um      25.00 um
==========================================  =========  ========

9.3 ECO procedure
-----------------

A late fix is made on the released base as a metal-only ECO, named NAME,
in ``eco/NAME/``. The released RTL, testbench and scripts stay as they
are, so that make still rebuilds the base. The ECO's files are given in
the table.

==============================  ================================================
File                            Content
==============================  ================================================
``rtl.patch``, ``test.patch``   the RTL change and its directed test
``eco.tcl``                     the mapping of the changed logic onto named
                                spares, by reconnecting pins only
``mhe_NAME.toml``               the ECO's sign-off configuration, with the
                                locked limits, which keeps the base's layers,
                                pins, pin order and outline
==============================  ================================================

``make eco ECO=NAME`` first checks the checksum of the base's final DEF
against ``eco/base.sha256`` and stops when they differ, so an ECO is never
made on another base; a base rebuilt from empty can differ, since the
global-route stage does not repeat exactly (``signoff/pending``, row
``grt_repeat``). It applies the patches to a copy of the project,
whether ``build/`` is a folder of the checkout or a link to one outside
it, and stops unless each file that the patches name is changed in the
copy (``make eco-copy-test`` checks this step in both layouts). It
synthesizes the copy, and runs ``eco.tcl`` on the base's final database to
reconnect the spares and to give the flops that hold the patched RTL's
registers the names that its synthesis gives them, which sign-off's rtl
and equiv checks pair by name; it stops when a name so given is not a
register of that synthesis. It then routes the touched nets alone, with every
other net's wiring kept, and writes the ECO's database, GDS and netlist as
the flow variant ``eco_NAME``. Three targets judge the result:

==================================  ==============================================
Target                              Result
==================================  ==============================================
``make eco-signoff ECO=NAME``       the ECO's sign-off, which must pass
``make eco-summary ECO=NAME``       the base's and the ECO's figures side by side,
                                    the nets rerouted and the run time
``make eco-test ECO=NAME``          the directed test, which fails on the base and
                                    passes on the ECO, on RTL and netlists
==================================  ==============================================

Only metal and via layers change, so only the masks named in the ECO's
record are made again. The abstract stays that of the base. No cell's
flavour or size can change, because the threshold implants and the
diffusion are base layers, so an ECO's timing rests on the spares' own
LVT cells and the new wires.

10 Release 1.3
==============

Release 1.3 is release 1.2's RTL, synthesized netlist, function, outline,
pins and spare map with the clock tree and the repair margins changed
(datasheet section 14). Its figures come from its release run, which the
README and the release notes name.

10.1 Drop-in replacement for 1.2
--------------------------------

The die (228.528 x 153.360 um), the pin names, shapes, layers and order,
the M7 reservation and the supply pins are those of 1.2 and 1.1, so a top
placed and routed for 1.2 or 1.1 takes the 1.3 abstract without change.
``make check-dropin`` compares 1.3's abstract with both released
abstracts, ``views/v1.2/mhe.lef`` and ``views/v1.1/mhe.lef`` (the two are
byte for byte equal), and ``make signoff`` runs it.

The spare map is 1.2's: the same 53 groups, masters and places, and the
same coverage distances, which ``make check-spares`` holds. The spare
flops are clocked from leaves near them instead of from leaves that the
tree builder shared with distant registers, so an ECO that uses them
keeps 1.2's procedure. The trial ECO's patch and mapping script apply to
1.3 unchanged, since the synthesized netlist is 1.2's.

The other views change with the layout, and the top takes the GDS,
netlist, SPEF, SDC, models and scan chain list of 1.3 together. The scan
chains keep 1.2's order and lengths. The models' insertion delays change
with the tree: the top balances its tree to 1.3's models, not to 1.2's.
