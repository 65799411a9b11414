.. ----------------------------------------------------------------------
.. r05_routing.rst    First routing of the full block
.. ----------------------------------------------------------------------

===============================
r05: First routing of the block
===============================

The clock-tree database of r04 (RTL of commit d604172) was routed with the
flow of commit b94c8ba up to ``flow/route.mk``, that is with the r04 scan
order and tree. Global routing used M2 to M7 with the reserved M7 columns
as routing blockages, then repaired slew, setup and hold on global-route
parasitics.

================================  =========================================
Figure                            Global route
================================  =========================================
overflow                          0 on every layer
usage                             M2 47.8%, M3 37.7%, M4 36.7%, M5 13.2%,
                                  M6 15.7%, M7 3.0%, total 28.1%
wirelength                        945,257 um over 116,409 nets
setup WNS at SS                   -0.4 ps (one endpoint), before 0.2 ps
hold WNS at FF                    +3.4 ps
hold buffers added here           7,259 (24,679 in all)
instances                         128,683 with 4,400 taps, 16,247 um2 of cells
SLVT cells                        440 of 124,276, taps aside (0.35%)
utilization with macros           64.0%
antenna violations                0 nets, 0 pins
run time                          2 h 35 min, of which 1 h 54 min hold repair
================================  =========================================

Pin access took 15 minutes before global routing and again before
detailed routing. The hold repair here went endpoint by endpoint over the
4,305 failing hold endpoints and took nearly two hours, adding buffers at
scan inputs. In this database 13,693 of the 16,646 scan inputs and 521
functional D inputs are driven by a hold buffer.

The first sign-off groups were run on this global-route database, whose
netlist the detailed router does not change: size, structure, equiv,
crossings and gatesim passed, and rtl failed (149 registers whose next
state differs from the RTL, 200 undecided, 643 unmatched). Equiv compares
the layout with the synthesized netlist and gatesim runs the bench on the
layout's netlist, and both pass. The rtl check run on the synthesized
netlist alone (``1_synth.odb``, before scan) finds the same 149 registers,
among them ``u_ingest.end_q[1]`` and ``end_q[2]`` of a plain shift register
behind a clock gate, the carry half of the row-formation multipliers and
the broadcast registers of row formation. So the difference lies between
the RTL and synthesis as the check reads them, not in the layout. It has
not been diagnosed.

Detailed routing started from this database on eight threads. Its first
pass took 91 minutes at up to 36 GB and left 47,650 violations, most of
them on M2 (14,361 end-of-line keep-outs, 6,340 rechecks, 4,547 shorts,
2,735 end-of-line spacings), then M3 and M4, with 769,275 um of wire. The
run was stopped in its second pass, since it could not finish within the
session and r07 had made this tree's hold repair obsolete. M2 carries 47.8%
of its global-route capacity here, the highest of all layers, and the
pin-access layer of every cell, which is where the next routing run should
look first.
