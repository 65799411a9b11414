.. ----------------------------------------------------------------------
.. design_review.rst    Review findings on the block plan
.. ----------------------------------------------------------------------

=====================================
Mesh Homography Estimator: Review
=====================================

1 Findings
==========

The block plan was reviewed by readers who had no part in it, working
concrete cases through it. A second reading of the plan and the requirements
added cases R1 to R6. The area recovery of release 1.1 (spec 10) changes
the converter, the configuration banks and the solver's register file, and
its plan was reviewed the same way, which gave DR-12 to DR-14. The
spare-cell and ECO plan of release 1.2 (spec 13) was reviewed the same way,
which gave DR-15 to DR-19, and DR-20 was found in the sign-off figures of
run r21. The clock-tree and margin plan of release 1.3 (spec 14) was
reviewed the same way, which gave DR-21 to DR-24. Each row
gives the failing case, its severity, the fix now in the specification, and
the bench run, model check or flow run that covers it. The state of each
cover is given in section 2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Priors copied between vertex frames lose the translation of a roll
       about the mesh centre (vertex 0 off by (+9.1, -13.3) px at 1 degree),
       and the global pass cannot use a vertex's scale.
     - high
     - Global frame centred on vertex 58 at eight cells per 512 units. Each
       prior is mapped into the current frame (spec 3.8).
     - bench ``test=stalls`` (roll and zoom with empty cells), model check
   * - DR-2
     - A stall starting on the edge of a point read leaves the macro output
       at X, and the pair is lost.
     - high
     - The point read register loads after every read, outside the frozen
       region. The stall only holds back new reads (spec 5).
     - bench ``test=stalls`` (back-pressure on both ports)
   * - DR-3
     - Empty or short vertices end faster than the converter drains them,
       and the queue-full flag counts only written slots.
     - high
     - A slot is taken when its end mark leaves the accumulators, and every
       vertex takes at least one contribution time (spec 3.7, 5).
     - bench ``test=empty`` and ``test=stalls`` (empty frame, empty rows)
   * - DR-4
     - At 12 lanes contiguous chunks of 8 leave lane 11 idle.
     - medium
     - Chunk sizes differ by at most one (spec 3.5).
     - model check of the schedule at 6 to 12 lanes
   * - DR-5
     - Configuration written during a frame is lost or applied unevenly.
     - medium
     - Staging registers, a held four-phase commit taken when the front end
       is idle, lambda and floor in each slot (spec 6, interface 4.3).
     - bench ``test=ring`` (commit in mid-frame, write while pending)
   * - DR-6
     - A zero or negative pivot gives NaN, which every later prior inherits.
     - high
     - Pivot guard against the configured floor (spec 3.8).
     - bench ``test=empty`` (zero lambda, three points, collinear points)
   * - DR-7
     - A core reset alone leaves a commit request open, or answers it twice.
     - high
     - Core reset seen in cfg_clk, open request dropped and flagged, the core
       acts only after seeing the request low (spec 7.2).
     - bench ``test=core_reset``, cfg unit bench
   * - DR-8
     - A synchronous reset that takes three edges leaves the handshakes live.
     - medium
     - The synchronized reset clears ``pt_ready``, ``hom_valid`` and
       ``cfg_out_valid`` from the edge the logic enters reset (spec 7.2).
     - bench reset assertions in every run, ``test=resets``
   * - DR-9
     - The single-cycle 16 x 16 multiply leaves about 30 ps at SS.
     - medium
     - Product registered as a carry-save pair, resolved in the three-input
       accumulate.
     - placed trial run at SS (``runs/``)
   * - DR-10
     - Radix-2 divide and 32-bit slot loads make a solve about 710 cycles
       and the 6-lane frame 100,238 cycles.
     - high
     - Radix-4 divide and square root, 16-word slot loads, a static program
       of at most 600 cycles, ``MAC_LANES`` holding the frame at or under
       95,000 cycles.
     - model count of the solver program, bench figures
   * - DR-11
     - The queue macros' channel (about 1,040 escapes) and the hold buffers
       on 1,088 macro inputs are missing from floorplan and estimate.
     - medium
     - Channel widths in the floorplan, hold buffers in the estimate.
     - global-route congestion at the channels, placed cell count
   * - R1
     - A frame with points only in the top rows releases the point store
       while later vertices are pending, so the next frame's points leak in.
       A frame without points never releases it.
     - high
     - ``pt_ready`` rises only when vertex 116's end mark has left the
       accumulators (spec 6).
     - bench ``test=empty`` (empty trailing cells, empty frame, back to back)
   * - R2
     - A prior with h33 mapped to zero divides by zero, and Inf or NaN passes
       the pivot guard into the priors. A tiny floor overflows.
     - high
     - Checks on the divisor, each transformed prior, the prior and the
       solution, with identity or prior substituted, and a floor of at least
       2^-16 (spec 3.8).
     - bench ``test=limits`` (outliers with a negative diagonal term), model check
   * - R3
     - A cfg reset during a pending commit clears request and staging
       together, and the core can sample a changing set.
     - high
     - The request clears first and the staging is held three cycles. The
       core status word is held 16 cycles the same way (spec 7.2).
     - bench ``test=cfg_reset``, cfg unit bench
   * - R4
     - Reset asserted at the pin's own time drops ``hom_valid`` inside a
       cycle and can upset the neighbour's flops.
     - medium
     - Reset assertion is synchronized as well as release (spec 7.2).
     - bench reset assertions
   * - R5
     - A matched coordinate beyond signed 12 bits wraps and corrupts the
       solve.
     - high
     - A pair with any coordinate out of range contributes zero and raises
       RANGE (spec 3.2).
     - bench ``test=limits`` and ``test=ring`` (both sides of each limit, both passes)
   * - R6
     - A read response collides with forwarded traffic on a ring without
       ready.
     - medium
     - Fixed one-cycle forwarding of every beat, read data filled in place
       (interface 4.1).
     - bench ``test=ring``, cfg unit bench (back-to-back packets to other nodes)
   * - DR-12
     - In-place conversion converts stale sums for an empty vertex. After a
       full frame the accumulators still hold vertex 116's sums, and an
       empty next frame converts them for its global solve and every
       vertex. Vertex 0 with an empty cell 0, any empty vertex after a full
       one, and an empty first frame after a core reset (unknown sums) fail
       the same way.
     - high
     - Each end mark carries a flag that the vertex had a contribution.
       Without it the converter writes +0 for all 44 entries and reads no
       accumulator. The converter starts on the edge after each end mark,
       outside the stall's frozen region (spec 3.6, 5).
     - MAC unit bench directed cases (empty frame after a full frame, empty
       cell 0, empty vertex after a full one, empty first frame after a core
       reset, stall on the end-mark edge before a minimum-length vertex), the
       eight top-level bench runs bit-exact
   * - DR-13
     - The 700-cycle solve limit does not bind at six lanes. Outside the
       solver a frame takes 16,458 cycles, so a 95,000-cycle frame leaves
       665 cycles a solve, and a rescheduled solver at 700 cycles gives a
       99,058-cycle frame.
     - medium
     - The program is held to 600 cycles. It is scheduled first and its
       words assigned afterwards, so register sharing cannot lengthen it, and
       the generator reports the length and fails above the budget
       (spec 3.8, 8).
     - generator length check (seen failing on a lowered budget), bench
       figures ``frame_cycles`` and ``solve_cycles_max``
   * - DR-14
     - Staging clock gates one per named group load the ring data byte into
       every byte of the group (a write to weight byte 6 writes all 128
       weight bytes), and a staging gate closed in cfg reset keeps the
       written value, so a read-back after a cfg reset does not return the
       reset value.
     - low
     - One clock gate per ring-writable byte, opened by that byte's write
       strobe when no commit is pending or by the staging clear of a cfg
       reset. Each byte's D input is the ring data byte forced to its reset
       value in reset (spec 6).
     - bench ``test=ring`` and ``test=cfg_reset``, cfg unit bench (one byte
       written and every other byte read back, read-back after a cfg reset)
   * - DR-15
     - Buffers inserted and rerouted on the routed database, in the base's
       eco stage or in an ECO, do not converge on this block. In run r11,
       14 touched nets made the router load all 1,067,264 net pieces and
       count 1,382,431 violations 30% into its first pass, at 43 GB. In run
       r13 a clean start stopped on DRT-1231 at an untouched pin and then
       took about 28 minutes a pass at 40 GB without converging.
     - high
     - The +6 ps hold aim is set before the detailed route, by the hold
       repairs after the tree and at global route (10 ps margin), and the
       eco stage keeps to flavour swaps (9 ps). An ECO routes only its
       touched nets with every other net held, adds and lists the nets of
       DRT-1231 pins, and has targets on nets rerouted and run time
       (spec 13.5, 13.6).
     - hold at FF in the base's sign-off; the trial ECO's record (nets
       rerouted against nets touched, router passes, run time, slack before
       and after)
   * - DR-16
     - With an ECO's fix in ``rtl/``, make, CI and the base's sign-off
       synthesize the patched RTL and sign off a base that was never built,
       and ``[frozen]`` compares the ECO with a rebuild that a tool change
       can make differ from the released base.
     - high
     - The released RTL, testbench and scripts stay. An ECO's RTL and test
       changes are patches applied to a copy, ``make signoff`` builds the
       ECO after the base, and the ECO flow stops when the base's final DEF
       differs from the checksum recorded at the release (spec 13.5).
     - the ECO flow's base check, seen failing once on an altered base
   * - DR-17
     - One group in the centre of each 25 x 25 um tile leaves a tile corner
       25 um from a group. Cells in the SRAM channels (queue 24 x 46.8 um,
       points 8 x 42 um), about 5,000 hold buffers and read registers, lie
       42 to 47 um away, and groups with cfg_clk flops leave the 1,187
       core_clk active configuration flops without a core_clk spare flop.
     - medium
     - A staggered grid set onto the core's edges, a group added wherever a
       point is out of reach, small groups in the channels with a distance
       of their own, and spare-flop distances counted for each clock, with
       a core_clk spare flop in every group (spec 13.2, 13.3).
     - the ECO-readiness check's distances, seen failing once on a base
       with a group removed
   * - DR-18
     - The database refuses a connection change on a dont_touch instance
       (ODB-0370), so an ECO's mapping stops at its first spare gate.
     - low
     - The ECO's script clears dont_touch on each spare that it uses, and
       only on those. The readiness check expects dont_touch on unused
       spare gates only (spec 13.4, 13.5).
     - the trial ECO
   * - DR-19
     - The planned HB1 delay cell exists only as HB1xp67, which the flow's
       ban on xp cells covers, and the eco stage swaps the launching
       register of a thin hold path, which a spare flop on its shift hop
       can be (in run r11 it moved an SDFHx1 register to RVT).
     - low
     - Every master is named and LVT, HB1xp67 with its reason. The spare
       gates are dont_touch and the eco stage skips every ``spare_*``
       instance. The readiness check counts spares by master and flavour
       (spec 13.1, 13.3, 13.4).
     - the ECO-readiness check
   * - DR-20
     - The locked limits added 2.5 mW to each SRAM on top of the kit's
       Liberty, which already gives 2.55 mW at 900 MHz. Run r21's SRAM
       group reads 35.36 mW for seven (5.05 mW each), so each SRAM is
       counted twice: the block's 48.6 mW includes the 7 x 2.5 = 17.5 mW
       that the limits added, and the static IR drop is pessimistic.
     - medium
     - The locked limits add no macro power, and the SRAMs' share is what
       their Liberty gives. Power and IR drop of 1.0 and 1.1 are restated
       on this accounting, and 1.2 is compared with them on it (spec 13.7).
     - sign-off's power by group in the 1.2 base run (SRAMs about
       17.9 mW), power and IR drop restated on the 1.0 and 1.1 release
       databases
   * - DR-21
     - No lever reaches the setup aim. The plan tightened the repair's
       transition limit to buffer the adder path's last gate, but its
       138 ps at SS is under the repair's target of about 0.256 ns, and a
       tighter limit across the block buffered 49 nets, cost 12.2 ps of
       setup and put 172 endpoints under the hold margin in run r15. No
       repair aimed above 0 ps of setup (the eco stage stopped at 3 ps),
       so 1.1's +9.1 ps was what the eco stage's last swaps reached, not
       a margin.
     - high
     - A setup margin of 12 ps in the repairs after the tree, at global
       route and in the eco stage; the repair's slew margin stays as in
       1.2 (spec 14.2).
     - the 1.3 base's sign-off setup at SS, and its run record's worst
       paths against run r24's
   * - DR-22
     - The hold fix kept the settings that gave +4.6 ps. Run r24 traced
       the converter pairs (``round_q`` and ``mantissa_q`` into
       ``g_slot[*].slot_q``, +4.6 to +6.4 ps) to the 10 ps repair margin,
       part of which the extraction took, and to the eco stage slowing
       only cells that keep 30 ps of setup, which left 21 paths without a
       cell to slow. The plan kept both, and a global hold margin over
       about 10 ps puts a buffer on nearly every scan hop.
     - medium
     - About 13 ps of hold margin at global route on the converter's
       slot registers, and the eco stage may slow a cell that keeps 15 ps
       of setup at SS (spec 14.2).
     - hold at FF in the 1.3 base's sign-off, both modes, and the eco
       stage's log of hold paths left without a cell to slow
   * - DR-23
     - The power aim was measured from 1.2: 1.2's aim was power within
       0.5 mW of 1.1 (31.61 mW), and 1.2 used 0.38 mW of it (31.49 mW).
       Measured from 1.2, the aim would allow 31.99 mW for the same
       spares, while leaf buffers, balance and repair buffers all add
       power.
     - medium
     - The aim stays at 31.61 mW, and the run record gives what each
       change cost (spec 14.3).
     - sign-off's power by group in the 1.3 base's run
   * - DR-24
     - An RTL change would break the trial ECO: a new synthesis renames
       the generated cells that the trial ECO's script connects (such as
       ``u_ingest/_4552_``), and its patch is written against 1.2's RTL,
       so the ECO would stop or connect the wrong cells.
     - medium
     - The RTL and its synthesis stay those of 1.2; a fix that needs the
       RTL goes to a later release or an ECO (spec 14).
     - the 1.3 base's synthesized netlist compared with 1.2's, and the
       trial ECO built on the 1.3 base

2 State of the covers
=====================

The state below is that of the commits named, as run then. All eight bench
runs pass on the RTL in Verilator (``scripts/run_bench.sh``), so each bench
cover above has run and passed. The exceptions and limits are these.

* DR-2. The bench applies back-pressure with varied timing on both ports,
  but the phase of a queue-full stall against the read cadence cannot be
  seen at the ports, so that every phase is hit is not shown. The MAC unit
  bench forces stall onsets in every phase of a contribution and passes.
* DR-4 and DR-10. ``python3 -m model.check`` passes. The solver program is
  541 cycles, 550 with the slot load (commit e57bec1).
* DR-9. In the trial placement (``runs/r02``) no lane path failed. The
  failing paths were in the solver flags, the divide recurrence, the
  converter and row formation, and were fixed in the RTL. On the routed
  database of run r11, sign-off reads +29.4 ps of setup at SS.
* DR-11. Global routing of runs r07 to r11 has no overflow. r11's detailed
  route ends with no fault after eight passes, and sign-off's routing, drc
  and lvs checks pass on it (``runs/r11_clean_route.rst``). The placed cell
  count stays about twice the plan's estimate, so the planned size is
  corrected in spec 10, with each unit's count from the final synthesis and
  the cause of its excess.
* DR-12. The MAC unit bench (``tb/unit/mac/run.sh``) runs five directed
  cases at 6, 8 and 12 lanes, each plain and under random stalls: an empty
  frame after a full one, an empty cell 0, 18 empty vertices after full
  ones, an empty first frame after power-up and after a core reset, and 212
  stalls placed around end marks that a one-contribution vertex follows.
  All pass on commit 70d3da5, with every slot compared bit for bit with the
  model. On release 1.0's RTL with null contributions that do not overwrite
  the accumulators, every case but the reset one failed (236 of 590 slots
  differ in the first), and with the accumulators' reset also removed the
  reset case failed too. In the 1.1 RTL a null contribution still writes
  zeros, so the flag and the zero path give the same result and no port
  test can tell them apart.
* DR-13. ``model/solver_program.py`` gives a 550-cycle solve (541 program
  cycles and the slot load) with the schedule of release 1.0, and with
  ``--budget 500`` it prints ``FAIL solve takes 550 cycles, over the budget
  of 500; nothing written`` and exits 1. The bench figures on commit
  70d3da5 are ``frame_cycles`` 81,978 and ``solve_cycles_max`` 550.
* DR-14. The cfg unit bench's ``byte_write`` test writes each of the 141
  staging bytes alone and reads all of them back, and ``reset_readback``
  reads back all 256 addresses after a cfg reset in six rounds. Both pass
  on commit 70d3da5. Both failed on release 1.0's RTL altered so that a
  write loads every byte of its register group, and altered so that the
  staging clear of a cfg reset does not load the reset values.
* R2. With the specification's renormalization and floor, in-range outlier
  matches do not make a prior non-finite, so the bench reaches the
  replacement with a negative diagonal term. The solver unit bench forces
  non-finite priors into the solution store directly.
* R4 and DR-8. The four-state Icarus run (``make four-state-sim``) runs
  on the synthesized netlist, since Icarus 13 does not compile the solver's
  program package. Every input and flop starts unknown. ``pt_ready``,
  ``hom_valid`` and ``cfg_out_valid`` are 0 from the edge on which the logic
  enters reset, and until that edge, two clock edges after the pin falls,
  they are unknown from power-up, as spec 7.2 allows. After both resets the
  run writes, reads back and commits a ring register and sends a nine-pair
  frame with ``hom_ready`` toggling. The three outputs stay known in every
  sample, ``hom_data`` and ``cfg_out_data`` are known whenever their valid
  is high, and the read-back and both results equal the model's
  (``runs/r16_four_state_traffic.rst``). This needed the resets of commit
  e911065 on the ingest's running total and the lane accumulators. At the
  end 192 of 17,131 flops are unknown, all of them read registers of point
  banks that the frame does not read. The run fails when a reset
  synchronizer is tied off, when one of the three outputs is driven
  unknown, or when the reset of the flop behind ``pt_ready`` is removed.
  The frame is short, so long frames and back-to-back frames are not run
  from unknown.
* DR-15. Run r24's base signed off hold at FF at +4.6 ps inside (the
  +6 ps aim missed, on converter paths that the eco stage could not slow)
  and +6.3 ps at the models' ports, with the 10 ps and 9 ps margins. The
  trial ECO (run r24's record of it) routed its 14 touched nets alone,
  with 5 held neighbours routed with them, in 5 router passes and 6.4
  minutes; 15 nets were rewired and no other. In the release build (run
  r25) it took 7.1 minutes, and its own sign-off passed with 15 nets
  rerouted, the 14 touched and the one neighbour whose wiring changed. Its first route passed the router's
  own count but broke Corner_Spacing three times against held wires,
  which the router does not judge, so held nets diagonally within 40 nm
  of a new wire are now routed with the set.
* DR-16. The trial ECO's base check passed on run r24's rebuilt base and
  was seen failing on a copy of its final DEF with one comment line added.
* DR-17. The ECO-readiness check passed on run r24's final database
  (worst 18.2 um in the open rows, 26.9 um in the channels, 25.2 um to a
  spare flop) and failed, in its self-test, on a copy with a group
  removed. It failed on run r23's database, where one edge cell stood
  20.1 um from its group, which led to the edge-inclusive sampling.
* DR-18. The trial ECO cleared dont_touch on its six spares only, and the
  readiness check found dont_touch on every unused spare gate of the base.
* DR-19. The readiness check found the base's 765 spares on their planned
  masters, all LVT, HB1xp67 among them, and failed, in its self-test, on
  a spare swapped to RVT.
* DR-20. Run r24's sign-off gives the SRAMs 17.86 mW of 31.49 mW. Run r22
  restated 1.0 and 1.1 with sign-off's power and IR steps on their
  release databases.
* DR-21. Run r28's base signed off setup at SS at +12.8 ps (r24:
  +4.5 ps) with the 12 ps margin in the repairs and the eco stage; its
  record compares the worst paths with r24's. The adder path that limited
  r24 is no longer among the worst.
* DR-22. Run r28's base signed off hold at FF at +4.86 ps in both modes,
  short of the +6 ps aim, on ``u_solver/mul_wb[30]`` into
  ``g_tm[*].word[30]``; the converter's slot registers, which limited r24,
  reached +6.3 ps with the 13 ps margin at global route. The eco stage
  logged 24 hold paths without a cell to slow that keeps 15 ps of setup.
  The miss is traced to the free tree's delay buffer taken out against a
  drift that did not come in r28 (README, open items).
* DR-23. Run r28's sign-off gives 31.43 mW, within 31.61 mW, with the
  clock network at 4.95 mW (r24: 5.02 mW); the run record gives what
  each change cost.
* DR-24. Run r28's synthesized netlist has the SHA-256 of r24's and r21's,
  and the trial ECO was built on the 1.3 base with the patch and mapping
  script of 1.2 (``runs/r28_release13.rst``).
