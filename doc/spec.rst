.. ----------------------------------------------------------------------
.. spec.rst    Specification of the mesh homography estimator
.. ----------------------------------------------------------------------

======================================
Mesh Homography Estimator: Datasheet
======================================

1 Design
========

The mesh homography estimator (``mhe``) turns one frame of matched feature
points into one homography for each vertex of a 12 x 8-cell mesh, that is
13 x 9 = 117 vertices. The warp engine downstream uses these for
parallax-robust stabilization. The block is hardened as one flat ASAP7
macro with core_clk at 900 MHz (1.111 ns) at the SS corner, a 200 MHz
configuration ring on cfg_clk, about 50,000 placed cells and seven SRAM
macros.

A frame arrives as per-cell point counts followed by up to 1,024 point pairs
sorted by cell. It is processed in three passes over the stored points.

1. The global pass accumulates the normal equations of all points at unit
   weight, and the solver solves the global homography.
2. The vertex pass visits the vertices in raster order and accumulates the
   weighted normal equations of the points in the up to four cells that
   touch each vertex.
3. The solver runs one regularized 8 x 8 Cholesky solve for each vertex,
   pulling its solution toward the mean of its left and upper neighbours.
   Vertex 0 is pulled toward the global homography, and the global solve
   toward the identity, so that an empty frame gives defined results.

The results leave on the ``hom_*`` port in vertex order, one 264-bit word
each. Ports, the ring protocol and the registers are given in the interface
specification (``doc/interface.rst``). Verification figures are computed by
the reference model in ``model/``, which is bit-exact at the outputs.

2 Units and pipeline
====================

The RTL has one module per file. The units are listed below in data-flow
order.

================================  =========  ==============================================================
Module                            Clock      Function
================================  =========  ==============================================================
``mhe_ingest``                    core       pt_* handshake, frame parser, per-cell start offsets, point-store writes
``mhe_point_store``               core       four point SRAMs, bank select, read register
``mhe_sequencer``                 core       global and vertex passes, point reads, end marks, minimum vertex length
``mhe_rowform``                   core       recentring, scaling, weight lookup, DLT rows, weighting, central broadcast register
``mhe_mac_group``                 core       group broadcast register for two lanes, contribution phase
``mhe_mac_lane``                  core       operand select, partial-product tree, exact accumulators
``mhe_convert``                   core       split-entry sums, integer to FP32, queue writes
``mhe_nmq``                       core       16-slot normal-matrix queue, occupancy, registered queue-full flag
``mhe_solver``                    core       register file, static program, prior transforms, guards
``mhe_fp_mul``, ``mhe_fp_add``    core       pipelined FP32 multiply and add
``mhe_fp_divsqrt``                core       iterative FP32 divide and square root, two bits a cycle
``mhe_fp_prefix_adder``           core       parallel-prefix adder used by the FP units
``mhe_solution_store``            core       previous row, current row and global solution
``mhe_output``                    core       hom_* output register and handshake
``mhe_core_cfg``                  core       active configuration, core status, handshake ends
``mhe_cfg_ring``                  cfg        ring node, packet decode, read responses
``mhe_cfg_regs``                  cfg        staging registers, error and status registers, handshake ends
``mhe_sram_256x64``               core       wrapper of fakeram_256x64
``mhe_sram_64x256``               core       wrapper of fakeram7_64x256
``mhe_clock_gate``                either     wrapper of the ICG cell, SE on scan_en
``mhe_sync``, ``mhe_reset_sync``  either     two-stage synchronizers
================================  =========  ==============================================================

``MAC_LANES`` is the sizing parameter, accepted from 6 to 12. Its default is
set from trial synthesis to bring the placed design nearest 50,000 cells
while the throughput frame stays at or under 95,000 cycles (see
``runs/``). The testbench never overrides it.

3 Frame processing
==================

3.1 Mesh geometry
-----------------

Cells are numbered in raster order, cell ``n = 12 * row + col`` with row 0
to 7 and col 0 to 11. Vertices are numbered ``v = 13 * r + c`` with r 0 to 8
and c 0 to 12. Vertex (r, c) is the top-left corner of cell (r, c). The
cell size is ``2^K`` pixels with K from 4 to 7, given by the CELL_SIZE
register (K = 4 + CELL_SIZE). Coordinates on the port are signed Q12.4
pixels (one unit is 1/16 pixel). The position of vertex (r, c) in Q12.4
units is

    VX = ORIGIN_X + c * 2^(K+4),   VY = ORIGIN_Y + r * 2^(K+4)

computed without wrap-around (20-bit signed arithmetic).

3.2 Recentring and scaling
--------------------------

Each point pair (x, y, x', y') is recentred on a frame centre (CX, CY) and
scaled to signed 12-bit integers. In the vertex pass the centre is the vertex
and one cell is 512 units. In the global pass the centre is vertex 58 (c = 6,
r = 4), the mesh centre, and eight cells are 512 units.

=============  =============  ====================
Pass           Centre         Shift S
=============  =============  ====================
vertex (r, c)  VX, VY of v    K - 5 (from -1 to 2)
global         VX, VY of 58   K - 2 (from 2 to 5)
=============  =============  ====================

For each of the four coordinates, ``d = p - C`` (x and x' use CX, y and y'
use CY). The scaled value is ``d * 2`` for S = -1, ``d`` for S = 0, and
``d / 2^S`` rounded to the nearest integer, ties to even, for S > 0. The
results are called X, Y, X' and Y'.

A pair with any of X, Y, X', Y' outside -2048 to 2047 contributes zero (its
weighted row values are forced to 0) and raises the RANGE error event. This
applies in both passes.

3.3 Weight
----------

In the vertex pass the squared distance ``D = X^2 + Y^2`` indexes the
64-entry weight table: ``index = min(63, D >> 13)``. The 16-bit unsigned
entry ``w`` stands for ``w / 65536``. In the global pass every pair has
unit weight, and the weighted values equal the plain values.

3.4 Row values
--------------

Nine signed 16-bit values carry both DLT rows. ``rne(q)`` rounds a rational
q to the nearest integer, ties to even.

=====  ===========  ===========================  =======
Index  Name         Value                        Scale
=====  ===========  ===========================  =======
0      ``VX``       X * 16                       2^-13
1      ``VY``       Y * 16                       2^-13
2      ``VONE``     16384                        2^-14
3      ``VNXX``     rne(-X * X' / 256)           2^-10
4      ``VNYX``     rne(-Y * X' / 256)           2^-10
5      ``VNXY``     rne(-X * Y' / 256)           2^-10
6      ``VNYY``     rne(-Y * Y' / 256)           2^-10
7      ``VXP``      X' * 16                      2^-13
8      ``VYP``      Y' * 16                      2^-13
=====  ===========  ===========================  =======

The scale gives the real value, in cells of the pass's frame, of one unit,
so for example X / 512 = VX * 2^-13. The weighted values are
``W_k = rne(w * V_k / 65536)`` in the vertex pass and ``W_k = V_k`` in the
global pass. A pair that raised RANGE, and the null contribution of an empty
vertex (section 3.7), have every ``W_k = 0``. The targets appear only on the
plain side of a product, so W7 and W8 are never used.

With h = (h11, h12, h13, h21, h22, h23, h31, h32) and h33 = 1, the two DLT
rows, as column indices into the nine values (``-`` is a structural zero),
are

=====  =====  =====  =====  =====  =====  =====  =====  =====  ======
Row    c0     c1     c2     c3     c4     c5     c6     c7     target
=====  =====  =====  =====  =====  =====  =====  =====  =====  ======
a      0      1      2      ``-``  ``-``  ``-``  3      4      7
b      ``-``  ``-``  ``-``  0      1      2      5      6      8
=====  =====  =====  =====  =====  =====  =====  =====  =====  ======

3.5 Normal-equation entries and the product schedule
----------------------------------------------------

The 44 entries are numbered e = 0 to 35 for the upper triangle of the 8 x 8
matrix in row-major order ((0,0), (0,1) ... (0,7), (1,1) ... (7,7)), and
e = 36 to 43 for the right-hand side b0 to b7. Each contribution (one pair)
adds two products to each entry, for p = 2e + s with s = 0 for row a and
s = 1 for row b.

* Matrix entry (i, j): product ``W[row_s(c_i)] * V[row_s(c_j)]``.
* Right-hand side i: product ``W[row_s(c_i)] * V[target_s]``.

A structural zero on either side makes the product 0. The 88 products are cut
into ``MAC_LANES`` contiguous chunks. With ``q = 88 div L`` and
``m = 88 mod L``, lanes 0 to m-1 take q+1 products and the others q, in
order. A contribution takes ``T = ceil(88 / L)`` cycles, in which lane l
forms product ``start_l + k`` in cycle k when ``k < size_l``. Every lane has
work at every L from 6 to 12.

Each entry accumulates the exact two's-complement sum of its products over
all contributions of the vertex (or of the global pass) in 44 bits, which is
exact because each product is at most 2^30 in magnitude and an entry sums at
most 2,048 of them, so every sum stays within 2^41. An entry whose two products fall in two lanes has a
partial sum in each, and the converter adds the two exactly.

3.6 Conversion and the queue slot
---------------------------------

Each entry sum E is converted to FP32 with round to nearest, ties to even,
and multiplied by its scale ``2^(scale(c_i) + scale(c_j))`` (for b:
``2^(scale(c_i) - 13)``) by exponent adjustment alone, where the column
scales are c0, c1, c3, c4 2^-13, c2, c5 2^-14 and c6, c7 2^-10. E = 0 gives
+0. The result is the entry in cells of the pass's frame.

A queue slot s holds one vertex in words 4s to 4s+2 (entry 16w + k of word w
at bits 32k+31 to 32k, unused entries 0) and word 4s+3, which carries the
active diagonal term ``LAMBDA`` (bits 31:0), the active pivot floor (63:32),
the vertex index (71:64, 255 for the global solve) and zeros above. The two
256-bit halves of a word are written to the two queue macros separately.

Conversion is done in place, without a copy of the sums. Let E be the
edge on which the end mark's last products enter the accumulators. The
converter's group selects load on E, and group g is read on edge E + 1 + g.
The first contribution of the next vertex overwrites slot k of lane l no
earlier than the (k + 1)-th unstalled edge after E, because row formation,
the group phase and the lanes' operand and product stages advance only on
unstalled edges. Slot 0 of every lane can therefore be overwritten on
E + 1, before the four conversion units can read it, so the converter
holds on E + 1 exactly the entries whose overwrite can come before their
group's read (17 entries at six lanes, 748 flops against the 1,936 of a
full copy). The two partials of a split entry are captured together on
E + 1 and added there. Every other entry is read straight from its lane,
and a read on the edge of its overwrite samples the old value.

The converter and its read selects lie outside the stall's frozen region
(section 5), so a stall only adds edges before the next vertex's writes and
never before the converter's reads. An end mark leaves only on an unstalled
edge, so a stall on the end-mark edge moves the end mark and its last
products together. With G groups the last read is on E + G and the last
queue write on E + G + 3, which is no later than the first edge after the
next end mark E + T at every lane count from 6 to 12 (13 edges against
T = 15 at six lanes).

Each end mark carries a flag that the vertex or pass had a contribution
from at least one stored pair. Without it the converter writes +0 for all
44 entries and reads no accumulator, so the result does not depend on what
the accumulators hold (an earlier vertex's sums, or unknown values after
power-up).

3.7 Sequencing
--------------

The global pass reads pairs 0 to N-1, where N is the number of stored pairs,
in index order, and ends with an end mark on its last contribution. The
vertex pass then visits v = 0 to 116. For each vertex it reads the pairs of
the cells (r-1, c-1), (r-1, c), (r, c-1) and (r, c), in that order, leaving
out cells outside the mesh. A pass or vertex without pairs gets one null
contribution, so every vertex takes at least one contribution time T and the
converter is never overrun. The last contribution of each vertex carries the
end mark.

3.8 Solver
----------

The solver works in FP32 with the arithmetic of section 3.9. For each queue
slot it forms and solves the regularized system below, in the fixed order
that the solver program gives. The program is a table generated by
``model/solver_program.py``, which also gives the RTL its instruction ROM and
the model its operation order and cycle count.

The program is scheduled first. Its temporaries are then assigned to words
of the register file, and two temporaries share a word when their live
ranges do not overlap, so the assignment never lengthens the program and
never changes the operation order. Each of the four read ports selects only
among the words that the program reads through it, and the generator emits
each port's word set with the ROM. A solve, slot load included, takes at
most 600 cycles, and the generator fails above that budget (section 8).

**Prior sources.** Each solve takes two source homographies P and Q, each
with an offset (dx, dy) and scale factors (k1, k2), which are (1, 1) unless
the table gives them.

================  =======================  ========================  ===================
Solve             P                        Q                         (dx, dy), (k1, k2)
================  =======================  ========================  ===================
global            identity                 identity                  (0, 0), (1, 1)
r > 0, c > 0      left: (r, c-1)           upper: (r-1, c)           P (1, 0), Q (0, 1)
r = 0, c > 0      left                     left                      (1, 0)
r > 0, c = 0      upper                    upper                     (0, 1)
r = 0, c = 0      global                   global                    (c-6, r-4) = (-6, -4), (8, 1/8)
================  =======================  ========================  ===================

**Prior transform.** A source (a, b, c, d, e, f, g, h) is mapped into the
current frame (H' = T(-d) S^-1 H S T(d), renormalized to h33 = 1) by these
operations, each rounded::

    c1 = c*k1   f1 = f*k1   g1 = g*k2   h1 = h*k2
    tc = (a*dx + b*dy) + c1
    tf = (d*dx + e*dy) + f1
    ti = (g1*dx + h1*dy) + 1
    a' = a - dx*g1    b' = b - dx*h1    c' = tc - dx*ti
    d' = d - dy*g1    e' = e - dy*h1    f' = tf - dy*ti
    g' = g1           h' = h1
    r  = 1 / ti
    out = (a'*r, b'*r, c'*r, d'*r, e'*r, f'*r, g'*r, h'*r)

If ti is zero (of either sign) or not finite, or any output is not finite,
the transformed source is replaced by the identity and the REPLACED event is
raised. A product that occurs twice in these operations (dx*g1 and g1*dx) is
the same rounded value. The
prior is ``(P'_k + Q'_k) * 0.5`` for each k, and the same check replaces it
by the identity if any element is not finite.

**System.** With M the converted matrix, b the right-hand side, lambda and
floor from the slot: ``N_jj = M_jj + lambda``, ``N_ij = M_ij`` otherwise, and
``rhs_i = b_i + lambda * prior_i``.

**Cholesky and substitution**, with every sum taken in ascending k::

    for j = 0..7
        s = N_jj - L_j0*L_j0 - ... - L_j(j-1)*L_j(j-1)
        if not (s >= floor) or s = +Inf: s = floor, PIVOT event
        L_jj = sqrt(s);  R_j = 1 / L_jj
        for i = j+1..7
            L_ij = (N_ij - L_i0*L_j0 - ... - L_i(j-1)*L_j(j-1)) * R_j
    for i = 0..7:   z_i = (rhs_i - L_i0*z_0 - ... - L_i(i-1)*z_(i-1)) * R_i
    for i = 7..0:   h_i = (z_i - L_(i+1)i*h_(i+1) - ... - L_7i*h_7) * R_i

Each ``x - a*b`` is a rounded multiply followed by a rounded subtraction. If
any h_i is not finite, the solution is replaced by the prior and the
REPLACED event is raised.

**Events.** A solve raises PIVOT at most once and REPLACED at most once,
whatever the number of replacements in it.

**Results.** The global solution is written to the solution store and is not
output. The solution of vertex (r, c) is written to row buffer r mod 2, word
c, and is output with its vertex index.

**Pivot floor.** The floor in effect is the PIVOT_FLOOR register when it is a
finite number of at least 2^-16, and 2^-16 otherwise. The core applies this
when it takes a configuration.

3.9 FP32 arithmetic
-------------------

All solver operations are IEEE 754 binary32 with round to nearest, ties to
even, and these exceptions, which the reference model implements
bit-exactly.

* An input with a zero exponent field is taken as zero of its sign.
* A result is rounded to 24 significant bits with an unbounded exponent.
  If the rounded magnitude is below 2^-126 the result is zero of the
  result's sign. If it is 2^128 or above the result is infinite.
* Every NaN result is 0x7FC00000. Infinities follow IEEE 754 (Inf - Inf,
  0 * Inf, 0/0 and Inf/Inf give NaN, x/0 gives signed Inf for finite
  non-zero x, sqrt of a number below zero gives NaN, sqrt(-0) = -0).
* The sum of two operands of opposite sign that cancel exactly is +0.
* Comparisons in the pivot guard treat NaN as failing.

3.10 Output
-----------

``hom_data[31:0]`` holds h11, then h12, h13, h21, h22, h23, h31 and h32 in
successive 32-bit fields up to bit 255, and ``hom_data[263:256]`` the vertex
index. Vertices leave in index order, 117 per frame.

4 Memories
==========

All seven macros are single-port with a one-cycle read. Every macro input is
driven from a register and every read output is captured in a register
before any logic. The macro models drive X on the read output after a cycle
without a read, so each read register loads on the edge after every read
whose word is used, stalled or not, and holds the word until its consumer
takes it. The queue may read a waiting word ahead of its grant, and captures
it only when the read is granted.

==========================  ===================  =============  ===================================================
Instance                    Macro                Words x bits   Use
==========================  ===================  =============  ===================================================
point banks 0 to 3          fakeram_256x64       256 x 64       pair i at bank i[9:8], word i[7:0]
queue low, queue high       fakeram7_64x256      64 x 256       side by side as 64 x 512, 16 slots of 4 words
solution store              fakeram7_64x256      64 x 256       words 0-12 row buffer 0, 13-25 row buffer 1, 26 global
==========================  ===================  =============  ===================================================

The kit's model of fakeram_256x64 ORs write data into the stored word and it
ships no model of fakeram7_64x256, so the project uses its own behavioural
models of both (``tb/models/``), with plain writes and X on the output after
a cycle without a read.

5 Stall and back-pressure
=========================

A queue slot counts as taken from the edge on which its vertex's end mark
leaves the accumulators, and is freed when the solver has loaded it. The
queue-full flag is computed from the next-state occupancy (16 taken slots)
and registered as replicated copies (``stall_q``) in every lane, every
broadcast group, row formation and the point-read control. On the next edge
each copy freezes its region through the clock-gate enables, so the
accumulators freeze exactly with their operands and no skid stage exists.
The point read register lies outside the frozen region, and the stall only
holds back new reads. The converter and its accumulator read selects also
lie outside it (3.6).

The solver waits for a fully written slot, and for the output register when
its result is ready and ``hom_ready`` has not taken the previous one. A full
queue then stalls the accumulation, and a stored frame holds back
``pt_ready`` (section 6).

6 Frames and configuration
==========================

The point store holds one frame. ``pt_ready`` is high while a frame is being
received, and falls after its last beat. It rises for the next frame once
vertex 116's end mark has left the accumulators, whatever the counts, so a
frame with empty trailing cells or no pairs at all never lets the next frame
overwrite pairs or offsets still in use. From that edge on the front end
(sequencer, row formation and lanes) is idle. The active configuration is
therefore stable from the acceptance of a frame's first token to the end of
row formation for its last, and row formation may register values derived
from it when it takes a token.

The core takes a committed configuration whenever its front end is idle, so
a frame is processed from its global pass to its last vertex with one
configuration. The diagonal term and pivot floor travel in each queue slot,
so vertices still queued from the previous frame are solved with that frame's
values. The converter latches them on the edge on which the end mark leaves
the accumulators, because the active set may change on the next edge.

Both configuration sets are held by clock gates rather than by multiplexers.
In the staging set on cfg_clk each ring-writable byte has a clock gate of
its own, opened by that byte's write strobe when no commit is pending and by
the staging clear of a cfg reset (7.2). Every staging byte loads the one
ring data byte (CELL_SIZE its bits 1:0 only, and it reads 0 in bits 7:2),
forced to the byte's reset value in reset, so a write changes exactly one
byte and a cfg reset returns every byte to the reset
value of the register map. The active set on core_clk has one clock gate,
opened by the commit load and by core reset, so between commits its flops
see no clock edge.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

============  ===========  ============  =============  ======================
Clock         func period  shift period  Uncertainty    Domain
============  ===========  ============  =============  ======================
``core_clk``  1.111 ns     10.0 ns       30 ps / 8 ps   everything but the ring
``cfg_clk``   5.0 ns       10.0 ns       150 ps / 8 ps  ring and staging
============  ===========  ============  =============  ======================

``core_clk`` may run at any period from 1.111 to 4 ns with ``cfg_clk`` at
5.0 ns; the holds of 7.2 are sized for that range.

The two clocks are asynchronous. Three kinds of signal cross them: the
commit request and acknowledge and the status request and acknowledge, each
through a two-stage ``mhe_sync``, and the core reset pin, which a third
``mhe_reset_sync`` brings into cfg_clk. The configuration set and the status
word are held stable by their handshakes while the receiving side samples
them (qualified crossings).

7.2 Resets
----------

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pin.
Each enters a two-stage ``mhe_reset_sync`` in its own domain, which
synchronizes both assertion and release, so the logic behind it enters and
leaves reset on clock edges and never sees a reset edge inside the cycle.
The synchronized reset clears the logic synchronously. It also gates
``pt_ready``, ``hom_valid`` and ``cfg_out_valid`` from the same edge on which
the logic enters reset, so no port accepts or offers a transfer while the
logic behind it is in reset, and the neighbours' flops never see an
asynchronous edge. ``core_rst_n`` is also synchronized into cfg_clk for the
handshake rules below.

From power-up until the logic enters reset, the three outputs are
undefined. ``hom_data`` and ``cfg_out_data`` are defined only while their
valid is high, and ``scan_out`` carries scan data only, so none of them is
defined in reset or while idle.

===============  ===================================  ==============================================
Reset            Minimum length                       Reason
===============  ===================================  ==============================================
``core_rst_n``   32 core_clk cycles, clocks running   2 to enter, 16 of status hold, cfg side sees it
``cfg_rst_n``    8 cfg_clk cycles, clocks running     2 to enter, 3 of staging hold, margin
===============  ===================================  ==============================================

**Core reset alone.** Every core register returns to its reset value, the
frame in progress and the queue are discarded, the active configuration
returns to the reset values of the registers, and the frame count restarts
at 0. On the cfg side an open commit is dropped and the COMMIT_REFUSED error
is set, and a commit issued while the core is in reset is refused the same
way. The staging registers keep their values, and the ring keeps
forwarding. After its reset the core acts on a commit request only once it
has seen the request low.

**Cfg reset alone.** The ring stops forwarding (``cfg_out_valid`` low, input
beats dropped). The commit request clears on the first edge of reset, and
the staging registers keep their values for three more cfg_clk cycles
before they return to their reset values, so that a core that saw the
request high samples a stable set. The error register clears, and then
takes the core's pending events. The core carries on with its active
configuration. Status transfers resume after the reset.

**Core status hold.** When the core enters reset its status request clears
first, and the status word it offered stays unchanged for 16 core_clk
cycles, long enough for the cfg side to have seen the request low.

7.3 Modes
---------

In ``func`` mode ``scan_en`` is 0. In ``shift`` mode ``scan_en`` is 1 and
the tester drives both clocks at 100 MHz. Every flop except the six of the
three ``mhe_reset_sync`` instances is a scan flop (SDFH, whose QN output
inverts the chain), stitched into 16 chains of balanced length. Chains 0 to
13 shift on core_clk and chains 14 and 15 on cfg_clk, and ``scan_in[i]`` and
``scan_out[i]`` belong to chain i. The clock gates pass the clock when
``scan_en`` is 1. At each scan port an AND gate with ``scan_en`` stands
between the port's buffer and its chain, so that in ``func`` mode
``scan_out`` is 0, as the RTL ties it, and ``scan_in`` reaches no flop; the
chains' end flops then lie on no functional port path.

Within a chain the flops are ordered by leaf clock net first and by place
second, so that a shift hop crosses from one clock-gate branch to another only
where a group ends, and the hold repair of shift paths stays small. A
synchronizer's first stage always shifts into its own second stage, so no
chain ends on a first stage. The flow writes the order, the length and the
inversion of each chain to ``scan_chains.json`` beside the database.

8 Cycle budget
==============

The throughput frame is 1,024 evenly spread points with ``pt_valid`` and
``hom_ready`` held high, counted from the first accepted beat to the last
accepted output (bench line ``FIGURE frame_cycles N``). The limit is 99,999
cycles, and ``MAC_LANES`` must keep it at or under 95,000. The worst solve,
from the solver's start on a slot to its result, is ``FIGURE
solve_cycles_max N``, limited to 700 cycles. The solver's program is static, so every solve of a
slot takes the same time once its words are granted. At six lanes a frame
takes 1,048 + 1,024 x 15 + 50 = 16,458 cycles outside the solver, so
95,000 cycles leave (95,000 - 16,458) / 118 = 665 cycles for each of the
118 solves. The 700-cycle solve limit therefore does not bind, and the
solver's program is held to 600 cycles by its generator. The solver starts a slot
on the cycle after its previous result has been handed to the output
register. At six lanes an interior vertex of the throughput frame
accumulates for longer than a solve, so the queue can run empty there and the
interval between results then measures accumulation. The bench therefore
measures the solve on a second, sparse frame (one pair per cell), in which
the queue stays full and the interval between consecutive results 1 to 116
is the solve time.

==========================================  =================================
Step                                        Cycles at L lanes
==========================================  =================================
Ingest, 24 + 1,024 beats                    1,048
Global accumulation                         1,024 x T
Vertex accumulation, 4,096 contributions    4,096 x T, overlapping the solves
Global solve and 117 vertex solves          118 x solve cycles
Drain and output                            about 50
==========================================  =================================

At six and seven lanes the vertex pass bounds the frame, and from eight
lanes on the solver does.

9 Timing budgets
================

A register-to-register stage is bounded, as in "Clock Frequency and Latency
in Synchronous Digital Systems" (Friedman and Mulligan), section II, by the
register delays, the logic and wire delays, and the skew between launch and
capture, all within the clock period. At SS with LVT flops the clock-to-output
delay is about 90 ps and the setup time 25 to 35 ps. With 30 ps of setup
uncertainty and 5% late derate on every cell and net, a stage leaves about

    (1111 - 30 - 90 - 30) / 1.05 = 915 ps

of logic and wire at zero skew. The trial placement (``runs/r02``) showed that
placement adds 80 to 170 ps to the unplaced figure of a stage with
high-fanout selects, so each unit is pipelined to leave at least 100 ps of
unplaced margin. Stages that start or end at an SRAM pin also carry the
macros' 10% derate.

The block is built from many short stages rather than few long ones, in the
sense of "Maximum-rate pipeline systems" (Cotten), section "A maximum-rate
pipeline queue": the output rate is set by the slowest stage, not by the
latency, so the lane, converter and solver pipelines are cut where the
per-stage delay is most even. Where a result feeds back in the next cycle
(the 44-bit accumulate, the divide and square-root recurrence), the loop
is kept to one carry-propagate add, because no register can be inserted in
it without changing the schedule.

The clock tree is balanced so that the clock arrives at every register of
a port interface within 5% of the period of the interface's mean arrival.
Every register clock pin hangs on a leaf net, one that drives only register
and macro clock pins. The tree builder leaves a free-running flop among
gated banks (a lane's stall copy) as a cluster of one on an upper net, so
the clock-tree stage gives each such flop a leaf buffer of its own and
fails if one is left. The tree's nets are routed at the kit's own width
and spacing. The builder's wider-spacing rule on root nets would reach the
output of every clock gate, 661 nets in run r19, and those nets held most
of the detailed route's late clock faults. Skew on a path relieves or adds to
the stage budget above exactly as the cited section II states, which is
why the stall and broadcast paths, which cross the whole lane array, are
reported separately by the timing triage.

Release 1.2 raises the hold margins and aims at a tighter port-register
skew, as section 13.6 gives.

10 Size
=======

The plan estimated about 50,000 cells for the whole block, with eight MAC
lanes of 2,800 cells each. No lane count from 6 to 12 comes near it
(``runs/r01``), because most of the excess lies outside the lanes, so
``MAC_LANES`` is 6, the lowest accepted value. The planned size is
corrected to about 95,000 synthesized cells at six lanes, which the
locked sign-off limit of 100,000 cells states. Sign-off's size check
allows 1.5 times that figure.

The units of the final synthesis compare with the plan as the table gives.
The figures are Yosys's cell counts of the flow's synthesis in run r15,
the release rebuild of commit e911065, before scan insertion and timing
repair. ``scripts/unit_cells.py`` prints them from the flow's
``synth_stat.txt``.

========================  ======  ======  =========  =================================================
Unit                      Cells   Flops   Plan       Cause of the difference
========================  ======  ======  =========  =================================================
``mhe_solver``            28,842  4,570   10,000     FP32 register file with four 32-bit read ports
                                                     (20,913 cells), FP multiply 3,552, divide and
                                                     square root 2,612, add 1,695
six ``mhe_mac_lane``      21,743  2,780   6 x 2,800  3,565 to 3,647 a lane, accumulator banks with
                                                     their clock gates and reset
three ``mhe_mac_group``   1,920   912     (lanes)    288-bit group broadcast register
``mhe_convert``           9,363   3,071   1,500      1,936-bit snapshot of the 44 entry sums and its
                                                     select
``mhe_rowform``           8,528   684     6,000      weight lookup and the eighteen 16-bit products
``mhe_cfg_regs``          8,333   1,154   2,500      1,122 staging bits with write-enable and reset
                                                     multiplexers, read-back select
``mhe_core_cfg``          6,215   1,187   1,800      1,122 active bits with load and reset multiplexers
``mhe_ingest``            4,081   1,203   2,500      per-cell counts and start offsets
``mhe_sequencer``         2,296   115     1,500
``mhe_nmq``               1,222   552     800
``mhe_output``            1,154   266     600
``mhe_solution_store``    1,085   257     500
``mhe_point_store``       699     341     600
``mhe_cfg_ring``          170     33      800
top level, synchronizers  32      6
SRAM macros               7
Total                     95,683  17,131  about      95,676 standard cells and 7 macros
                                          50,000
========================  ======  ======  =========  =================================================

The lanes with their group registers take 23,663 cells, a quarter of the
block, against the plan's 22,400 for eight lanes. The excess over the
estimate is in the solver's register file, the configuration registers
on both clocks and the converter's snapshot. Scan insertion, the clock
tree and timing repair bring the placed design to 104,803 standard cells,
taps, decaps and fill aside (run r15). No function is cut and nothing is added
to move the count.

Release 1.1 recovers area in those three places with every port behaviour,
the register map, the reset values and the solver's operation order
unchanged, so every result stays bit-exact with the model and with release
1.0. The whole block is to come to at most 82,000 synthesized cells at six
lanes, with the throughput frame at or under 95,000 cycles. The table
compares the units of the two releases, from the flow's synthesis in run r18
(1.0) and run r19 (1.1, commit 70d3da5), with the aim of each change.

==================================  ======  ======  ======  ======  ======
Unit                                Cells   Cells   Flops   Flops   Aim
                                    1.0     1.1     1.0     1.1
==================================  ======  ======  ======  ======  ======
``mhe_cfg_regs``, ``mhe_core_cfg``  14,548  8,232   2,341   2,341   7,000
``mhe_convert``                     9,363   7,752   3,071   1,617   5,000
``mhe_solver``                      28,842  20,547  4,570   4,019
its register file and program       20,913  12,593  4,096   3,545   15,000
six ``mhe_mac_lane``                21,743  21,712  2,780   2,792
other units                         21,187  21,385  4,369   4,373
Total                               95,683  79,628  17,131  15,142  82,000
==================================  ======  ======  ======  ======  ======

The register-file row is the solver module's own cells, without its FP
units, as for 1.0; it also holds the program ROM, the control and the
operand registers. The 1.1 figure for it is from the synthesis of the
solver change alone. Units whose RTL did not change move by up to 200
cells between the two syntheses.

The configuration banks miss their aim by about 1,200 cells. The flops
that synthesis maps to have only an inverted output, which costs about
2,300 inverters, and the read-back select takes about 1,200 cells. The
converter misses its aim by about 2,750 cells. The first contribution of
the next vertex can overwrite slot 0 of every lane on the first edge after
the end mark, before four conversion units can read it, so 17 entries are
held on that edge (748 flops), and the four units' select has as many
inputs as the snapshot's had. The solver's register file is under its aim,
mostly because each read select is a decoded AND-OR over the port's own
operands rather than an indexed multiplexer tree. The total is 79,621
standard cells and 7 macros, under the 82,000 aimed at.

11 Floorplan
============

Up to release 1.1 the outline is computed by ``flow/floorplan.py`` from
the synthesized standard-cell area at 54% starting utilization,

    utilization = (standard-cell area + 7,477 um2 of macros) / core area,

at a width-to-height ratio of 1.5, snapped to 0.432 um in x (a whole number
of sites and of the M1, M3 and M5 pitches) and 2.16 um in y (a whole number
of rows and of M4 pitches, so that the macros' M4 pins are on track). The
die adds 1.728 um at each side and 2.16 um at the top and bottom. Release
1.1's synthesis (run r19, 79,621 standard cells, 10,769.7 um2) gives a core
of 225.072 x 149.040 um at a utilization of 0.544 and a die of
228.528 x 153.360 um (35,047 um2). Release 1.0's synthesis (12,366 um2 of
cells in the trial run r02, 238.464 x 162.000 um at freeze) gave a die of
38,631 um2. The locked limit of 38,700 um2 is the ceiling, and the smaller
outline is release 1.1's own target. The north row holds the two point
pairs' channels and the queue and solution macros with their channels, so
the script refuses a core narrower than that row needs.

Release 1.2 keeps release 1.1's outline, so that it drops in for 1.1 with
the same die and pins. ``flow/floorplan.mk`` sets ``MHE_CORE_SIZE`` to a
core of 225.072 x 149.040 um, and ``flow/floorplan.py`` prints the outline
that it computes from the synthesis as above, then keeps the set core,
which must lie on the 0.432 x 2.16 um grid. The die stays
228.528 x 153.360 um (35,047 um2). The spare cells of section 13 add under
1% of the standard-cell area.

The macros sit on the north and west edges, flush with the core, and face
their pins into channels, as the table gives.

=============  =========================  ===========  ===============
Macros         Place                      Orientation  Channel
=============  =========================  ===========  ===============
points 0, 1    north-west corner, a pair  MY, R0       at least 8 um
points 2, 3    south-west corner, a pair  MY, R0       at least 8 um
queue low/hi   north edge, centre-east    MY, R0       at least 24 um
solution       north-east corner          R0           at least 12 um
=============  =========================  ===========  ===============

The queue channel carries the converter's 512-bit write and the solver's
512-bit read, about 1,040 pin escapes on M4, so it is the widest. The
channels carry soft placement blockages. Logic follows the data flow from
west to east: ingest by the ``pt_*`` pins, row formation, the lanes, the
converter under the queue channel, the solver under the queue and solution
macros, and the output register by the east edge.

The pins sit on the edges that the interface gives: the point stream on
the west edge and the homography stream on the east edge on M4, and the
clocks, resets, ring and scan pins on the south edge on M5.

After timing repair the same ratio, with taps, fill and decap cells left out
of the standard-cell area, is reported for the final database. At most 25%
of the standard cells (taps, fill and decap aside) may be SLVT.

Signals route on M2 to M7. One third of the M7 tracks is reserved for the
image buses that cross the block, by full-height M7 routing blockages evenly
spaced and left free in the LEF. The power grid has M1 and M2 rails, M5 and M6
straps, and M8 and M9 straps that are the block's supply pins, with via
stacks through M7 and no M7 straps.

12 RTL freeze
=============

The RTL was frozen at commit d604172. A later change to the RTL needs a
reason from a timing or sign-off report, a review or a failing test, and is
recorded with it. One change followed, at commit 1a238ef: the sign-off rtl
check could not pair five groups of registers of the synthesized netlist
with the RTL, and the RTL now keeps the register layout that synthesis gives
them (packed arrays, four prior-case flags, only the varying product and
exponent-base bits registered). It changes no port behaviour; the top-level
bench, coverage and mutants pass on it. The routed databases from run r09 on
are built from it.

A second change followed at the next commit after run r14, for the
four-state run under traffic (``runs/r16_four_state_traffic.rst``). On the
synthesized netlist, ``pt_ready`` and then ``hom_valid`` turned unknown at
the last beat of a frame. The ingest's running pair total has no reset, and
the gates that load it on the first count beat combine a bit with its own
inverse, so a bit that starts unknown never becomes known in simulation.
The lane accumulators, which the first product of a slot overwrites in the
same way, carried unknown bits into every result. Both now have a
synchronous reset (``mhe_ingest`` ``total_q`` and ``clip_sum_q``, and the
accumulator banks of ``mhe_mac_lane``, whose clock gates open in reset).
No port behaviour changes, the synthesized area grows by 28 um2 and the
outline stays as below. Run r15 and later runs are built from it.

The outline at freeze is a die of 238.464 x 162.000 um (38,631 um2) with a
core of 235.008 x 157.680 um, from the six-lane synthesis at 54% starting
utilization and a ratio of 1.5.

The RTL of release 1.1 was frozen at commit 70d3da5, after the three
changes of section 10, each its own commit with its unit's cells before
and after: the configuration banks (c336026), conversion in place
(e8d6f1e) and the solver's register file (70d3da5). The outline of 1.1 is
computed from that synthesis, as section 11 gives, with the same macro
arrangement, channels, pin sides, M7 reservation and power grid.

Release 1.2 takes the RTL of 1.1 unchanged (commit 70d3da5). A
metal-only ECO changes the RTL only in a patch applied to a copy of the
project (section 13.5), so the released ``rtl/`` stays as frozen.

13 Spare cells and metal-only ECOs
==================================

Release 1.2 is release 1.1's RTL on release 1.1's outline, with spare
cells in the base, a higher hold aim and a metal-only ECO flow that a
trial ECO proves against the 1.2 base. Every port behaviour, the register
map, the reset values and every result are those of 1.1. The die, the pin
names, shapes, layers and order, the M7 reservation and the supply pins
are those of 1.1, so 1.2 is a drop-in replacement for it.

13.1 Spare groups
-----------------

A whole group holds the 15 cells that the table gives, about 1.9 um2.
Every master is LVT (``<master>_ASAP7_75t_L``), and the instances are
named ``spare_gNN_<suffix>``.

==============  ===========  ================================
Suffix          Master       Inputs
==============  ===========  ================================
sdfh0, sdfh1    SDFHx1       D on lo; CLK, SE, SI in 13.3
nand0, nand1    NAND2x1      lo
nor0, nor1      NOR2x1       hi
aoi22           AOI22x1      lo
oai22           OAI22x1      hi
xor0            XOR2x1       lo
inv0, inv1      INVx1        lo
buf0            BUFx4f       lo
hold0           HB1xp67      lo
tiehi           TIEHIx1      drives ``spare_gNN_hi`` (pin H)
tielo           TIELOx1      drives ``spare_gNN_lo`` (pin L)
==============  ===========  ================================

The gates' outputs are left open. HB1xp67 is the kit's only small hold
delay cell. The flow bars xp cells (``DONT_USE``) from synthesis and
repair only, and a spare is placed by script, so a late hold fix has a
delay cell at hand. A small group, ``spare_cNN_<suffix>``, serves an SRAM
channel with nine cells: sdfh0, nand0, nor0, inv0, inv1, buf0, hold0,
tiehi and tielo, tied the same way.

13.2 Grid and coverage
----------------------

Whole groups stand on a staggered grid, 42 um apart along a row and rows
21 um apart (``MHE_SPARE_PITCH_X``, ``MHE_SPARE_PITCH_Y``), every other
row offset by half a pitch. The spacings are shrunk so that the first and
last rows and columns lie on the core's edges (core x 1.728 to 226.800 um,
y 2.160 to 151.200 um). A grid point on a macro or its row halo
(1.08 x 1.35 um) moves to the nearest open point off the macro, unless a
group already stands within half a row pitch of it.

Coverage is sampled every um over the core, its edges included, on the
legalized places, with the Manhattan distances that the table gives less
1 um, since a cell's centre lies within 1 um of a sample point. An open or channel point
out of reach gets a group of its own (a whole group in the open rows, a
small group on a channel's centre line), and the check repeats after
legalization. The flow stops when a point is still out of reach. The
cfg_clk distance is met by the choice of spare flops (13.3), and the
40 um aim is measured by the readiness check (13.4).

===============================  ========  ===============================
Points                           Within    Of
===============================  ========  ===============================
open rows                        20 um     a whole group's bounding box
SRAM channels                    30 um     any group
cfg_clk registers                25 um     a cfg_clk spare flop
every standard cell (aim)        40 um     a spare flop of each clock
                                           that its own registers use
===============================  ========  ===============================

A channel is a gap of up to 30 um between two macros side by side. There
are four: the north and south point channels (8 x 42 um), the queue
channel (24 x 46.8 um) and the solution channel (12 x 46.8 um). The
channels hold the macros' hold buffers and read registers. The distances
are set by ``MHE_SPARE_REACH``, ``MHE_SPARE_CHANNEL_REACH`` and
``MHE_SPARE_CFG_REACH`` in ``flow/place.mk``.

Release 1.2's base (run r24) has 41 whole groups on the grid, 7 added for
coverage and 5 small groups: 765 cells, 95.4 um2 and 101 spare flops, 8
of them on cfg_clk. A first insertion at 44 x 22 um with samples every
2 um (run r23) left one output buffer on the east edge 20.1 um from its
group, which the readiness check found.

13.3 Spare flops, insertion and fixing
--------------------------------------

Spare flops run on core_clk, except that for each cfg_clk register out of
reach of every cfg_clk spare flop, the second flop (sdfh1) of the nearest
whole group goes to cfg_clk. Every group therefore keeps a core_clk spare
flop. A spare flop's CLK is on its clock port's net, so the tree builder
hangs it on a leaf like any register. SE is on the scan-enable net and D
on the group's lo net, and ``flow/scan_stitch.tcl`` stitches SI and QN
into a chain of the flop's clock by place, like any scan flop (chains 0
to 13 core_clk, 14 and 15 cfg_clk). An ECO that uses a spare flop
therefore needs no edit of the tree or the chains, and its new logic is
scanned.

The spares are inserted after global placement (``flow/post_gpl.tcl``
runs ``flow/spares.tcl`` and then ``flow/scan_stitch.tcl``), before
detailed placement and the clock tree. The groups are created, the whole
design is legalized, the spares are joined to the supplies, and every
spare is then fixed (FIRM, FIXED in the DEF). The supplies come first
because ``global_connect`` leaves a dont_touch cell's pins alone. The
gates are dont_touch, so timing repair leaves them as placed.
The flops are not, since the tree builder stops on a dont_touch sink
(ODB-0370). The eco stage's threshold swaps skip every instance named
``spare_*``, flops included, so that no spare's flavour changes.

The spares cost 765 cells and 95.4 um2 (under 1% of the standard-cell
area). Their power, on the accounting of 13.7,
is aimed to be within 0.5 mW of release 1.1's.

A metal-only ECO cannot change a cell's flavour or size, because the
threshold implants and the diffusion are base layers. An ECO's timing
rests on the spares' own LVT cells and on the new wires, and the eco
stage's swaps serve only a base build.

13.4 ECO readiness and drop-in checks
-------------------------------------

``make check-spares`` (``scripts/check_spares.py``) reads the final
database and counts the spares by group, master and flavour. It checks
that they are fixed, that unused gates keep dont_touch, tied inputs and
open outputs, that every spare flop is on a chain of its own clock, and
the distances of 13.2. ``make check-dropin`` (``scripts/check_dropin.py``)
compares 1.2's abstract LEF with 1.1's: size, pin names, shapes and
layers.

13.5 Metal-only ECO procedure
-----------------------------

The released RTL, testbench and scripts stay as they are, so that make
rebuilds the base. An ECO named NAME is the set of files that the table
gives, beside ``eco/base.sha256``, the checksum of the base's final DEF
recorded at the release.

==============================  ================================================
File in ``eco/NAME/``           Content
==============================  ================================================
``rtl.patch``, ``test.patch``   the RTL and test changes, applied with
                                ``git apply`` to a copy of the project in
                                ``build/eco/NAME/src``
``eco.tcl``                     the hand mapping of the changed registers'
                                fan-in cones onto named spares, with the
                                procedures of ``flow/eco_metal.tcl`` only
``mhe_NAME.toml``               the ECO's sign-off configuration
==============================  ================================================

``make eco ECO=NAME`` runs these steps.

1. It starts from the base's routed final database
   (``build/flow/results/asap7/mhe/base/6_final.odb`` and ``.def``) and
   checks the sha256 of ``6_final.def`` against ``eco/base.sha256``. It
   stops when they differ, so an ECO is never made on another base. A
   base rebuilt from empty can differ, since the global-route stage does
   not repeat exactly (``signoff/pending``, row ``grt_repeat``); running
   that stage again and the stages after it gave the released base in
   run r29.
2. It applies the patches to the copy with ``git apply`` and synthesizes
   the patched RTL. git's search for a repository stops at the copy's
   parent, so the copy is a plain folder to git whether ``build/`` is a
   folder of the checkout or a link to a folder outside it; inside the
   checkout's work tree git would take the copy for a subdirectory and
   skip the patch's files. ``make eco`` stops when git reports a file
   skipped, or when a file that a patch names is left as it was copied (a
   changed file unchanged, a new file absent, a deleted file present).
   ``make eco-copy-test`` runs this step alone in a checkout of its own,
   with ``build/`` a folder and with ``build/`` a link, and checks that
   each file that the patches name differs from the committed one; CI,
   ``make ci`` and ``make signoff`` run it.
3. ``eco.tcl`` clears dont_touch on the spares that it uses, and only on
   those, and reconnects pins. No cell is added, removed, moved, resized
   or swapped, and fill and tap cells stay. A flop whose register the
   patched RTL's synthesis names otherwise (a spare flop that becomes a
   new register, or a released register that synthesis had named after a
   signal that the patch changes) is renamed to that name, since
   sign-off's rtl check pairs registers by name; the rename changes no
   cell, place or connection, and the frozen check's figures count it as
   one cell added and one removed. ``make eco`` stops when a name so
   given is not a register of the patched RTL's synthesis, with which
   sign-off's equiv check pairs the ECO's flops by name.
4. Only the touched nets are routed. In a scratch session read from the
   patched DEF every other net is made special, its shapes special
   wires. The touched nets are globally and detail routed, and their new
   wiring is spliced back into the patched DEF. The router does not
   judge corner spacing against the held nets' special wires, so after
   the first route every held net with a metal shape diagonally within
   40 nm of a new wire is routed again with the set, in one further
   session, and listed if its wiring changes (one laid exactly as it was
   is recorded apart, since its masks stay). The nets of pins that the router reports without
   access (DRT-1231) are added to the routed set and listed too.
5. The ECO's database and GDS are written from that DEF as a flow variant
   in ``build/eco/NAME/flow/results/asap7/mhe/eco_NAME/``.

The ECO's sign-off configuration includes the locked limits. Its design
is the patched copy's ``design.json`` and its ``files.synth`` is the
patched RTL's synthesis, not the ECO's netlist, which equivalence would
otherwise compare with itself. Its ``[frozen]`` table starts from the
base's ``6_final.odb`` and keeps ``base_layers``, ``pins``, ``pin_order``
and ``outline``.

An ECO's targets are SIGNOFF PASS of its configuration, nets rerouted
equal to nets touched plus those listed, and a run under 30 minutes from
the base's final database. Its record gives the spares used, the nets
touched and rerouted, the layers whose shapes changed (the masks to be
made again), the router's passes, the run time, the worst setup at SS
and hold at FF before and after, and, from release 1.3, the worst setup
at SS and hold at FF of the ECO's own paths after its route, which
``make eco-summary`` reads from the ECO's sign-off tables (each mode and
corner timed in a session of its own on the ECO's extraction): the
endpoints at the spares it used and the registers it named, and the
endpoints whose worst path starts at one of them. The record also gives
the sha256 of the patched RTL's synthesis and of the ECO's final
netlist, the two netlists that sign-off's equiv check compares, so that
runs on different machines can be compared input for input.

``make signoff`` builds and signs off the trial ECO (``eco/trial``) after
the base. The trial is not part of the released block. It is to use at
least one spare flop and four spare gates of at least two groups on a
core_clk register-to-register path, and a directed test of its own,
applied as a patch, fails on the base and passes on the ECO.

13.6 Hold aim
-------------

Sign-off hold at FF is aimed at +6 ps or more in both modes, inside the
block and at the ports in the models, since flat timing at a top has read
a block's hold 4 to 6 ps worse than the block alone. The margin is set
before the detailed route by the margins that the table gives. Buffers
are not inserted and rerouted on the routed database, since such a route
did not converge in runs r11 and r13.

================================================  ===============================  =====  =====
Margin                                            Setting                          1.1    1.2
================================================  ===============================  =====  =====
hold repairs after the tree and at global route   ``HOLD_SLACK_MARGIN``, cts.mk    6 ps   10 ps
eco stage's flavour swaps on the routed database  ``ECO_HOLD_MARGIN``, eco.mk      6 ps   9 ps
================================================  ===============================  =====  =====

Release 1.1 (run r21) signed off at +4.41 ps of hold at FF, from
``hom_ready`` to ``u_output/valid_q``, whose capture register is clocked
49 ps after the register from which the port budget counts. Its internal
paths held +6.0 ps and the models' port hold +3.2 ps. Its port-register
skew on the homography interface was 18.2 ps (1.0: 9.8 ps). Release 1.2
aims at under about 10 ps. The 1.2 base run gives the measured figures.

13.7 Power accounting
---------------------

Sign-off adds no macro power to the SRAMs' Liberty. The SRAMs' share of
the block's power is what the kit's Liberty gives them: 2.55 mW each at
900 MHz, from 1.345 pJ a clock edge and 0.129 mW of leakage, about
17.9 mW for the seven. Up to run r21 the locked limits added 2.5 mW to
each SRAM on top of it, so r21's SRAM group read 35.36 mW (5.05 mW each),
counting each SRAM twice, and the static IR drop was pessimistic with it.
The power and IR drop of 1.0 and 1.1 are restated on the corrected
accounting from sign-off's power and IR steps on their release
databases, and 1.2 is compared with them on it.

14 Release 1.3: clock tree and timing margin
============================================

Release 1.3 is the spare-cell base of 1.2 with its clock tree and repair
margins changed. The RTL, its synthesized netlist, the function, the
locked testbench, the outline, the pins and the spare map (groups,
masters, coverage distances) are those of 1.2, so that 1.3 replaces 1.2
and 1.1 without a change at the top and the trial ECO's patch and
mapping script apply to it unchanged. A fix that would need the RTL goes
to a later release or to an ECO. The causes that the changes answer were
read on run r24's placement and final database before the flow was
changed (run r26).

14.1 Clock plan
---------------

The tree builder builds one tree for the free-running registers of a
clock (the net ``core_clk_regs`` or ``cfg_clk_regs``) and hangs it,
behind a chain of delay buffers, on the tree that reaches the clock
gates and the SRAMs; each clock gate's output is the root of a tree of
its own. Release 1.3 adds the following steps to the clock-tree stage
(``flow/pre_cts.tcl``, ``flow/post_cts.tcl``, ``flow/clock_tree.tcl``)
and to the global route (``flow/post_grt.tcl``).

1. Spare flops are not sinks of the tree builder. Their clock pins are
   taken off the clock port nets before the tree is built, and each then
   joins the free-running leaf of its clock whose span grows least with
   it, where the span stays within ``MHE_LEAF_SPAN`` (36 um, cts.mk).
   The spare flops of a group that no leaf takes get a leaf of their own,
   the smallest tree buffer beside them, hung on the free tree's upper
   net whose span grows least. No spare flop moves, so 1.2's groups,
   masters and coverage distances stay.
2. A leaf net (a net that a tree buffer drives and that clocks only
   flops) that spans more than ``MHE_LEAF_SPAN`` is split: its flops are
   grouped by location, and each group but the one nearest the driver
   gets a buffer of the driver's master at its centre, driven by the
   driver's input net. No clock leaf net spans more than about 40 um
   after legalization; the largest is given by the stage's log
   (``MHE-LEAVES``) and by ``scripts/clock_leaves.py``.
3. The free-running tree is balanced against the gated trees: the delay
   buffers next to the free tree's root are taken out, one each, while
   that brings the mean clock arrival of the free-running registers at SS
   closer to that of the gated registers, once ``MHE_FREE_TREE_DRIFT``
   (15 ps, cts.mk) is added for the drift from the tree stage's
   estimate to the extraction.
4. The port registers of each interface (``pt_*``, ``hom_*``,
   ``cfg_in_*``, ``cfg_out_*``), found through the timer from the ports,
   include the reset synchronizer's output flop that gates ``pt_ready``,
   ``hom_valid`` and ``cfg_out_valid``. Their target is the median arrival
   at SS of all port registers of their clock, one target for both
   core_clk interfaces, since the reset synchronizer's flop belongs to
   both. A port register more than 8 ps both from the target and from
   its interface's own median may move to a nearby leaf of its
   interface, where that leaf's span stays within the limit (at most
   eight trials an interface); then each leaf that clocks an interface's registers may take
   another flavour and size of its buffer. A change is kept only where it
   brings the interface's worst register nearer the target (its distance
   plus a tenth of the mean distance). At the end of the global route's
   repairs, on the global route's parasitics, the leaves' flavours are
   tried again (no size, no move, so nothing is routed again).
5. Where a leaf's lateness costs a worst setup or hold path, the tree is
   balanced there rather than the data path bent around it: step 3 is
   that balance for the solver's adder path, whose launch register is on
   the free tree and whose capture register is gated (run r26).

The aims at sign-off: clock slew at TT at most about 40 ps; port-register
skew (``scripts/check_layout.py``) about 10 ps on each interface;
sign-off's own port measure (``port_skew`` of the functional mode) at
most half of its 55.6 ps allowance.

14.2 Timing margins
-------------------

=============================================  ==========================  ======  ======  =======
Margin                                         Setting                     1.1     1.2     1.3
=============================================  ==========================  ======  ======  =======
setup, repairs after the tree and at           ``SETUP_SLACK_MARGIN``,     0 ps    0 ps    12 ps
global route                                   cts.mk
hold, repairs after the tree and at global     ``HOLD_SLACK_MARGIN``,      6 ps    10 ps   10 ps
route                                          cts.mk
hold at the converter's slot registers at      ``MHE_SLOT_HOLD_EXTRA``,    --      --      13 ps
global route                                   route.mk (+3 ps)
eco stage, setup                               ``ECO_SETUP_MARGIN``        3 ps    3 ps    12 ps
eco stage, hold                                ``ECO_HOLD_MARGIN``         6 ps    9 ps    9 ps
eco stage, setup a cell keeps to be slowed     ``ECO_SETUP_KEEP``          30 ps   30 ps   15 ps
eco stage, hold a cell keeps to be sped up     ``ECO_HOLD_KEEP``           20 ps   20 ps   20 ps
=============================================  ==========================  ======  ======  =======

The slew margin of repair stays as in 1.2: the adder path's last gate
drove its D pin at 138 ps of slew at SS, under the repair's target, and
a tighter limit across the block buffered 49 nets and cost 12.2 ps of
setup in run r15. A global hold margin over about 10 ps is not used,
since it puts a buffer on nearly every scan hop; the converter's slot
registers, which ended under +6 ps in run r24, get about 13 ps at global
route by a pin-level hold uncertainty in that stage's repairs only,
removed before its database and SDC are written. The eco stage keeps to
flavour swaps.

14.3 Aims
---------

* setup at SS at least +9.1 ps (release 1.1);
* hold at FF at least +6 ps in both modes, inside the block and at the
  ports in the models;
* clock slew at TT at most about 40 ps;
* port-register skew about 10 ps on each interface, and sign-off's port
  measure at most half its allowance;
* the detailed route clean with at least two spare passes;
* power at most 31.61 mW (1.1 plus 0.5 mW), with what each change cost;
* SIGNOFF PASS with 3 of 3 goals, the drop-in check against 1.2's and
  1.1's abstracts, the ECO-readiness check with 1.2's groups, masters and
  coverage distances, scan shift, four-state, views and triage passing;
* the trial ECO rebuilt on the 1.3 base with its targets (SIGNOFF PASS,
  nets rerouted equal to touched plus listed, under 30 minutes, its
  directed test 4 of 4), its record giving the slack of the ECO's own
  paths after its route.

A missed aim does not stop the release once its cause is traced; the
README and the release notes give its figure and cause.
