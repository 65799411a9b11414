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

Proposed RTL change
===================

``r07_rtl_check.patch`` (five files) packs ``end_q`` and the multiplier
arrays, registers only ``product_sum_q[31:0]``, replaces ``prior_case`` by
four flags and registers the varying bits of the exponent base. With it the
rtl check passes on r05's unchanged synthesized netlist: 16,914 of 17,074
registers are proved, the other 160 points show no difference in 64 random
runs of 20,000 cycles. The top-level bench passes with it, at 81,979 frame
cycles and 550 solve cycles. The gate-level bench, coverage and mutants were
not run on it.

It is not applied. The flow hashes the RTL, so committing it starts the
layout again from synthesis, and the routed database of this run was built
from the frozen RTL. The check's report (``points.txt``) is the reason for
the change under the RTL freeze.
