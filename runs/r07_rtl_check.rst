.. ----------------------------------------------------------------------
.. r07_rtl_check.rst    Why the rtl check fails on the frozen RTL
.. ----------------------------------------------------------------------

===========================================
rtl check: causes of the unproved registers
===========================================

Purpose
=======

``signoff run --only rtl`` fails on the synthesized netlist of the frozen
RTL (commit d604172), the same on r05's and r07's databases: 149 registers
differ, 641 are unmatched and 73 RTL registers have no partner, while equiv
and the gate-level bench pass. The flow's Yosys steps were replayed on the
RTL to see what becomes of each named register.

Causes
======

No functional difference between the RTL and the netlist was found. Five
synthesis steps move or rename registers in ways the check does not follow.

=============================================  ========================================================
Registers                                      What synthesis did
=============================================  ========================================================
``u_ingest.end_q``, ``u_sequencer.*_q``        The unpacked array ``end_q [96]`` became a memory packed
                                               into 352-bit words, so netlist ``end_q[1][k]`` is RTL
                                               ``end_q[32 + k/11]``. Name pairing is wrong, and the
                                               sequencer's boundary lookup reads these registers.
``u_rowform.mul_carry_q[0]``, ``bcast_q_*``,   The two-element ``mul_*_q`` arrays became one word, and
``distance_q``                                 the constant bit 0 of each carry element was dropped, so
                                               multiplier 0's carry bits pair one bit off.
``u_solver.prior_case``, ``mul_b[31:22]``      The FSM pass recoded the reset-less ``prior_case`` one-hot
                                               and removed an unused state bit.
lanes' ``product_sum_q[43:32]``, ``acc_q``     These bits are always 1 (the Booth offset), and
                                               ``opt_dff`` replaced them by constants. The check keeps
                                               constant-1 registers of the RTL, which then start free.
``u_convert.exponent_q``                       The exponent-base lookup became four 16 x 5 ROMs, and
                                               ``memory_dff`` moved ``stage1_group_q`` behind them, a
                                               true register move that random port traffic never
                                               reaches, so a ``[[retimed]]`` entry cannot serve.
=============================================  ========================================================

RTL change
==========

The change packs ``end_q`` and the multiplier arrays, registers only
``product_sum_q[31:0]``, replaces ``prior_case`` by four flags and registers
the varying bits of the exponent base. With it the rtl check passed on r05's
unchanged synthesized netlist: 16,914 of 17,074 registers proved, the other
160 points showing no difference in 64 random runs of 20,000 cycles.

It was first kept out of the RTL, since the flow hashes the RTL and the
routed databases of r07 and r08 were built from the frozen RTL. It is in the
RTL since commit 1a238ef, when the layout was started again from synthesis
as run r09. On r09's own synthesized netlist (with its placed database) the
rtl check passes except for the then stale pending row, with 150 of 51,782
compare points resting on 20,000 random cycles. Bench, coverage (99.0% of
lines, 98.5% of branches) and mutants (30 of 30, 14 of 20 in control) pass
on that commit. The check's report (``points.txt``) is the reason for the
change under the RTL freeze.
