.. ----------------------------------------------------------------------
.. r24_release12.rst    Release 1.2 from a clean clone
.. ----------------------------------------------------------------------

=========================================
r24: Release 1.2 from a clean clone
=========================================

Run r24 built release 1.2's base from a fresh clone of commit 0b34883,
with ``build/`` linked to an empty folder under ``/var/cache``
(``make final``, 1 h 09 min, the detailed route 20 minutes at 14
threads). The clone was then brought to commit 7694869, which adds the
trial ECO's files and the base's DEF checksum and changes no input of a
flow stage, so every stage hash stayed as built. ``make signoff
SIGNOFF_ARGS="--record -j 14"`` then ran the sign-off command, the views,
the triage, the project's checks, and the trial ECO with its own
sign-off, summary and test.

1 What changed since release 1.1
================================

The RTL is 1.1's, unchanged. The base differs from run r21's in five ways:

- 765 spare cells in 53 groups, inserted after global placement, legalized
  with the design, joined to the supplies and fixed (datasheet section 13);
- the core kept at 1.1's 225.072 x 149.040 um instead of computed;
- a hold margin of 10 ps in the repairs after the tree and at global
  route (6 ps before), a closing hold repair at global route, and 9 ps in
  the eco stage, which skips spares;
- up to ten detailed-route passes;
- the power limits without the added SRAM power (run r22).

Run r23, the first base with spares, found the faults that commit
0b34883 fixed (``runs/r23_spares_first.rst``).

2 Base sign-off
===============

The sign-off command gave SIGNOFF PASS with 28 checks passed (frozen,
antenna, rebuilt, levels and faults not applicable, and record written):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 241 s
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS mhe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks passed: the views (``check_views: PASS (8 views)``),
the layout (``check_layout.py: PASS (0 of 6 checks failed)``), the
ECO-readiness check (``check_spares: PASS``), the drop-in check
(``check_dropin: PASS``, 390 pins and 436 pin shapes equal to 1.1's
abstract), the scan shift of all 16 chains and the four-state run.

The following table compares the base with release 1.1 (run r21, power
and drop as restated by run r22) and gives the cause of each move.

===============================  ===============  ===============  ==========================================
Figure                           1.1 (r21)        1.2 (r24)        Cause
===============================  ===============  ===============  ==========================================
Setup at SS                      +9.1 ps          +4.5 ps          not traced (below)
Hold at FF, inside               +4.41 ps         +4.6 ps          converter register pairs (below)
Hold at FF, models' ports        +3.2 ps          +6.3 ps          10 ps repair margin on hom_ready
Hold buffers (tree, route)       2,229, 824       3,152, 1,099     10 ps margin, closing hold repair
Placed cells                     86,760           89,201           765 spares, 1,676 repair cells
Cell area                        12,741 um2       12,987 um2       spares 95.4 um2, buffers
Utilization, final               60.3%            61.0%            same core
Wire length                      675,262 um       682,263 um       spares' ties and scan hops
Route faults reach 0             pass 6 (of 0-7)  pass 5 (of 0-9)  see below
Clock slew at TT                 35.2 ps          55.8 ps          at a spare flop's clock pin
Port-register skew (homography)  18.2 ps          36.8 ps          not traced (below)
Power (corrected)                31.11 mW         31.49 mW         spare flops' clock, hold buffers
Clock network                    4.79 mW          5.02 mW
Static drop VDD, VSS             0.85%, 0.95%     0.89%, 0.99%
DRC                              0 (74 windows)   0                deck's judged rules
===============================  ===============  ===============  ==========================================

Hold inside the block missed the aim of +6 ps. The worst paths at FF
are converter register pairs (``u_convert/round_q`` and
``u_convert/mantissa_q`` to ``u_convert/g_slot[*].slot_q``, +4.6 to
+6.4 ps). The eco stage slows a path only by cells that keep 30 ps of
setup at SS, and it logged no such cell on 21 hold paths, 11 of them into
converter slots, so these paths kept what the repairs at global route had
given them, less what the extraction took. The ports of the models reach +6.3 ps, which meets the aim.

The clock slew rose to 55.8 ps (limit 60), and its worst pin is a spare
flop's, ``spare_g04_sdfh1/CLK``. The spare flops are tree sinks that stand
apart from the registers of their clock, so their leaf nets are longer
than most; the tree itself was not examined further. The homography's
port-register skew (the project's measure) rose to 36.8 ps, and sign-off's
measure read 50.0 ps of the 55.6 ps allowed on ``u_output/hom_data[146]``.
Its cause was not traced, and the aim of about 10 ps was not met: no
balancing of the port registers on leaves of their own was built. Setup
at SS fell to +4.5 ps, on a solver adder path (``u_solver/u_add/s2_normalized[2]`` to
``u_solver/g_result[7].word[30]``; 1.1's worst was a lane accumulator path). The repairs'
10 ps hold margin added 923 buffers at the tree and 275 at global route,
and the eco stage's setup swaps keep 20 ps of hold on the paths they
speed up, which leaves them fewer cells to swap; the path's own cells
were not compared with run r21's.

The detailed route reached no fault after its sixth pass (29,776, 5,022,
3,708, 136, 8, 0), one pass earlier than in run r21, so four of the ten
allowed passes were spare.

3 Checksum
==========

The base's final DEF has the SHA-256
``f303f4586e1c04146252489b9a6eb1e186f74936d20e8eec4f8c75e628dfaccc``,
recorded in ``eco/base.sha256``. ``make eco`` stops when a rebuilt base
differs from it.
