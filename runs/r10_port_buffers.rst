.. ----------------------------------------------------------------------
.. r10_port_buffers.rst    Global-route repairs and a four-pass route
.. ----------------------------------------------------------------------

===========================================
r10: global-route repairs, four-pass route
===========================================

r10 (flow of commit 157aba8) rebuilds r09 from its clock-tree database
with flow/pre_grt.tcl (scan port buffers, 20% slew margin, SRAM hold
checks raised by 20%) and a detailed route of four passes.

The router left 35,639, 5,774, 3,987 and then 126 faults in 72 minutes;
the fourth pass cleared most of them. The full sign-off run on its final
database reads 24 shorts and 90 rule markers (routing), 8 judged DRC
markers (M4.AUX.3 4, M4.S.1 4), 11 LVS shorts, setup +26.7 ps at SS and
hold -6.2 ps at FF at 4 endpoints (converter scan hops), and passes the
43 slew pins of r09.

Its scan port buffers were wrong: they took new nets on the port side,
and the netlist writer names a port's net after the port, so sign-off's
structure check found four loops (scan_out 1, 5, 7, 9) and four undriven
buffer inputs (scan_in 2, 7, 9, 12), and gatesim, equiv, rtl and the scan
shift simulation failed. Commit dd30ae4 keeps the port's net and moves
the cells instead; it was checked with write_verilog on r09's clock-tree
database only. r09 stays the reference sign-off run, and runs/signoff.csv
keeps its figures.
