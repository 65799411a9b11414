.. ----------------------------------------------------------------------
.. README.rst    Trial ECO: COUNT on a pt_sof in the count beats
.. ----------------------------------------------------------------------

=================================================
Trial ECO: COUNT on a pt_sof in the count beats
=================================================

1 Change
========

In the released block a pt_sof on any beat of a frame except the first
raises SOF, and the beat keeps its place (Mesh Homography Estimator:
Interface, sections 2 and 4.2). The trial ECO raises COUNT as well when
that beat is one of the 23 count beats after the frame start. Such a beat
may hold another frame's counts, so the cell ends no longer match the
pairs that follow, even when the counts add up to 1,024 or less. COUNT
tells the host that a frame's counts cannot be trusted, and SOF alone
does not say whether the counts were hit. A stray beat and a pt_sof on a
pair beat still raise SOF alone. No result, port or register address
changes.

This is the kind of change that a late fix makes: an error bit gains a
missed case inside one module, with one register and a handful of gates.
The register lies on a core_clk register-to-register path, from the
ingest's event registers to the status logic, and no port path touches it.

Of the eight runs of the top-level testbench, only the limits run puts a
pt_sof on a count beat (beat 5 of its second frame). That frame's counts
exceed 1,024, so COUNT is expected there with or without the change, and
all eight runs pass on the patched RTL.

2 Logic
=======

``rtl.patch`` adds one register to ``mhe_ingest``. It is set one core_clk
edge after the SOF event of a count beat, as the table gives.

=====================  ==================================================
Signal                 Function
=====================  ==================================================
``ev_count_sof_q``     ``~rst & ev_sof_q & count_valid_q``, registered
``ev_count``           ``ev_count_q | ev_count_sof_q``
=====================  ==================================================

The reset is synchronous, so it is a gate in the register's cone like
every other reset of the RTL.

3 Spares
========

``eco.tcl`` maps the register and its cone onto two whole groups next to
the ingest control registers. On the released base (run r24)
``spare_g16`` has its corner at x 21.8, y 57.5 um, beside
``count_valid_q`` and the ingest's reset buffer, and ``spare_g11`` at
x 44.4, y 38.6 um, below ``ev_sof``, ``ev_count`` and the inverter that
drives ``ev_count`` to the status logic. The spares are used as the table gives, and since the flops
drive QN only, every net taken from a register carries its inverse.

===================  =======  =================================  =====================================
Spare                Master   Inputs                             Output
===================  =======  =================================  =====================================
``spare_g16_nor0``   NOR2x1   ``count_valid_q`` QN, reset        ``count_valid_q & ~rst``
``spare_g16_inv0``   INVx1    ``spare_g16_nor0``                 its inverse
``spare_g11_nor0``   NOR2x1   ``ev_sof`` QN, ``spare_g16_inv0``  D of ``ev_count_sof_q``
``spare_g11_sdfh0``  SDFHx1   D as above, CLK, SE and SI kept    ``ev_count_sof_q``, inverted on QN
``spare_g11_nand0``  NAND2x1  ``ev_count`` QN, sdfh0 QN          ``ev_count | ev_count_sof_q``
``spare_g11_inv0``   INVx1    ``spare_g11_nand0``                A of ``u_ingest/_3446_``
===================  =======  =================================  =====================================

The reset is taken from ``u_ingest/_4552_`` (Y), the synthesized buffer
that carries it to the ingest's own gates. The sum enters the existing
inverter ``u_ingest/_3446_``, so the long ``ev_count`` net to the status
logic keeps its wiring. The spare flop keeps its place on its scan chain,
and its QN still feeds the next flop's SI beside the new NAND input. The
script touches 14 nets, five of them new.

Last, the script renames two flops to the names that the patched RTL's
synthesis gives their registers, because sign-off's rtl check pairs the
netlist's registers with the RTL's by name (``mhe_eco_name_register``).
``spare_g11_sdfh0`` becomes ``u_ingest/ev_count_sof_q$_SDFF_PP0_``. The
released ``u_ingest/ev_count$_SDFF_PP0_`` was named after the ingest's
``ev_count`` output, which it drove alone; that output is now an OR, and
synthesis names the register ``ev_count_q``, so the flop becomes
``u_ingest/ev_count_q$_SDFF_PP0_``. A rename moves no cell and changes no
connection: the frozen check passes ``base_layers`` and counts each
rename as one cell added and one removed. Without the renames the check
read 1,146 registers as different; with the spare alone renamed, 71, all
through 14 merged exponent registers of the solver's adder that it left
without partners; with both renamed it passed 7 of 7 items (run r24's
record of the trial ECO, section 5).

With the change applied to the first 1.2 base (run r23, whose groups of
the same names stood a few um away) and placement parasitics, the new
paths had at least 614 ps of setup slack at SS and 41 ps of hold slack at
FF, the smallest from ``ev_sof`` to ``spare_g11_sdfh0``. These were
estimates, and the ECO's own sign-off on the released base gives the
routed figures (the records of the trial ECO of runs r24 and r25). From
release 1.3 the ECO's record also gives the worst slack of its own paths
after its route, setup at SS and hold at FF (``own_paths_slack_ps`` in
``eco_record.json``, which ``make eco-summary`` reads from the ECO's
sign-off tables). A first form timed them in a session of its own on a
SPEF written and read back from the ECO's database, whose instance names
the SPEF reader did not find (over 1,000 nets without parasitics, run
r28), and was replaced.

4 Test
======

``test.patch`` adds ``tb/eco_trial_tb.sv``, a testbench cut down from the
top-level one, whose run ``+test=count_sof`` uses frame 0 of the resets
case. It reads ERRORS after each step of the table below and clears the
bits that it expects. The first 8 results are then compared with the
model's, which shows that every beat kept its place.

==============================  ==============  ==============
Step                            Expected        Released RTL
==============================  ==============  ==============
stray beat before the frame     SOF             SOF
pt_sof on count beat 1          SOF, COUNT      SOF
pt_sof on count beat 23         SOF, COUNT      SOF
pt_sof on beat 24 (first pair)  SOF             SOF
after 8 results                 none            none
==============================  ==============  ==============

``scripts/eco_test.py`` builds the testbench with Verilator, on an RTL
tree or on a netlist with the kit's cell models, and passes when the
outcome is the one expected. A failure counts as expected only when the
bench fails on the count beats alone, with COUNT missing. A failed build,
a time-out or any other failure fails the test. ::

    python3 scripts/eco_test.py --rtl-root build/eco/trial/src --expect pass
    python3 scripts/eco_test.py --rtl-root . --bench-root build/eco/trial/src --expect fail
    python3 scripts/eco_test.py --netlist build/eco/trial/flow/results/asap7/mhe/eco_trial/6_final.v \
        --bench-root build/eco/trial/src --expect pass

5 Results
=========

The runs below were made on 4 threads, with other flow runs sharing the
machine, on the first 1.2 base (run r23), before the ECO flow had built
its own netlist. The fourth row is that base's final database with
``eco.tcl`` applied, written out without routing. The runs on the
released base and on the ECO flow's netlist are in run r24's record of
the trial ECO, and those of the release build, where all four came out
as expected, in run r25's.

==============================================  ========  ==============================  =======  ======
Design                                          Expected  Seen                            Build    Run
==============================================  ========  ==============================  =======  ======
released RTL                                    fail      fail, COUNT missed on 1 and 23  11 s     0.2 s
patched RTL                                     pass      pass                            11 s     0.2 s
1.2 base, final netlist                         fail      fail, COUNT missed on 1 and 23  600 s    36 s
1.2 base with ``eco.tcl``, unrouted netlist     pass      pass                            532 s    37 s
ECO netlist of ``make eco``                     pass      not run
==============================================  ========  ==============================  =======  ======

``eco_test.py`` was also seen to fail on bad inputs: the released RTL
expected to pass, the patched RTL expected to fail, a missing netlist, an
RTL tree that does not compile, a build stopped by a 3 s time-out, and a
mutant that raises COUNT on every SOF, which fails the stray-beat step
instead of the count beats.
