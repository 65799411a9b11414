.. ----------------------------------------------------------------------
.. r29_trial_equiv.rst    The trial ECO's equiv check, rebuilt from empty
.. ----------------------------------------------------------------------

===================================================================
r29: The trial ECO's equiv check of release 1.3, rebuilt from empty
===================================================================

``make signoff`` of commit fa83c07 (documents only after the release
commit a9a60fc) was reported to fail on two other machines on one item
that no pending row covers::

   mhe_trial:equiv:registers: 1 of 14702 registers' next states differ
   from the synthesised netlist: u_core_cfg.events_q[3]

``u_core_cfg.events_q[3]`` is the COUNT bit of the ERRORS register, the
bit that the trial ECO (``eco/trial``) changes, so the check reads the
ECO's netlist as computing COUNT otherwise than the patched RTL's
synthesis. Run r29 rebuilt the release from empty on one machine (15
cores, AMD EPYC) to find the cause. The failure was not seen: every run
of the check below passed. This record gives what was run, and what was
found on the way.

1 Two builds of the base
========================

``build/`` was linked to an empty folder under ``/var/cache`` and ``make
final`` built the base at commit fa83c07 (run r29a). Its final DEF is
not the released one, and ``make eco`` refused it::

   eco: FAIL the base's final DEF differs from the released one
   (sha256 d9b0b259..., recorded 04da5fc8...): no ECO is made against
   another base

The synthesized netlist (sha256 ``05fa3a0c...``, as in runs r21, r24
and r28) and the clock-tree stage agree with run r28's record (3,217
hold buffers; free registers at 480.2 ps, gated at 501.7 ps). The
global-route stage was then run a second time from run r29a's tree
database, in a second work tree of the same commit, at the same 8
threads (run r29b), and the rest of the flow after it. The two runs of
that stage agree line for line in their logs up to the first table of
the timing repair, whose first row already differs (total negative slack
-229.3 ps in r29b, -229.2 ps in r29a), and then part:

=====================================  ===============  ===============  ===============
Figure                                 r28 (record)     r29a             r29b
=====================================  ===============  ===============  ===============
Hold buffers at global route           1,115            907 + 202 + 8    916 + 194 + 5
Hold at the stage's end (SDC's         +8.1 ps          +1.0 ps          +8.1 ps
uncertainty)
Router faults by pass                  30,055, 5,189,   29,591, 4,962,   30,055, 5,189,
                                       3,706, 134, 3,   3,592, 115, 8,   3,706, 134, 3,
                                       0                1, 1, 0          0
Eco stage (flow's figures)             346 swaps,       344 swaps,       346 swaps,
                                       +12.8, +4.9 ps   +11.1, +2.5 ps   +12.8, +4.9 ps
Final DEF, sha256                      04da5fc8...      d9b0b259...      04da5fc8...
=====================================  ===============  ===============  ===============

Run r29b's base is the released one byte for byte; run r29a's is not.
So the global-route stage does not repeat exactly from the same input on
one machine at a fixed thread count, and a ``make signoff`` from empty
stops at ``make eco`` when its base comes out otherwise (open items).
Runs r25 and r28 each repeated the previous base bit for bit, and the
reported failure, which lies after ``make eco``'s base check, shows that
the other machines' bases were the released one too.

2 The trial ECO and its equiv check
===================================

``make eco ECO=trial`` ran on run r29b's base (the released one) and, for
comparison, on run r29a's, with r29a's checksum given to the base check
in an uncommitted copy of ``eco/base.sha256``. Each touched 14 nets with
the 6 spares of 2 groups, as in run r28; the route rounds differed (r29b:
0 listed, 15 neighbours laid as before, 20.7 minutes beside other runs;
r29a: 3 listed, 25 as before, 15.3 minutes). The patched RTL's synthesis
was the same in both (sha256 ``65c0b3e8...``). In both ECO netlists the
cone of ``u_core_cfg/events_q[3]`` reads ``ev_count`` through
``u_ingest/_3446_``, whose input the ECO moves to the OR of
``ev_count_q`` and ``ev_count_sof_q`` (``spare_g11_nand0`` and
``spare_g11_inv0``), and ``ev_count_sof_q`` is the renamed
``spare_g11_sdfh0`` on a leaf of the free-running core_clk tree; the
cones of the two bases are the same cell for cell.

================================================  =====================================
Run of ``signoff run eco/trial/mhe_trial.toml``   equiv
================================================  =====================================
``--only equiv``, default cores, r29b and r29a;   PASS, 14703 of 14703 registers
``-j 6``, r29a
``--only equiv -j N``, r29b, N = 1, 2, 4, 8, 15,  PASS in each
16, 32, 64
``--only equiv -j 2 --seed S``, r29b, S = 1, 2,   PASS in each
3
``make eco-signoff ECO=trial``, r29b (the step    PASS, 14703 of 14703 registers
that failed elsewhere, with no other argument)
================================================  =====================================

The ECO netlist on the released base has the sha256 ``db70d127...``
(r29a's: ``e4d9ce03...``). The full sign-off run of the ECO on run r29b
ended::

   PASS  equiv        6 of 6 items passed, 279 s
   PASS  frozen       4 of 4 items passed, 414 s
   PASS  drc          3 of 3 items passed, 1294 s
   PASS  rtl          7 of 7 items passed, 1379 s
           note: not a full proof: 122 of 45823 compare points rest on 20000 random cycles (u_ingest.ev_count_q, ...)
   PASS  routing      5 of 5 items passed, 1410 s
   SIGNOFF PASS mhe_trial: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with setup +12.8 ps at SS and hold +4.86 ps at FF, the base's worst
paths, as in run r28. ``make eco-test ECO=trial`` on run r29b gave each
design the outcome expected, 4 of 4: the released RTL and the released
base's netlist fail with COUNT missed after a pt_sof on count beats 1
and 23, and the patched RTL and the ECO's netlist pass (netlist runs
918 and 931 s). The directed test reads COUNT, the bit whose register
the reported failure names.

3 Result
========

Run r30 later found the cause, which this run's layout hid: with
``build/`` an ordinary folder of the checkout, ``make eco`` applied
neither patch to its copy (``runs/r30_clean_clone.rst``). What follows is
this run's own conclusion.

The reported failure did not appear here. The netlists that the check
compares are built from committed files by steps that repeated exactly
here (the patched synthesis twice; the ECO's connections are set by
``eco/trial/eco.tcl`` on the base by name and do not depend on the
route), so the other machines' runs compared, as far as this run can
tell, the same two netlists; but their files were not available here and
this was not checked. Where the difference lies, in the inputs or in the
check's run, stays open (README, open items). Two changes help the next
run tell:

- ``make eco`` writes the sha256 of the two netlists that equiv compares
  into its record (``synthesis_sha256`` and ``final_netlist_sha256`` in
  ``eco_record.json``) and prints them, so that a failing run can be set
  beside this one input for input;
- ``make eco`` stops when a name that the ECO script gives a flop is not
  a register of the patched RTL's synthesis, since equiv pairs the ECO's
  flops with that netlist's registers by name; a synthesis that named
  ``ev_count_sof_q`` or ``ev_count_q`` otherwise would have left the
  renamed flop without a partner. The check was seen to fail on a name
  that synthesis does not give, on a path that has no module, and on an
  unparsed line, and to pass on this run's names.

``make eco ECO=trial`` at commit 813e997, which adds both, ran again on
run r29b's base: the name check found the 2 names
(``u_ingest/ev_count_sof_q$_SDFF_PP0_`` and
``u_ingest/ev_count_q$_SDFF_PP0_``), the record gave
``synthesis_sha256`` 65c0b3e869a1f6ca6a3fb824896507976d6c4b2c42bf6a3a1f88b42d829fd79f
and ``final_netlist_sha256``
db70d127dce0bb26af6b254c414cbe18095cf1e074bb02cd059b4731beece104, the
same netlists as the first ECO on that base, and ``--only equiv`` passed
14703 of 14703. Its route repeated the first ECO's on the same base: 6,
6 and 3 held neighbours routed with the set in three more rounds, 3 left
held after the fourth route, and in the record 14 nets touched, 0
listed, 15 neighbours laid as before and 3 router passes (18.1 minutes
beside a CI run).
