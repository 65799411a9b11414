.. ----------------------------------------------------------------------
.. interface.rst    Ports, ring protocol and registers of mhe
.. ----------------------------------------------------------------------

=====================================
Mesh Homography Estimator: Interface
=====================================

1 Ports
=======

The block has the ports below. Budgets are external delays counted from the
mean clock arrival at the block's registers.

==================  ===  =====  ========  ======  ==========================================
Port                Dir  Width  Clock     Edge    Function
==================  ===  =====  ========  ======  ==========================================
``core_clk``        in   1      .         south   core clock, 900 MHz
``cfg_clk``         in   1      .         south   ring clock, 200 MHz
``core_rst_n``      in   1      async     south   core reset, active low
``cfg_rst_n``       in   1      async     south   ring reset, active low
``pt_valid``        in   1      core_clk  west    a beat is offered
``pt_ready``        out  1      core_clk  west    the beat is taken on this edge
``pt_sof``          in   1      core_clk  west    first beat of a frame
``pt_data``         in   64     core_clk  west    counts or one point pair
``hom_valid``       out  1      core_clk  east    a result is offered
``hom_ready``       in   1      core_clk  east    the result is taken on this edge
``hom_data``        out  264    core_clk  east    eight FP32 parameters and vertex index
``cfg_in_valid``    in   1      cfg_clk   south   ring beat in
``cfg_in_data``     in   8      cfg_clk   south   ring byte in
``cfg_out_valid``   out  1      cfg_clk   south   ring beat out
``cfg_out_data``    out  8      cfg_clk   south   ring byte out
``scan_en``         in   1      .         south   shift mode select
``scan_in``         in   16     both      south   chain inputs
``scan_out``        out  16     both      south   chain outputs
==================  ===  =====  ========  ======  ==========================================

===========================  ==================  ===========  =========
Interface                    Budget in and out   Driver       Load
===========================  ==================  ===========  =========
``pt_*``                     440 ps              BUFx2 (LVT)  3 fF
``hom_*``                    555 ps              BUFx2 (LVT)  5 fF
``cfg_in_*``, ``cfg_out_*``  2.25 ns             BUFx2 (LVT)  3 fF
``scan_*`` in func mode      222 ps              BUFx2 (LVT)  3 fF
``scan_*`` in shift mode     2.0 ns              BUFx2 (LVT)  3 fF
===========================  ==================  ===========  =========

The scan budgets are 20% of the core_clk period in the functional mode and
of the 10 ns shift period in the shift mode, where the other ports keep their
functional budgets. In the functional mode each scan port is gated by
``scan_en`` at its buffer, so ``scan_out`` is 0 and the functional budget
binds only in the flow, which leaves ``scan_en`` free so that shift paths
get hold repair. Clocks, resets and ``scan_en`` are driven by a BUFx2.

2 Point input
=============

A beat is transferred on a core_clk edge with ``pt_valid`` and ``pt_ready``
both high. ``pt_data`` and ``pt_sof`` must be stable while ``pt_valid`` is
high. A frame is 24 count beats followed by the pairs.

========  ===============================================  ======================================
Beat      pt_data                                          Notes
========  ===============================================  ======================================
0 to 23   count of cell 4k+i in bits 16i+15 to 16i          ``pt_sof`` = 1 on beat 0 only
24 on     x [15:0], y [31:16], x' [47:32], y' [63:48]       signed Q12.4 pixels, sorted by cell
========  ===============================================  ======================================

Counts are unsigned. The number of pair beats in the frame is the sum of the
96 counts. Pair i is stored when i < 1,024. If the sum exceeds 1,024, the
COUNT error is raised, the later pairs are taken and dropped, and each cell
keeps only its stored pairs (start offsets and ends clipped at 1,024).

Between frames, a beat with ``pt_sof`` = 0 is taken and dropped and raises
the SOF error. Within a frame, ``pt_sof`` = 1 on any beat but the first
raises SOF and the beat keeps its place in the frame.

``pt_ready`` is low while the core is in reset, after a frame's last beat
until that frame's vertex pass has finished accumulating (``doc/spec.rst``,
section 6), and otherwise high.

3 Homography output
===================

A result is transferred on a core_clk edge with ``hom_valid`` and
``hom_ready`` both high. ``hom_valid`` stays high until the result is taken,
unless the core enters reset. While ``hom_valid`` is high and ``hom_ready``
low, ``hom_data`` stays unchanged. The field layout is in the specification,
section 3.10. Back-pressure on ``hom_ready`` stalls the solver, then fills
the queue, then stalls the accumulation. Back-pressure on both ports at once
is allowed in any pattern, and no beat or result is lost or repeated.

4 Configuration ring
====================

4.1 Packets
-----------

The ring carries packets of four consecutive beats with ``cfg_in_valid``
high. A cycle with ``cfg_in_valid`` low ends any partial packet, which has
no effect, and the next valid beat is byte 0 of a new one. Packets may
follow each other without a gap.

=====  =======================================================
Byte   Content
=====  =======================================================
0      node address; this block answers to 0x21
1      command: 0x01 write, 0x02 read, 0x03 commit, others none
2      register address
3      write data, or the read response slot
=====  =======================================================

Every beat is forwarded to ``cfg_out_*`` exactly one cfg_clk cycle after it
arrives, whatever its node address. For a read addressed to this block,
byte 3 is replaced on the way out by the register's value before that edge.
All other bytes leave unchanged, so the host sees its own packets return in
order, with read data filled in. Traffic for other nodes passes at the same
fixed latency and never collides with a response. A write, an ERRORS clear
or a commit acts on the edge after the one that takes byte 3.

4.2 Registers
-------------

Byte addresses are listed below. Multi-byte fields are little-endian.
Unlisted addresses read 0 and ignore writes.

===========  ===============  ====  ============  =======================================================
Address      Name             R/W   Reset         Meaning
===========  ===============  ====  ============  =======================================================
0x00-0x7F    WEIGHT[0..63]    RW    0xFFFF        weight table, entry i at 2i (low) and 2i+1 (high)
0x80-0x83    LAMBDA           RW    0x3C800000    FP32 diagonal term (1/64)
0x84-0x87    PIVOT_FLOOR      RW    0x37800000    FP32 pivot floor (2^-16), clamped by the core
0x88-0x89    ORIGIN_X         RW    0x0000        mesh origin x, signed Q12.4
0x8A-0x8B    ORIGIN_Y         RW    0x0000        mesh origin y, signed Q12.4
0x8C         CELL_SIZE        RW    0x02          bits 1:0, cell size 2^(4+value) pixels; bits 7:2 read 0
0x90         CONTROL          R     0x00          bit 0 commit pending, bit 1 core in reset
0x94-0x95    FRAME_COUNT      R     0x0000        frames whose last result has left
0x96         ERRORS           W1C   0x00          sticky error bits, below
===========  ===============  ====  ============  =======================================================

The registers from WEIGHT to CELL_SIZE are the staging set. The core uses
an active copy, whose reset values are the same, so a frame processed without
any commit uses these values.

==========  ===============  ======================================================
ERRORS bit  Name             Raised when
==========  ===============  ======================================================
0           PIVOT            a pivot was replaced by the floor
1           REPLACED         a transformed prior, the prior or a solution was replaced
2           RANGE            a pair was dropped for a coordinate out of range
3           COUNT            a frame's counts summed to more than 1,024
4           SOF              a misplaced or missing ``pt_sof``
5           WRITE_REFUSED    a staging write arrived while a commit was pending
6           COMMIT_REFUSED   a commit was refused or dropped (pending, or core in reset)
7           .                reads 0
==========  ===============  ======================================================

Bits 0 to 4 are raised in the core and reach ERRORS with the next status
transfer, within 12 cfg_clk plus 9 core_clk cycles. Writing 1 to a bit
clears it. A clear and a new event in the same cycle leave the bit set.

4.3 Commit
----------

The commit command hands the staging set to the core by a four-phase
request and acknowledge handshake. It sets CONTROL bit 0 until the handshake
has completed. While it is set, staging writes are refused and raise
WRITE_REFUSED, and another commit raises COMMIT_REFUSED and is ignored. Reads
and ERRORS writes are always served. The core takes the set when its front
end is idle (``doc/spec.rst``, section 6). The front end is idle from the
rise of ``pt_ready`` until two core_clk edges after the edge that takes a
frame's last beat, so a commit taken during a frame's ingest applies to that
frame, and one taken later to the next.

4.4 Status
----------

The core offers its frame count and new error events to the cfg side by a
second four-phase handshake, repeated continuously. FRAME_COUNT follows the
core's count within 12 cfg_clk plus 9 core_clk cycles. Its two bytes are
read by two packets, so a read pair can straddle an update. The host reads
the count until two successive readings agree. After a core reset the core waits 16
core_clk cycles before its first status request, and FRAME_COUNT shows the
old count until that transfer. After a cfg reset FRAME_COUNT reads 0 until
the next status transfer. A core reset loses the events that the cfg side
has not yet taken. A cfg reset loses only what ERRORS holds: events that the
core has not yet handed over, and events raised during the reset, reach
ERRORS after it.

4.5 Refusals and resets
-----------------------

WRITE_REFUSED covers writes to the staging addresses 0x00 to 0x8C alone.
Writes to read-only or unlisted addresses are ignored without a flag, and
staging writes are accepted while the core is in reset. A core reset whose
pin falls before the core answers a commit request raises COMMIT_REFUSED,
unless the reset's synchronizer resolves a cycle later than the
acknowledge's, and one whose pin falls more than two cfg_clk cycles after the
answer raises none; between the two, either can occur. In every case the
active set returns to its reset values. A cfg reset during a
pending commit leaves the core with either its old active set or the
committed one, depending on whether the core had taken the set before the
request fell. The host must commit again after a reset of either domain. A
packet cut by a cfg reset is not completed, and the next valid beat after the
reset starts a new packet. A core reset shorter than its minimum length is
outside this specification.

5 Requests that meet
====================

The outcome is given below wherever two requests can meet on one resource.

==============================================  ==================================================================
Case                                            Outcome
==============================================  ==================================================================
ring write while a commit is pending            refused, WRITE_REFUSED set, staging unchanged
commit while a commit is pending                ignored, COMMIT_REFUSED set
commit while the core is in reset               refused, COMMIT_REFUSED set
commit in mid-frame                             pending until the front end is idle, then applied
ERRORS clear and a new event in one cycle       the bit stays set
read of a register that changes on that edge    the value before the edge
queue full against a read in flight             the read completes into the read register, no new read starts
hom_ready low and pt_valid high together        both handled independently, nothing lost
core reset during a commit                      open request dropped with COMMIT_REFUSED, active set to reset values
cfg reset during a commit                       request cleared first, staging held 3 cycles, then reset
core reset during a status transfer             request cleared first, status word held 16 cycles
cfg reset during a status transfer              the core holds its request, and the word is taken after the reset
reset of either domain during a beat or result  the port stops offering or accepting from the edge the logic enters reset
==============================================  ==================================================================
