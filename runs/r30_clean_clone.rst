.. ----------------------------------------------------------------------
.. r30_clean_clone.rst    make signoff from a clone with build/ a folder
.. ----------------------------------------------------------------------

=======================================================================
r30: make signoff of release 1.3 from a clone whose build/ is a folder
=======================================================================

``make signoff`` of commit fa83c07 had been reported to fail on two
other machines at the trial ECO's equiv check::

   mhe_trial:equiv:registers: 1 of 14702 registers' next states differ
   from the synthesised netlist: u_core_cfg.events_q[3]

Run r29 had not seen it. Runs r25, r28 and r29, the project's runs of
``make eco``, had linked ``build/`` to a folder outside the checkout; a
clean clone has ``build/`` as an ordinary folder of its own work tree. Run r30 found the fault in
``make eco``'s copy step, mended it at commit 45b1340, ran ``make
signoff`` from a fresh clone of that commit with ``build/`` an ordinary
empty folder of the clone, and probed the global-route stage, which run
r29 had found not to repeat exactly. The machine had 15 cores.

1 The copy step of make eco
===========================

``make eco`` writes a copy of the tracked files to ``build/eco/NAME/src``
and applies ``eco/NAME/rtl.patch`` and ``test.patch`` there. Up to
commit 52eb579 it ran ``git apply PATCH`` with the copy as the working
directory. Where ``build/`` is an ordinary folder of the checkout, git
finds the checkout's repository above the copy, takes
``build/eco/trial/src/`` for the current subdirectory, and skips each
file of the patch outside it, so both files of both patches were skipped
(``rtl/mhe_ingest.sv``, ``tb/eco_trial_tb.sv``) with exit code 0, and
``make eco`` printed "applied rtl.patch" and "applied test.patch". The
copy then held the released RTL: its synthesis had no register
``ev_count_sof_q`` (14702 registers, against 14703 with the patch), and
``eco/trial/eco.tcl`` still fed COUNT (``u_core_cfg.events_q[3]``) from
the OR of ``ev_count_q`` and the spare flop, which equiv compared with a
netlist without that term. Where ``build/`` is a link to a folder outside
the checkout, as in runs r25, r28 and r29, git finds no repository and
applies the patch as a plain one, so none of those runs showed it.

Commit 45b1340 changes three things:

- ``scripts/eco_flow.py`` runs ``git apply --verbose`` with
  ``GIT_CEILING_DIRECTORIES`` set to the copy's parent, so that git's
  search for a repository stops there and the copy is a plain folder in
  both layouts. ``make eco`` stops if git reports a skipped file, or if a
  file that a patch names is left as it was copied (a changed file
  unchanged, a new one absent, a deleted one present).
- ``make eco-signoff`` runs the sign-off command in the copy with the same
  limit, since the command runs ``git ls-files`` there. No other step runs
  git in the copy: ``make eco``'s synthesis and flow sessions,
  ``eco-summary`` and ``eco-test`` run none, and the flow's own scripts
  run git only in ``util/genMetrics.py``, which this flow does not call.
- ``scripts/eco_copy_test.py`` (``make eco-copy-test``) runs the copy step
  alone in a checkout of its own, made of the tracked files and
  committed, once with ``build/`` an ordinary folder and once with
  ``build/`` a link to a folder outside it, and checks that each file that
  the patches name differs in the copy from the committed one. It is a
  step of ``.ci/run``, ``make ci`` and ``make signoff`` and takes about a
  second.

The test and the new stops were each seen to fail:

=============================================  ====================================================
Run                                            Result
=============================================  ====================================================
the test on 52eb579's ``eco_flow.py``          folder: FAIL, "rtl/mhe_ingest.sv in the copy is the
                                               committed file; tb/eco_trial_tb.sv is not in the
                                               copy"; link: 2 of 2 files differ; exit 1
the test on 45b1340                            folder and link: 2 of 2 files differ; PASS
45b1340 with the search limit taken out        folder: the copy step stops, "git skipped files of
                                               rtl.patch: Skipped patch 'rtl/mhe_ingest.sv'."
the same with ``--verbose`` taken out too      folder: the copy step stops, "rtl.patch left
                                               rtl/mhe_ingest.sv unchanged in the copy"
=============================================  ====================================================

The last two ran on uncommitted copies of ``eco_flow.py`` in a scratch
work tree.

2 The global-route stage
========================

Run r29's two runs of the global-route stage from the same clock-tree
database parted at the first row of the stage's timing repair.
``runs/r30_grt_probe.tcl`` runs the stage's steps from the released
base's ``4_cts.odb`` (sha256 ``353580a1...``, the same in runs r29a,
r29b and r30) up to that repair, as the flow's ``global_route.tcl`` runs
them, at the pinned 8 threads, and writes what each step leaves;
``runs/r30_cmp_guides.py`` compares guide files net by net. Five probe
runs were made (p1 to p5), each beside this run's own build, and p4 and
p5 beside each other; p4 and p5 ran with the address-space layout fixed
(``setarch x86_64 -R``). p1, p4 and p5 stopped before the timing repair;
p2 and p3 ran it to its row 16, which tells the two ways apart (WNS
-2.858 ps on the way to the released base, -2.826 ps on the other).

==========================================  ====================  =============================
Written after                               p1 to p5              between runs
==========================================  ====================  =============================
first global route (guides)                 equal in all five     0 nets differ
estimated parasitics of that route (SPEF)   equal in all five     TNS -1000.492 ps in each
first design repair (netlist)               equal in all five
detailed placement (DEF)                    equal in all five
incremental global route (guides)           p1 = p2 = p4 = p5;    619 of 87,329 nets differ
                                            p3 differs            (p1 against p3)
estimated parasitics of that route (SPEF)   p1 = p2 = p4 = p5;    TNS -811.316 ps (p1),
                                            p3 differs            -811.347 ps (p3)
timing repair, row 0 / row 16               p2: -229.2 / -2.826;
                                            p3: -229.3 / -2.858
==========================================  ====================  =============================

So the stage parts at ``global_route -end_incremental``, the incremental
global route that follows the first design repair and detailed
placement: from byte-equal netlist, placement and first route it routed
619 nets otherwise in one run of five. p3 took the released base's way,
p1, p2, p4 and p5 took run r29a's. The two runs with the layout fixed took
the same way as each other, the other one, so running the stage that way
would not rebuild the released base. The router is a binary of the
installed flow, and the cause inside it was not traced. The thread count
is part of every stage's input hash, so another count would rebuild the
base from synthesis. No mend was found that keeps the frozen base's
scripts and database, and the item stands in ``signoff/pending`` as
``grt_repeat``.

3 make signoff from a fresh clone
=================================

Commit 45b1340 was cloned into an empty folder under ``/var/cache``,
``build/`` was made an ordinary empty folder of the clone, and ``make
signoff SIGNOFF_ARGS="--record -j 14"`` ran from 14:53 UTC.

The base came out as the released one byte for byte: the synthesized
netlist ``05fa3a0c...``, the clock-tree database ``353580a1...``, the
global-route stage's log line for line as run r29b's (hold buffers 916,
194 and 5) with its guides byte-equal, the detailed router's faults by
pass 30,055, 5,189, 3,706, 134, 3 and 0, the eco stage's 346 swaps
(setup +12.8 ps, hold +4.9 ps) and the final DEF ``04da5fc8...``, which
``eco/base.sha256`` records. The flow took 1 h 29 min to the final
stage (clock tree 16.2 minutes, global route 35.8, detailed route 16.4).

The sign-off command passed the base: SIGNOFF PASS, 27 checks passed,
3 of 3 goals, setup +12.8 ps at SS and hold +4.86 ps at FF, power
31.43 mW. Its lock check was not applicable there, since the clone lay
outside the folder beside which the locked limits are kept, so the
command found nothing to compare; ``signoff run signoff/mhe.toml --only
lock`` in the project's own checkout passed 3 of 3 items on the same
files.

Then the project's checks and the trial ECO:

============================================  ==============================================
Step of ``make signoff``                      Result
============================================  ==============================================
``signoff run signoff/mhe.toml``              SIGNOFF PASS, 27 passed, 3 of 3 goals
``make views``                                pass, 8 views
``make triage``                               written
``make check-layout``                         pass, 0 of 6 checks failed; homography
                                              port-register skew 18.6 of 55.6 ps at SS
``make check-spares``                         pass
``make check-dropin``                         pass against 1.1's and 1.2's abstracts, 390
                                              pins, 436 shapes
``make scan-sim``                             16 of 16 chains
``make four-state-sim``                       pass, 192 of 15142 flops unknown at the end
``make eco-copy-test ECO=trial``              2 of 2 layouts of ``build/``
``make eco ECO=trial``                        pass in 13.8 minutes
``make eco-signoff ECO=trial``                SIGNOFF PASS, 28 passed (lock not applicable)
``make eco-summary ECO=trial``                pass
``make eco-test ECO=trial``                   4 of 4 as expected
============================================  ==============================================

``make signoff`` ended "13 passed, 0 failed" at 17:28 UTC, 2 h 34 min 46 s
after it started, with 17.2 GB at its peak (the detailed router).

In ``make eco`` the base check found the released DEF, the copy step
reported ``rtl/mhe_ingest.sv`` changed and both patches applied, and the
copy's ``rtl/mhe_ingest.sv`` holds ``ev_count_sof_q`` and its
``tb/eco_trial_tb.sv`` is there. The name check found both names that
``eco/trial/eco.tcl`` gives flops among the patched synthesis' registers.
The two netlists that equiv compares came out as in run r29 on the
released base: the patched RTL's synthesis ``65c0b3e8...`` and the ECO's
final netlist ``db70d127...``. The ECO used 6 spares in 2 groups and
touched 14 nets; its four route rounds found 6, 6 and 3 neighbours and
left 3 held after the last, as in run r29's runs on the released base,
and 15 neighbours routed with the set were laid as they were, so 14 nets
changed in the DEF on M1 to M7 and V1 to V6, with 3 router passes in the
last round. Its sign-off proved 14703 of 14703 registers' next states
equal to the patched synthesis. Setup +12.8 ps at SS and hold +4.9 ps at
FF stand before and after; the ECO's own paths read setup +302.4 ps and
hold +11.8 ps over 6 endpoints each, and sign-off counted 14 nets
rerouted, the 14 touched and listed. ``make eco-test`` gave each design
its expected outcome: the released RTL and the base's netlist fail
("COUNT missed after a pt_sof on beats 1, 23"), the patched RTL and the
ECO's netlist pass.

``--record`` wrote the base's and the ECO's 15 figures to
``runs/signoff.csv``; they equal the committed ones, so the file is
unchanged.

CI ran beside this run's base sign-off from a fresh clone of 45b1340
with an empty HOME: 6 passed, 0 failed, in 969 s.

4 Result
========

``make eco`` now applies the ECO's patches whether ``build/`` is an
ordinary folder of the checkout or a link, stops when a patch leaves a
named file unchanged, and ``make eco-copy-test`` holds the copy step in
both layouts. ``make signoff`` from a fresh clone with ``build/`` an
ordinary folder passed, base and trial ECO, and gave the released base
byte for byte. The global-route stage still does not repeat exactly:
its incremental global route after the first design repair parts
between runs, so a clean ``make signoff`` can stop at ``make eco``
(``signoff/pending``, row ``grt_repeat``; of the two clean rebuilds of
the 1.3 base since the release, r29a and r30, one gave another base).
