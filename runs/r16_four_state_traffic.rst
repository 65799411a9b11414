.. ----------------------------------------------------------------------
.. r16_four_state_traffic.rst    Four-state run under traffic
.. ----------------------------------------------------------------------

=====================================
r16: Four-state run under traffic
=====================================

The four-state run (``make four-state-sim``) used to reset the synthesized
netlist from unknown and then stay idle, so 14,125 of 17,131 flops were
still unknown at its end. It now carries traffic after both resets. On the
ring it writes 0x3D to the top byte of LAMBDA (address 0x83), reads it
back, commits, and reads CONTROL and ERRORS. Then it sends a frame of 33
beats with nine pairs in cells 0, 1 and 13, with ``hom_ready`` and the
gaps between beats driven from an LFSR, until two results have left the
block. The frame, the ring traffic and the expected results are computed
by the reference model at run time. Every sample after reset must show
``pt_ready``, ``hom_valid`` and ``cfg_out_valid`` known, and ``hom_data``
and ``cfg_out_data`` known while their valid is high. Each result taken
must equal the model's, which differs from the result under the reset
configuration, so the commit is seen too.

1 First run: unknown controls
=============================

On the netlist of commit 87736f9 (the RTL of 1a238ef) the run failed::

    FAIL pt_ready is x at core_clk sample 287 after the reset, unknown in 2349 of 2600 samples
    FAIL hom_valid is x at core_clk sample 332 after the reset, unknown in 2304 of 2600 samples
    FAIL 0 results taken by core_clk sample 2635, fewer than 2

Sample 287 is the edge that takes the frame's last beat. The ingest's
running pair total ``total_q`` has no reset, since the first count beat
loads it through ``count_first_q ? '0 : total_q``. In the netlist, bits 19,
20 and 22 of that load combine the flop's output with its own inverse. The
result is 0 in hardware, but stays unknown in a four-state simulation, so
the three bits never became known. ``last_pair``, the frame end and then
``hold_q`` behind ``pt_ready`` followed, and the sequencer carried the
unknown on to ``hom_valid``. A copy of the netlist with those three bits
forced to 0 kept the controls known, but every bit of ``hom_data`` was
unknown. There the source was bit 37 of an accumulator bank in
``g_group[2].g_lane[1]``, whose first product is added to
``first ? 0 : acc_selected`` in the same way. In a copy of the bench in
which every flop and input was known from the start, three results equalled
the model bit for bit, so the bench and its expected values hold.

2 Fix
=====

The RTL now resets ``total_q`` and ``clip_sum_q`` in ``mhe_ingest`` and the
accumulator banks of ``mhe_mac_lane``, whose clock gates open while reset is
high (commit e911065). No port behaviour changes. Synthesis grows by 28
um2 of cells (12,398.2 to 12,426.1 um2 in ``outline.mk``), and the outline
that ``flow/floorplan.py`` computes stays 238.464 x 162.000 um. The
sign-off groups lock, design, bench, coverage and mutants passed on the new
RTL, with the same six control survivors, and the front-end unit bench
passed. In the MAC unit bench all five Verilator runs at six lanes passed,
but its Icarus run at eight lanes does not compile, because Icarus cannot
elaborate a loop over ``exponent_base_q`` in ``mhe_convert.sv`` line 298.
That file is unchanged since commit 1a238ef, so this step has failed since
then. It stays in the bench as a listed miss.

3 Run on the fixed netlist
==========================

The run on the synthesized netlist of commit e911065 passed::

    pt_ready       before entry xxxx     in reset 32 of 32 at 0, after it 2098 of 2098 known (251 at 1)
    hom_valid      before entry xxxx     in reset 32 of 32 at 0, after it 2098 of 2098 known (8 at 1)
    hom_data       known in 8 of 8 samples with hom_valid high, unknown bits in 1555 samples without
    result 0 taken at core_clk sample 1563: vertex 0, bc024ea43a9c4675bbc521f63f7ea3b7bc46b0903d584cce3bd013673f7c4214, equal to the model
    result 1 taken at core_clk sample 2113: vertex 1, bbae1f15bbb1b7f3bc0a567b3f7d7214bba4d4973d2ea1873c15dfbb3f7e5235, equal to the model
    hom_ready high in 1044 of 2098 samples after the release, low against hom_valid in 6, result held in 6 of them
    cfg_out_valid  before entry xx       in reset 8 of 8 at 0, after it 464 of 464 known (20 at 1)
    ring read of 0x83 LAMBDA[31:24] returned 0x3d, expected 0x3d (written 0x3d)
    flops unknown at the end: 192 of 17131
      u_point_store                       192 of    341
    run time 64 s, largest tool 1054 MB
    four_state_sim: PASS, pt_ready, hom_valid, cfg_out_valid are 0 in reset and known after it under traffic, ring reads and results equal to the model

The 192 flops left unknown are the read registers of the three point banks
that this frame never reads. The table gives the figures before and after.

=============================  ================  ================
Figure                         Idle, 1a238ef     Traffic, e911065
=============================  ================  ================
core_clk samples after reset   400               2,098
Ring reads compared            0                 3
Results compared               0                 2 of 2 equal
Unknown controls after reset   0                 0
Flops unknown at the end       14,125 of 17,131  192 of 17,131
Run time                       19 s              64 s
=============================  ================  ================

4 Failing on bad inputs
=======================

Each injection runs on a copy of the fixed netlist and fails. The new one,
``--inject pt_ready_reset``, ties to 0 the input of the gate that carries
the reset into the D pin of ``u_ingest/hold_q`` (an AOI211 that drives
nothing else), so only the flop behind ``pt_ready`` loses its reset::

    FAIL pt_ready is x at core_clk sample 36 after the reset, unknown in 2600 of 2600 samples
    FAIL the frame went in as 0 beats against 33 sent, first difference at beat 0

Tying the core reset synchronizer's pin high gives ``pt_ready is x in reset
at core_clk sample 4``, tying the cfg one high gives ``cfg_out_valid is x
in reset at cfg_clk sample 2``, and driving ``hom_valid`` from X gives
``hom_valid is x in reset at core_clk sample 4``.

5 Not covered
=============

The frame is short and only two results are required. The commit wait is a
fixed 16 cfg_clk cycles, and ``hom_ready`` is low against ``hom_valid`` only
where the LFSR puts it (6 samples). The run cannot tell an unknown that
hardware would also show from one that only four-state simulation gives.
The cause in section 1 was found by hand from flop dumps and is not printed
by the run. The run is under three minutes and stays in CI.
