ABRAXAS-AQ block specification
==============================

ABRAXAS-AQ grades each 16x16 luma block of a stripe for texture masking, so
that film grain on flat areas does not draw a high QP from rate control. Luma
enters on the west edge at four 16-bit samples a core cycle. The block takes
second differences at full and half resolution, multiplies them into eight
block sums and sixteen 4x4 sub-block energies, ranks the energies, and emits
one 32-bit result per block on the east edge a fixed number of core cycles
after the beat that completes the block's window.

It is one flat ASAP7 block, ``abraxas_aq``, closed at 1.125 GHz with nine
SRAM macros. The pipeline has four lanes. A two-lane build, L2, is provided
as a top of its own, ``abraxas_aq_l2``. It takes two samples a cycle and
stacks its row buffers in columns of two on an outline of its own, because a
column of three does not fit its height (see L2, the two-lane derivative).

The RTL of release 1.1 and of the 1.25 GHz grade is frozen. After freeze an
RTL change needs a reason from a report, a review or a failing test, and the
outline stays as stated under Floorplan. L2's RTL and outline are frozen too
(see Outline and floorplan of L2).

This document describes release 1.6, which holds release 1.1, its 1.25 GHz
grade as laid out again in release 1.2.1, L2, L2 with ECO 2, and LP, release
1.1 at lower power (see LP: release 1.1 at lower power), each with ECO 3 (see
ECO 3: settled counter codes). Release 1.1 is
release 1.0 with ECO 1. ECO 1 adds the register OFFSET_LIMIT, whose two
signed fields limit the QP offset of every result. With their defaults every
result is bit-equal to release 1.0's. The latency, the throughput and the
ports are unchanged, and the ECO is made on release 1.0's final layout (see
Floorplan, ECO placement). The 1.25 GHz grade is release 1.1 implemented
again for an 800 ps core clock, with the same function, latency, die and pins
(see 1.25 GHz grade). L2 is release 1.1's function at two samples a cycle, laid
out anew for the encoder rated at 8K and 60 frames/s. Parts new in release
1.1, 1.2 and 1.3 are marked as such.

Every rounding below is fixed, and the reference model in ``model/`` is
bit-exact with this document. The port, register and reset behaviour is in
the ABRAXAS-AQ interface guide.

Stream
------

A stripe is 1,024 samples wide and any number of rows high. A beat carries
four horizontally adjacent 16-bit unsigned samples, the leftmost in
``in_data[15:0]``. A row is 256 beats. ``in_sos`` is asserted with the first
beat of a stripe. Beats may be separated by gaps of any length, and the block
never pushes back.

Beats are counted from the beat that carries ``in_sos``. Beat ``k`` of row
``n`` carries samples ``x[n][4k]`` to ``x[n][4k+3]``. Beats that arrive after a
reset and before the first ``in_sos`` are discarded, and that ``in_sos`` never
sets the framing error flag. An ``in_sos`` that arrives at a beat other than
beat 0 of a row sets the framing error flag, and that beat starts a new stripe
at row 0, beat 0 all the same. Blocks of the old
stripe whose completing beat had already arrived are still delivered.

Block ``(b, c)`` covers rows ``16b`` to ``16b+15`` and samples ``16c`` to
``16c+15``, for ``c`` from 0 to 63. Its completing beat is beat ``4c+3`` of row
``16b+15``. A stripe whose height is not a multiple of 16 gets no results for
its last partial block row.

Edge replication
~~~~~~~~~~~~~~~~

Outside the stripe at the top and left, samples repeat the edge:
``x[n][j] = x[max(n,0)][max(j,0)]``. Only rows and columns -3 to -1 are ever
needed. No sample below the last row or right of column 1023 is needed.

Half-resolution scale
---------------------

The decimator forms the half-resolution scale by a 2x2 average, rounded half
up::

    y[R][J] = (x[2R][2J] + x[2R][2J+1] + x[2R+1][2J] + x[2R+1][2J+1] + 2) >> 2

for ``R >= 0`` and ``J`` from 0 to 511. Half-resolution row ``R`` is complete
when full-resolution row ``2R+1`` has arrived. Outside the stripe,
``y[R][J] = y[max(R,0)][max(J,0)]``, which repeats the decimated edge and not a
decimation of repeated samples.

Directional responses
---------------------

At each scale ``f`` (``x`` or ``y``) the filters take second differences in
four directions::

    H(r,j) = 2 f[r][j] - f[r][j-1]   - f[r][j+1]
    V(r,j) = 2 f[r][j] - f[r-1][j]   - f[r+1][j]
    D(r,j) = 2 f[r][j] - f[r-1][j-1] - f[r+1][j+1]
    A(r,j) = 2 f[r][j] - f[r-1][j+1] - f[r+1][j-1]

A response is an 18-bit signed value. The operand stage rounds it half up by
a fixed shift of 4 and saturates it to 10 bits signed::

    q(d) = min(max((d + 8) >>> 4, -512), 511)

where ``>>>`` is an arithmetic shift (floor division by 16). Full-resolution
operands are written ``qH, qV, qD, qA`` at ``(r, j)``, and half-resolution
operands ``pH, pV, pD, pA`` at ``(R, J)``.

Statistics window
-----------------

The window of block ``(b, c)`` holds the responses centred on rows ``16b-2``
to ``16b+13`` and columns ``16c-2`` to ``16c+13``, two samples up and left of
the coded block. With this offset every term of the window is known at the
block's completing beat, also at the bottom and right edges of a stripe. The
last two rows and columns of the stripe enter only as neighbours.

The hardware follows the window exactly. While row ``n`` arrives, beat ``k``
computes the responses of row ``r = n-2`` at columns ``4k-2`` to ``4k+1``, one
column a lane. Row ``n`` of the stream therefore feeds the window of block
row ``floor(n/16)``, and beat ``k`` the window of block column ``floor(k/4)``.

Products
--------

At each window position ``(r, j)`` six kinds of product are formed.

Cross-scale products pair each full-resolution operand with the half-resolution
operand of the same direction. They are formed only on odd centre rows, with
weight two::

    C_d(r,j) = 2 qd(r,j) pd((r-1)/2, floor(j/2))   for odd r, d in H, V, D, A
    C_d(r,j) = 0                                   for even r

On odd rows the half-resolution row ``(r-1)/2`` is the aligned one, and it is
the newest row whose lower neighbour is complete when row ``r+2`` arrives.
On even rows the only half-resolution row with that property is one row above
the aligned one. Pairing with it would cancel the vertical cross-scale sum of
a regular horizontal texture (rows 0, 0, L, L repeating give products of
alternating sign), so even rows are left out and odd rows count twice. Every
half-resolution row is still used once, and no memory or port is added.

Autocorrelation products use the full-resolution horizontal and vertical
operands at lags 0 and 1::

    H0(r,j) = qH(r,j) * qH(r,j)
    H1(r,j) = qH(r,j) * qH(r,j+1)
    V0(r,j) = qV(r,j) * qV(r,j)
    V1(r,j) = qV(r,j) * qV(r+1,j)

For ``r = 16b+13`` the lag-1 vertical term uses row ``16b+14``, and for
``j = 16c+13`` the lag-1 horizontal term uses column ``16c+14``. Both are known
at the completing beat.

Block sums
----------

The eight block sums of block ``(b, c)`` are the sums of the products over its
256 window positions, in this order:

===== ============ ==============================
Index Name         Sum of
===== ============ ==============================
0     ``CH``       ``C_H``
1     ``CV``       ``C_V``
2     ``CD``       ``C_D``
3     ``CA``       ``C_A``
4     ``AH0``      ``H0``
5     ``AH1``      ``H1``
6     ``AV0``      ``V0``
7     ``AV1``      ``V1``
===== ============ ==============================

Each sum is a 32-bit signed register whose every addition saturates to
``[-2^31, 2^31-1]``. With operands of at most 512 in magnitude, a product is
at most ``2^18``, so no sum can exceed ``2^26`` in magnitude (a cross-scale
sum has 128 products of weight two). The saturation therefore cannot be
reached from the ports, and coverage excludes the saturating arms with that
bound as the reason.

Sub-block energies
------------------

Block ``(b, c)`` contains sixteen 4x4 sub-blocks ``(i, l)``, for ``i`` and
``l`` from 0 to 3, each covering window rows ``16b-2+4i`` to ``16b+1+4i`` and
columns ``16c-2+4l`` to ``16c+1+4l``. The energy of a sub-block is the sum of
its lag-0 products::

    E(i,l) = sum of H0(r,j) + V0(r,j) over its 16 positions

An energy is at most ``2^23`` and is held in 24 bits. A sub-block column is
exactly the four columns of one beat.

Logarithm
---------

Energies and the decision's inputs are compared in a piecewise-linear log2
domain with a 5-bit exponent and a 7-bit mantissa. For an unsigned ``v``::

    log2code(0) = 0
    e = floor(log2(v))                       (0 to 30)
    m = (v >> (e-7)) & 127     if e >= 7
    m = (v << (7-e)) & 127     if e < 7
    log2code(v) = 128 e + m                   (12 bits)

The mantissa is truncated. ``log2code(1)`` is also 0.

Rank
----

The rank unit orders the sixteen sub-block codes ``L(i,l) = log2code(E(i,l))``
of a block and takes the fourth-lowest (index 3 in ascending order, ties
counted separately) as the grain floor ``F``.

It uses compare-exchange networks after Batcher (A Taxonomy of Parallel
Sorting, section 2.1, with the odd-even merge of section 2.1.1). Each
sub-block row's four codes are sorted by a four-input odd-even merge sort as
they complete, and merged with the sorted codes of the block's earlier rows.
The sorted list of a block's rows so far is kept in SE, sixteen 16-bit fields
in ascending order with the unused fields at ``0xFFFF``, so after the
completing beat only the last row's sort and the final merge remain.

Decision
--------

From the block sums the decision unit forms three codes::

    Cmax = max(CH, CV, CD, CA, 0)
    E0   = AH0 + AV0                    (saturating, at most 2^31-1)
    A1   = max(AH1, 0) + max(AV1, 0)    (saturating)
    K    = clamp(log2code(Cmax) - log2code(E0) + 2048, 0, 4095)
    Q    = clamp(log2code(A1)   - log2code(E0) + 2048, 0, 4095)

``K`` is the coherence and ``Q`` the autocorrelation, both as log2 ratios with
128 codes an octave and an offset of 2048 for a ratio of one. The class
follows from ``F``, ``K`` and ``Q`` and the active thresholds, tested in this
order:

===== ======= =============================================
Class Name    Condition
===== ======= =============================================
0     flat    ``F < FLOOR_LO``
1     grain   ``K < COH_TH`` and ``Q < ACORR_TH``
2     texture ``F < FLOOR_HI``
3     busy    otherwise
===== ======= =============================================

The QP offset is the class's base value, and for texture and busy blocks it
rises with the floor::

    offset = QP_BASE[class]                                            class 0, 1
    offset = clamp(QP_BASE[class] + (((F - FLOOR_LO) * STRENGTH) >> 9), -32, 31)   class 2, 3

``F - FLOOR_LO`` is not negative in classes 2 and 3, and the shift truncates.

New in release 1.1, the offset of every class is then limited by the signed
fields of OFFSET_LIMIT::

    offset = min(max(offset, OFFSET_MIN), OFFSET_MAX)

Where OFFSET_MIN is above OFFSET_MAX the upper limit wins, and every offset
equals OFFSET_MAX. The class, floor and coherence fields do not depend on the
limits. With the defaults (-32 and +31) the limits change no result.

The hardware holds the lower limit as ``min(OFFSET_MIN, OFFSET_MAX)``, which
gives the same result in every case, so that the two compares can be made
side by side::

    offset = (offset > OFFSET_MAX) ? OFFSET_MAX
           : (offset < min(OFFSET_MIN, OFFSET_MAX)) ? min(OFFSET_MIN, OFFSET_MAX)
           : offset

Result
------

=========== ======= =============================================
Bits        Field   Meaning
=========== ======= =============================================
[31:26]     offset  signed QP offset, two's complement, limited
                    by OFFSET_LIMIT
[25:24]     class   0 flat, 1 grain, 2 texture, 3 busy
[23:12]     floor   ``F``
[11:0]      coh     ``K``
=========== ======= =============================================

Results leave in the order of their completing beats. ``out_valid`` is high
for exactly one cycle per result, and ``out_result`` holds the last result
(0 after a reset) while ``out_valid`` is low.

Thresholds
----------

Software writes a working set of thresholds and commits it (see the interface
guide). The core holds two copies: a waiting set, which a commit fills, and
an active set, which the decision unit reads. A stripe is graded with the set
that was waiting when its ``in_sos`` was taken. The copy from waiting to active
happens when the stripe's start mark, which travels down the valid pipeline
with the ``in_sos`` beat, reaches the decision unit, so the last blocks of the
previous stripe, decided after the new ``in_sos``, keep the old set, the
offset limits included. A start mark is in flight from ``clk`` edge ``s+1`` to
``s+16``, where ``s`` is the edge that samples its ``in_sos``, and in that time
the core does not fill the waiting set. At ``s+16`` the mark copies the waiting
set into the active set, so a waiting request is copied at ``s+17`` at the
earliest.

A set is 90 bits wide (78 in release 1.0), with its fields packed from bit 0
in the order of the table. The two offset limits are new in release 1.1 and
take the top twelve bits. Each ``QP_BASE`` field and both limits are 6-bit
two's complement values.

============== ===== ============ ======== =========================================
Name           Width Set bits     Default  Meaning
============== ===== ============ ======== =========================================
``COH_TH``     12    11 to 0      0x780    coherence below which energy may be grain
``ACORR_TH``   12    23 to 12     0x700    autocorrelation below which energy may
                                           be grain
``FLOOR_LO``   12    35 to 24     0x500    floor below which a block is flat
``FLOOR_HI``   12    47 to 36     0x900    floor from which a block is busy
``QP_BASE``    4x6   71 to 48     -3, -1,  base offsets of classes 0 to 3, class 0
                                  +1, +3   in the lowest bits
``STRENGTH``   6     77 to 72     8        slope of the offset with the floor
``OFFSET_MIN`` 6     83 to 78     -32      lower limit of the offset
``OFFSET_MAX`` 6     89 to 84     +31      upper limit of the offset, which wins
                                           where the limits cross
============== ===== ============ ======== =========================================

The working, waiting and active sets reset to these defaults, and the commit
set has no reset (see the interface guide, section Resets). Each register of
the working set loads only on a write to its own address or while ``hresetn``
is low, and synthesis gates each register's bits by that enable. OFFSET_LIMIT
has an enable of its own (a write to 0x020 or ``hresetn`` low) and does not
share the clock gate of another register.

Latency and throughput
----------------------

The block accepts one beat every core cycle, four samples a cycle or
4.5 Gsample/s at 1.125 GHz. The latency is counted from the cycle in which
``in_valid`` carries a block's completing beat to the cycle in which
``out_valid`` carries its result. It is a constant 18 core cycles, whatever
the gaps in the stream, against a limit of 24. Stages after capture are
driven by time with valid bits, so a gap delays the completing beat but not
the result after it.

====== ===============================================================
Stage  Work
====== ===============================================================
1, 2   capture on the free-running branch
3      beat and row position, row buffers read and written
4      window registers with edge replication, half buffers accessed
5      full-resolution operands
6      half-resolution window registers
7      operand bundle
8, 9   multiplies
10     lane sums, PE and BS accessed
11     completed sub-block energies and final block sums
12, 13 log2 codes
14     sort of the sub-block row
15     first merge layers, SE accessed
16     floor, coherence and autocorrelation codes, active set applied
17     class, base offset and slope, offset limits (new in release 1.1)
18     offset raised, offset limited (new in release 1.1), output register
====== ===============================================================

The last row's energies and the final block sums meet at stage 11 for every
block. The active set is applied at stage 16, and every field of it that a
block uses is registered at stage 17, so a set applied behind a block never
reaches that block. In release 1.1 this includes both offset limits, with the
lower one held as ``min(OFFSET_MIN, OFFSET_MAX)`` (see Decision). At stage 18
the two limit compares are made side by side between the raise of the offset
and the output register, so ECO 1 adds no stage.

Memories and schedule
---------------------

Each macro is single-ported and takes one access a cycle, and one word is
one beat. Every access to a macro is made at one fixed pipeline stage for
that macro, at most once per beat. Because two beats never occupy the same
stage in the same cycle, no macro ever sees two accesses in one cycle, for
back-to-back beats, gaps of any length, row and stripe boundaries and an
``in_sos`` in mid-row alike. Read data is used only in the cycle after the
read, and is registered there when it is needed later.

=========== ================ ===== =========================================
Instance    Macro            Count Contents
=========== ================ ===== =========================================
row buffer  fakeram_256x64   4     one full-resolution row each
half buffer fakeram_256x64   2     two half-resolution rows each, by parity
PE          fakeram7_128x64  1     partial sub-block energies, two a word
BS          fakeram7_64x256  1     eight block sums of each block column
SE          fakeram7_64x256  1     sorted sub-block codes of each block column
=========== ================ ===== =========================================

Row buffers
~~~~~~~~~~~

Row ``n`` is written into row buffer ``n mod 4`` at word ``k``. While it
arrives, the other three buffers are read at word ``k`` for rows ``n-3``,
``n-2`` and ``n-1``. So every row buffer sees exactly one access a beat.

========================= =============== =============== ===============
Beat of row ``n``         buffer n mod 4  other three     replication
========================= =============== =============== ===============
any beat ``k``            write word k    read word k     rows below 0
                                                          take row 0
========================= =============== =============== ===============

Half buffers
~~~~~~~~~~~~

Half row ``R`` is kept in half buffer ``R mod 2`` at words ``128 (floor(R/2)
mod 2) + w``, four samples a word. Cross-scale products are formed only on odd
rows ``n`` of the stream, and these are the rows in which half row
``R+1 = (n-1)/2`` is formed. On such a row, beat ``k`` forms ``y[R+1][2k]`` and
``y[R+1][2k+1]``, and the half responses of row ``R = (n-3)/2`` at columns
``2k-1`` and ``2k`` need half rows ``R-1`` and ``R`` from the buffers.

======================= ===================== =====================
Beat of odd row ``n``   buffer of ``R+1``     other buffer
======================= ===================== =====================
even ``k = 2w``         read word w of R-1    read word w of R
odd ``k = 2w+1``        write word w of R+1   idle
======================= ===================== =====================

Row ``R-1`` and row ``R+1`` share a buffer but are reached on different beats.
On even rows the half buffers are idle.

Accumulator memories
~~~~~~~~~~~~~~~~~~~~

PE keeps the partial energies of sub-block columns ``2w`` and ``2w+1`` in word
``w``, 32 bits each. On every row it is read on even beats and written on odd
beats. The first row of a sub-block row ignores the read value, and the last
row passes the completed energies to the log2 unit and writes nothing.

BS keeps block column ``c``'s eight sums in word ``c`` (sum ``s`` in bits
``32s+31`` to ``32s``). On every row it is read at beat ``4c`` and written at
beat ``4c+3``. Row ``16b`` ignores the read value, and row ``16b+15`` passes the
final sums to the decision unit.

SE keeps block column ``c``'s sorted codes in word ``c`` (field ``f`` in bits
``16f+15`` to ``16f``, ascending). On rows ``16b+4i+3`` it is read at beat
``4c`` and written at beat ``4c+3`` with the merged list. Row ``16b+3`` ignores
the read value, and row ``16b+15`` passes its merge to the decision unit and
writes nothing.

Clocks, resets and modes
------------------------

======= ====== ======== ============================== =====================
Clock   Port   Period   Uncertainty (setup / hold)     Serves
======= ====== ======== ============================== =====================
clk     clk    889 ps   27 / 8 ps                      pipeline, SRAMs
hclk    hclk   2.5 ns   75 / 8 ps                      AHB-Lite, registers
======= ====== ======== ============================== =====================

The clocks are asynchronous. In the shift mode both run at 200 MHz with
``scan_en`` and ``scan_mode`` at 1. Both resets are synchronous to their
clocks: ``rst_n`` is released in step with ``clk`` and ``hresetn`` in step with
``hclk``, each with a port budget, so that a beat or a transfer in the first
cycle after a reset is taken. The capture register of ``in_valid`` is reset
from the ``rst_n`` port directly, and each later stage is released before the
first beat can reach it.

The core clock enters a root clock gate at its pin. A small free-running
branch keeps the two capture stages, the crossing synchronizers, the reset
registers and the wake controller, and everything else runs on the gated
clock. Fine-grain gates on stage enables are inferred by synthesis. Every
gate's test enable is held by ``scan_mode``.

Root clock gate
~~~~~~~~~~~~~~~

The wake controller keeps the gate enable in a register on the free-running
branch. A wake condition that is present at a ``clk`` edge sets the enable
and reloads a hold count of 32, and the gate passes the edges that follow
while the count runs down. The gated clock therefore rises at a ``clk`` edge
exactly when a wake condition was present at one of the 32 edges before it.
If the last wake condition is present at edge ``n``, the gated clock rises at
edges ``n+1`` to ``n+32`` and is closed from edge ``n+33`` until a wake
condition returns.

Edges in the table are the rising ``clk`` edges at which the ports are
sampled, and ``c`` is the edge that samples a beat's ``in_valid``.

============== ===========================================================
Condition      Present at
============== ===========================================================
beat           edges ``c+1`` to ``c+18``, the last being the edge that
               samples ``out_valid`` for the block the beat completes. A
               beat that completes no block is present at edges ``c+1`` to
               ``c+15``, or to ``c+16`` if it carries ``in_sos``, and a beat
               discarded before the first ``in_sos`` at ``c+1`` and ``c+2``.
reset          every edge after the first one that samples ``rst_n`` low,
               up to and including the first one that samples it high
commit         from edge ``A+2`` to the edge at which the core copies the
               commit set, where ``A`` is the first edge after the COMMIT
               write lands
============== ===========================================================

The gate is open whenever the gated clock is needed. A beat sets the enable at
edge ``c+1``, and the gate passes edge ``c+2``, at which the beat first reaches
a gated register. The capture stages always add the same two cycles, so the
latency does not depend on whether the gate was closed. A result keeps the
gate open until it leaves. While ``rst_n`` is low the enable is held set, so
the registers behind the gate see ``rst_core_n``.

The waiting set is on the gated clock, so a copy waits for the open gate. The
core copies at edge ``A+2`` when the gate is open there, and at ``A+3`` when
the commit has to open it. An ``in_sos`` sampled before the copy edge holds the
copy back until its start mark reaches the decision unit, and a stripe whose
``in_sos`` is sampled at the copy edge is graded with the new set. These edges
hold in a simulation without delays. In silicon the synchronizer can take the
request one edge later.

Scan
----

Full scan uses the ASAP7 scan flops, eight chains on ``clk`` and one on
``hclk``, stitched by placement. No chain crosses between the clocks and no
chain ends on a synchronizer's first stage.

Floorplan
---------

The outline is a 1.3:1 rectangle sized for 54% starting utilization (cells,
taps and macros over the core) from the first placed area. It is fixed at RTL
freeze: the die is 178.740 x 138.510 um and the core 174.420 x 134.190 um,
inset 2.16 um on every side for the pins, which gives 54.0% with the frozen
RTL. The floorplan script takes the outline from ``FROZEN_CORE_SIZE`` and
prints the utilization that the synthesized cells give in it. A column of three
42 um row-buffer macros needs about 134 um of core height with halos, which
four lanes give and two lanes do not, so L2 has columns of two. The floorplan
script checks the core height against its macro columns.

============ ==========================================================
Region       Contents
============ ==========================================================
west third   row-buffer and half-buffer macros in two columns of three
             facing each other (west column mirrored against the core
             edge, east column in R0), with capture, window, decimator,
             filters and operands in the channel between them
middle third multipliers, lane sums, accumulators
east third   BS and SE at the north-east and south-east corners, PE beside
             SE, log2, rank, decision and output registers between them
south edge   AHB pins, register file and crossings at the middle, scan pins
============ ==========================================================

``in_*`` and ``clk`` enter the west edge at mid-height and cross the west macro
column on M5 and M6, above the macros' M1 to M4 obstructions. ``out_*`` leave
the east edge at mid-height. Signals use M1 to M7. The power grid is M1 and M2
rails under M8 horizontal and M9 vertical straps, with each SRAM taken as
2.5 mW at full rate for the 2% static drop.

ECO placement
~~~~~~~~~~~~~

ECO 1 (new in release 1.1) starts from release 1.0's final layout, and the
ports, pins, pin order, outline and placement of that start layout are kept.
Every start cell keeps its place and its footprint. An upsized ASAP7
cell is wider, and legalizing it would move its neighbour, so timing repair is
limited to threshold-voltage swaps. New cells and buffers are placed on free
sites only. The number of start cells moved is held at 0.

1.25 GHz grade
--------------

The 1.25 GHz grade is new in release 1.2. It is release 1.1 bit for bit and
cycle for cycle, implemented again from synthesis to GDS with ``clk`` at
800 ps, which gives 5.0 Gsample/s at four samples a cycle. Its sources are
release 1.1's patched copy with no RTL change, so every register and stage is
release 1.1's, and the stage table under Latency and throughput holds for the
grade as it stands, with a constant latency of 18 core cycles. The die, ports,
pins and pin order are release 1.1's, so a chip that places release 1.1 takes
the grade unchanged. The grade is signed off as the level
``abraxas_aq_g1250``.

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

======= ====== ======== ============================== =====================
Clock   Port   Period   Uncertainty (setup / hold)     Mode
======= ====== ======== ============================== =====================
clk     clk    800 ps   27 / 8 ps                      functional
hclk    hclk   2.5 ns   75 / 8 ps                      functional
clk     clk    5 ns     27 / 8 ps                      shift
hclk    hclk   5 ns     75 / 8 ps                      shift
======= ====== ======== ============================== =====================

The uncertainties are those of release 1.0, because jitter and margin do not
shrink with the period.

Port budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

Each budget is an input or output delay at the pin, counted from the clock's
mean arrival at its registers as in release 1.1. Every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 38 12 20 30

   * - Ports
     - Clock
     - Budget
     - Derivation
   * - ``in_valid``, ``in_sos``, ``in_data``
     - ``clk``
     - 400 ps input
     - front end's launch and wire, as in release 1.1
   * - ``out_valid``, ``out_result``
     - ``clk``
     - 445 ps output
     - wire to rate control, as in release 1.1
   * - ``rst_n``, ``scan_in[7:0]``, ``scan_en``, ``scan_mode``
     - ``clk``
     - 400 ps input
     - half the core period (444.5 ps in release 1.1)
   * - ``scan_out[7:0]``
     - ``clk``
     - 400 ps output
     - half the core period (444.5 ps in release 1.1)
   * - AHB-Lite inputs, ``scan_in[8]``, ``scan_en``, ``scan_mode``
     - ``hclk``
     - 1250 ps input
     - half the ``hclk`` period, as in release 1.1
   * - AHB-Lite outputs, ``scan_out[8]``
     - ``hclk``
     - 1250 ps output
     - half the ``hclk`` period, as in release 1.1
   * - every port in the shift mode
     - ``clk`` or ``hclk``
     - 2500 ps each way
     - half the 5 ns shift period
   * - paths between ``clk`` and ``hclk``, both modes
     -
     - 800 ps maximum delay
     - one core period (889 ps in release 1.1)

The luma and result budgets are time spent outside the block, and a faster
clock shortens neither the front end's launch and wire nor the wire to rate
control. They are kept so that a chip that met them around release 1.1 meets
them around the grade. Inside the block this leaves 400 ps on the luma side
and 355 ps on the result side before uncertainty, against 489 ps and 444 ps in
release 1.1. The capture registers therefore stay at the west pins and the
output registers at the east pins.

Power grid of the grade
~~~~~~~~~~~~~~~~~~~~~~~

For static drop each SRAM is taken at full rate of the faster clock, 2.8 mW
(2.5 mW x 1250 / 1125 is 2.78 mW, rounded up). The limit stays 2% on each
rail, ``VDD`` and ``VSS``.

Floorplan and pins of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps release 1.1's die of 178.740 x 138.510 um and core of
174.420 x 134.190 um. The nine macros keep their types and sizes, and in this
implementation also release 1.0's places, so the regions under Floorplan
hold. Every signal pin is fixed on release 1.1's layer and rectangle before
the pin placer runs, by a pin script generated from release 1.1's final DEF.
The placement of the standard cells is new. Sign-off compares the outline,
ports, pins and pin order with release 1.1's final layout.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps to LVT cells first, then to RVT and SLVT, and timing repair
swaps threshold voltages. SLVT is limited to 32% of the cells, the product's
limit, and LVT is unrestricted. Faster cells also shorten hold paths, so hold
is repaired at the fast corner (FF) after each repair round. The leakage of
the grade counts in the idle target, and idle standard-cell power must stay
within 15% of full load.

Clock tree and hold of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold buffers are to stay out of the west channel, where the worst static drop
lies. Since release 1.2.1, the grade feeds every SRAM's own clock buffer from
the tree two buffers below the root gate, so that no SRAM is clocked after
the registers that write it, and hold repair keeps 5 ps in hand before
routing (release 1.1 keeps 15 ps) and pads no end that already meets that;
the timing ECO stage after routing keeps 3 ps, as in the release. The luma
capture registers stay on the tree's balanced leaves: their inputs need about
24 ps of hold delay at FF under the 0 ps minimum input budget, and clocking
them earlier moves that need onto the next stage and the scan-shift paths of
the channel. The channel's remaining hold buffers are listed as an open item
with their count.

L2, the two-lane derivative
---------------------------

L2 is new in release 1.3. It is release 1.1's function at two samples a core
cycle, 2.25 Gsample/s at 1.125 GHz, for the encoder rated at 8K and
60 frames/s. That encoder needs 2.123 Gsample/s (8,192 x 4,320 samples a
frame, the last stripe padded), so L2 has 6% to spare. L2 is made for that
encoder's power and area, and it is not a drop-in for release 1.1, because
its luma port is half as wide and its die is smaller.

The registers and their map (OFFSET_LIMIT included), the commit handshake,
both resets, the wake conditions, the result format and the result order are
release 1.1's, and so are the clocks, the modes and the port budgets. Every
result equals the reference model's for the same picture and registers,
because the model does not depend on the lane count. The top module is
``abraxas_aq_l2``, so that its views never stand in for those of
``abraxas_aq`` in a library, and instance names follow release 1.1 wherever
the unit is the same. L2 is built from release 1.1's patched copy with L2's
own patches applied, and it is signed off as the level ``abraxas_aq_l2``,
which keeps nothing of the release's layout.

Stream at two lanes
~~~~~~~~~~~~~~~~~~~

A beat carries two horizontally adjacent 16-bit samples, the leftmost in
``in_data[15:0]``, so a row of the 1,024-sample stripe is 512 beats. Beat
``k`` of row ``n`` carries ``x[n][2k]`` and ``x[n][2k+1]``. Stripes, ``in_sos``
and edge replication are as under Stream, with beats numbered 0 to 511.

While row ``n`` arrives, beat ``k`` computes the responses of row ``n-2`` at
columns ``2k-2`` and ``2k-1``, one column a lane. On odd rows it also forms
the half sample ``y[R+1][k]`` and the half responses of row ``R`` at column
``k-1``. A sub-block column is therefore two beats and a block column eight
beats, and block ``(b, c)`` completes at beat ``8c+7`` of row ``16b+15``. As
in release 1.1, every term of a block's window is known at its completing
beat, so no cycle is added after it.

Stages of L2
~~~~~~~~~~~~

L2 keeps release 1.1's 18 stages, and its latency is a constant 18 core
cycles, counted as under Latency and throughput, against the limit of 24.
Each gather and read register sits in the stage of the macro that it serves,
so no stage is added. The stages differ only in the beat of a word on which
each memory is accessed and in the registers that hold the rest of the word.

====== ================================ =====================================
Stage  Release 1.1                      L2
====== ================================ =====================================
1, 2   capture on the free-running      as release 1.1
       branch
3      beat and row position, row       beat and row position, row buffers
       buffers read and written         read on the even beat of a pair and
                                        written on the odd beat
4      window registers with edge       window registers with edge
       replication, half buffers        replication, odd half of each read
       accessed                         row word held, half buffers accessed
                                        on the first and last beat of a word
5      full-resolution operands         as release 1.1, two lanes
6      half-resolution window           half-resolution window registers,
       registers                        rest of each read half word held,
                                        first two half samples of a word
                                        gathered
7      operand bundle                   as release 1.1, two lanes
8, 9   multiplies                       as release 1.1, two lanes
10     lane sums, PE and BS accessed    lane sums of two lanes, PE accessed
                                        on the first and last beat of its
                                        word and BS on the first and last
                                        beat of a block column, partial sums
                                        held between them
11     completed sub-block energies     as release 1.1
       and final block sums
12, 13 log2 codes                       as release 1.1
14     sort of the sub-block row        as release 1.1, at beat ``8c+7``
15     first merge layers, SE accessed  first merge layers, SE accessed on
                                        the first and last beat of a block
                                        column
16     floor, coherence and             as release 1.1
       autocorrelation codes, active
       set applied
17     class, base offset and slope,    as release 1.1
       offset limits
18     offset raised and limited,       as release 1.1
       output register
====== ================================ =====================================

The root clock gate and its wake controller are release 1.1's, with a hold
count of 32. A beat is a wake condition at edges ``c+1`` to ``c+18``, which
covers L2's latency, so a beat that completes a block keeps the gate open
until its result leaves.

Memory schedule of L2
~~~~~~~~~~~~~~~~~~~~~

The nine macros are release 1.1's, with the same contents and the same word
layout. A word still holds four samples, so a row-buffer word is two beats,
a half-buffer or PE word four beats, and a BS or SE word eight beats. Each
macro is accessed at the same fixed stage as in release 1.1, and a beat makes
at most one access to it, chosen by the beat's position in its row. A word is
read on its first beat, held and gathered in registers, and written on its
last beat.

.. list-table::
   :header-rows: 1
   :widths: 14 24 25 29 8

   * - Macro
     - Word
     - Read
     - Written
     - Stage
   * - row buffer
     - ``w``, beats ``2w`` and ``2w+1``
     - beat ``2w``, the three buffers other than ``n mod 4``
     - beat ``2w+1``, buffer ``n mod 4`` with the pair
     - 3
   * - half buffer
     - ``w``, beats ``4w`` to ``4w+3``
     - beat ``4w`` of odd rows, both buffers (rows ``R-1`` and ``R``)
     - beat ``4w+3`` of odd rows, the buffer of row ``R+1``
     - 4
   * - PE
     - ``w``, beats ``4w`` to ``4w+3`` (sub-block columns ``2w`` and ``2w+1``)
     - beat ``4w`` of every row
     - beat ``4w+3``, except on rows ``16b+4i+3``
     - 10
   * - BS
     - ``c``, beats ``8c`` to ``8c+7`` (block column ``c``)
     - beat ``8c`` of every row
     - beat ``8c+7`` of every row
     - 10
   * - SE
     - ``c``, beats ``8c`` to ``8c+7``
     - beat ``8c`` of rows ``16b+4i+3``
     - beat ``8c+7`` of those rows, except row ``16b+15``
     - 15

Half buffers are idle on even rows, as in release 1.1. Rows ``16b+4i`` ignore
the value read from PE, and rows ``16b+4i+3`` pass the completed energies to
the log2 unit. Row ``16b`` ignores the sums read from BS, and row ``16b+15``
passes the final sums to the decision unit. Row ``16b+3`` ignores the list
read from SE, and row ``16b+15`` passes its merge to the decision unit.

Read data is valid only in the cycle after the read, so the rest of a word
is held in registers for its later beats. The even beat of a row-buffer pair
takes the low half of each read word straight from the macro output, and the
odd half is held for the odd beat. A half buffer's read words are held after
their first sample is used, and the first two half samples of a word are
gathered while the third waits in the decimator's register for the write.
PE's low column is summed over its two beats in a register, and the high
column adds its stored energy on its first beat, at least two cycles after
the read, so that no adder is fed from the macro output. BS sums the first
seven beats of a block column in a register, and beat ``8c+7`` adds them to
the held sums and its own and saturates as in release 1.1.

No macro is read ahead of the beat that uses the data. A read one beat early
would meet the write of the row's last pair at every row end, where beat 511
writes word 255 of buffer ``n mod 4`` and word 0 of the next row would be read
from the same buffer.

Every access is made by one beat at one stage, so no macro sees two requests
in one cycle, whatever the spacing of the beats. Each SRAM wrapper asserts
that no cycle carries a read and a write. On average every macro is accessed
at most half as often as in release 1.1.

* At a row end, beat 511 writes the row's last pair, and beat 0 of the next
  row reads word 0 one cycle later at the earliest.
* A stripe ends with no mark at the ports. The next stripe's ``in_sos`` beat is
  beat 0 of row 0, which starts a new word in every macro.
* In a gap the macros are idle. The held and gathered registers load only
  with a beat, so a gap of any length inside a word changes nothing.
* A beat that carries an ``in_sos`` in mid-row becomes beat 0 of a new stripe
  at once. A word that was partly gathered then is never written and is
  dropped, in every macro that was gathering one. The new stripe's first rows do not use
  what they read (rows above the stripe are replicated, and the first rows of
  a sub-block row and of a block row ignore the read value), so nothing of the
  old stripe reaches the new stripe's results.

Outline and floorplan of L2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

L2's RTL and outline are frozen. The outline is a 1.3:1 rectangle at 54%
starting utilization (cells, spare cells, taps and macros over the core) from
L2's first placed area, 11,468.4 um2, on the site and row grid. The core is
166.212 x 127.980 um and the die 170.532 x 132.300 um (22,561.4 um2), inset
2.16 um on every side (40 sites and 8 rows) for the pins. The floorplan
script takes the outline from ``FROZEN_CORE_SIZE`` in L2's flow settings and
prints the utilization that the synthesized cells give in it, 54.2% with the
spare cells in the netlist, and the sign-off holds the die area as a goal.
After freeze an L2 RTL change needs a reason from a report, a review or a
failing test.

=================================== ==============================
Quantity                            Frozen outline
=================================== ==============================
synthesized cells, with scan growth 3,571.9 um2 (348.4 um2 of it
                                    from the scan swap)
placed cells, spares and taps       3,781.6 um2
macros                              7,686.8 um2
core                                166.212 x 127.980 um
die                                 170.532 x 132.300 um
utilization, closed layout          53.5% at the floorplan, 54.8%
                                    routed
=================================== ==============================

Before synthesis the core was estimated at about 161 x 124 um from about
3,100 um2 of cells, and the synthesized cells came to more (see Cell count of
L2).

A column of two 42 um row buffers needs 88.32 um of core height with halos
(2 x 42 um and 4 x 1.08 um), and the floorplan script stops if the core is
lower. A column of three would need about 134 um. A 256x64's pins lie along
one long edge on M4, so every such macro faces a channel of logic with that
edge.

============ ==============================================================
Region       Contents
============ ==============================================================
west         row buffers 0 and 1 mirrored (MY) against the core's west edge
             and row buffers 2 and 3 in R0, as two facing columns of two at
             mid-height, with capture, window, decimator and full-resolution
             filters in the luma channel between them
west centre  half buffers 0 and 1 as a third column, mirrored, back to back
             with the east row-buffer column, pins facing east onto the
             half-resolution window and filters
middle       operands, multipliers, lane sums and accumulators
east         BS at the north-east and SE at the south-east corner in R0, PE
             at mid-height just west of them in R0 with its pins toward the
             lane sums, and log2, rank, decision and output registers in the
             34 um between BS and SE
south edge   AHB-Lite pins, register file and crossings at the middle, scan
             pins east of them
============ ==============================================================

The luma channel is sized for the front end's cells at the placement density
of 0.62, with at least ``L2_CHANNEL_MIN`` (18 um) of rows, and gets a 3 um
halo on either side, so it is 24.03 um wide. The front end's 460.4 um2 of
cells would fit in under 6 um, but the window's fan-out to four directions
needs routing more than area: with 12 um of rows the first global route put
the hottest gcells of the die in the channel, up to 135% of M3's tracks,
and 18 um brings them under 90% (runs/l2.rst).
PE stands west of BS and SE, and not between them, because stacked there it
would leave under 7 um of rows on the east edge for the result pins and the
output registers. The macro script computes every place from the core, and
the places in the frozen outline are:

======================== =============== =========== ===============
Instance                 Macro           Orientation Lower left (um)
======================== =============== =========== ===============
``u_row_sram0.u_macro``  fakeram_256x64  MY          2.160, 22.992
``u_row_sram1.u_macro``  fakeram_256x64  MY          2.160, 67.152
``u_row_sram2.u_macro``  fakeram_256x64  R0          42.910, 22.992
``u_row_sram3.u_macro``  fakeram_256x64  R0          42.910, 67.152
``u_half_sram0.u_macro`` fakeram_256x64  MY          59.630, 22.992
``u_half_sram1.u_macro`` fakeram_256x64  MY          59.630, 67.152
``u_pe_sram.u_macro``    fakeram7_128x64 R0          112.374, 55.392
``u_bs_sram.u_macro``    fakeram7_64x256 R0          135.122, 83.328
``u_se_sram.u_macro``    fakeram7_64x256 R0          135.122, 2.160
======================== =============== =========== ===============

``in_*``, ``clk`` and ``rst_n`` enter the west edge on M6 within 12 um of its
middle (54.15 to 78.15 um) and cross the west macro column
on M5 and M6, above the macros' M1 to M4 obstructions. ``out_*`` leave the east
edge within 6 um of the middle of the gap between BS and SE (60.15 to
72.15 um), so that no result crosses a macro. The AHB-Lite pins, ``hclk`` and
``hresetn`` lie on the south edge within 12% of the die width either side of
its middle (64.80 to 105.73 um), and the scan pins on the south edge from 14%
to 24% of the die width east of its middle (109.14 to 126.19 um). The
floorplan check (``make l2-check-floorplan``) holds the macro columns, PE's
place west of BS and SE, the channel width and the result pins between SE's
top and BS's bottom against the frozen outline.

This arrangement was judged at placement and global route against a second
one, with the row buffers in the corners of their columns, by overflow, the
congestion map and the worst paths by class, and kept: the second left more
global-route overflow and 15 ps less setup slack after global routing
(runs/l2.rst).

Spare cells
~~~~~~~~~~~

L2 is the first layout of this block made for production from the start, so
it carries spare cells for metal-only ECOs. They stand in clusters of one
cell of each kind below, all LVT.

=================== ==========================================================
Function            Cell
=================== ==========================================================
inverter            ``INVx2_ASAP7_75t_L``
buffer              ``BUFx2_ASAP7_75t_L``
two-input NAND      ``NAND2x1_ASAP7_75t_L``
two-input NOR       ``NOR2x1_ASAP7_75t_L``
AOI21               ``AOI21x1_ASAP7_75t_L``
OAI21               ``OAI21x1_ASAP7_75t_L``
XOR2                ``XOR2x1_ASAP7_75t_L``
two-input mux       ``AO22x1_ASAP7_75t_L``, with the select and its inverse on
                    its two AND gates, since the kit has no mux cell
flop                ``DFFHQNx1_ASAP7_75t_L`` in the netlist, swapped to
                    ``SDFHx1_ASAP7_75t_L`` with every other flop
tie low             ``TIELOx1_ASAP7_75t_L``, which ties the cluster's inputs
=================== ==========================================================

A spare plan gives each cluster's site and the clock gate whose gated leaf
its flop takes. ``make l2-spare-plan`` writes it from the global placement of
L2's first full pass, and it is committed with the flow. Clusters are first
set on a grid with a pitch of 26 um, 1.3 times the reach of 20 um. A cluster
is then added at the row point farthest from every cluster until each point
of every row, the luma channel included, lies within 20 um of one. A cluster
takes free sites side by side on one row. Its flop takes the nearest gated
leaf of the core clock in that placement (the output of a clock gate below
the root gate), and the plan also names the unit that holds most of that
leaf's registers. The plan has 32 clusters with 288 spare cells and 32 tie
cells, and its farthest row point lies 18.4 um from a cluster.

A netlist stage after synthesis adds the clusters to the synthesized netlist.
Every input of a spare gate is tied low by the cluster's tie cell, and every
output is left open. The flop enters without scan, with its data input tied
low and its clock pin on the gated clock of its planned leaf, so the tree
builder balances it and it does not switch while its leaf is closed, which
keeps idle power as it was. The stage stops on a plan that names a clock
gate missing from the netlist and on a netlist that already holds spare
cells. The layout starts from the netlist that this stage writes, and
sign-off reads it as the synthesized netlist, so the equivalence check pairs
every spare flop with its own in the reference.

The floorplan keeps the spare cells and their tie nets dont_touch through its
removal of dead logic and its tie repair. The scan swap then frees the flops
and swaps them to scan flops like every other flop, while the gates and the
tie nets stay dont_touch, so timing repair leaves them alone. After the taps
are inserted, each cluster is placed at its planned site and held there
(FIRM), so that legalization does not move it. The flow stops if a row point
lies more than 20 um from a cluster or if a cluster overlaps a tap or a
macro. The scan stitch after global placement puts each spare flop in a
chain like any other flop, with its scan enable on ``scan_en``, so the block
keeps full scan and the shift check covers it. L2 has eight ``clk`` chains,
seven of 565 flops and one of 566, and one ``hclk`` chain of 290, 4,811
flops in all, of which 32 are spares. Until L2's closure the clusters were
laid after the first global placement, where the equivalence check could
not pair their flops with the synthesized netlist.

Spare cells and their ties are counted apart from the function's cells and
are left out when the cell count is set against the estimate.

Clock tree and hold of L2
~~~~~~~~~~~~~~~~~~~~~~~~~

L2 completes its clock tree and repairs hold as the 1.25 GHz grade does (see
Clock tree and hold of the grade). Every SRAM's own clock buffer is fed two
buffers below the root gate, and hold repair keeps 5 ps in hand before
routing and mends only the ends under that margin, once at the tree and once
at global route. The timing ECO stage after routing keeps 3 ps, as in the
release.

Before that repair, each scan chain is ordered again on the built tree,
because a shift link into a flop that the tree clocks later than its
predecessor needs hold delay. A chain keeps its flops and its first and last
flop, so its links to the scan ports stay. From the first flop, the next
flop is the one of lowest cost, which is its wire distance plus 5 um for
every picosecond by which its clock arrives later than the current flop's
beyond an allowance of 3 ps (``L2_SCAN_LATE_COST`` and
``L2_SCAN_LATE_ALLOWANCE``). The placement's order is kept beside the new one
for the floorplan check. On the closed layout this took the links into a
later clock from 231 to 51 and the chains' wire from 15.6 to 8.1 mm, and
``make l2-hold-buffers`` counts 248 hold buffers against the first full
pass's 1,688.

Threshold voltages and power grid of L2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As in release 1.1, synthesis maps to LVT cells first, then to RVT and SLVT,
and timing repair swaps threshold voltages. SLVT is limited to 32% of the
cells, and LVT is unrestricted. The power grid is release 1.1's, M1 and M2
rails under M8 horizontal and M9 vertical straps, and each SRAM is taken at
2.5 mW for the static drop, which must stay within 2% on each rail. L2
accesses each macro at most half as often as release 1.1, so that figure is
conservative.

Cell count of L2
~~~~~~~~~~~~~~~~

The cells were counted at L2's first synthesis with the same settings as
release 1.1's count, once in the flow's flat netlist and once with every
module kept as a level of its own. The nine macros and the spare cells are not
counted.

=================================== =========== ======
Netlist                             Release 1.1 L2
=================================== =========== ======
flat synthesis (the flow's netlist) 28,219      21,108
synthesis with module levels kept   35,506      26,000
registers                           6,009       4,779
=================================== =========== ======

============================ =========== ====== ========
Unit (levels kept)           Release 1.1 L2     L2 share
============================ =========== ====== ========
window and control           4,279       3,688  86%
filters and operands         6,093       3,190  52%
multipliers                  11,104      5,504  50%
lane sums and accumulators   6,173       5,711  93%
log2                         897         897    100%
rank                         3,445       3,452  100%
decision                     1,771       1,797  101%
other pipeline registers     285         302    106%
registers and crossings      1,419       1,419  100%
gates and resets             40          40     100%
total                        35,506      26,000 73%
============================ =========== ====== ========

Before synthesis L2 was estimated at about 18,000 synthesized and 20,000
placed cells, 62% of the release, as a lower bound. The four lane-proportional units
hold three quarters of the release's cells, but only the filters and
operands and the multipliers halve. Window and control keeps 86% of its cells
and lane sums and accumulators 93%, because the gather and read registers in
front of and behind each macro and the block-sum and energy adders do not
halve, so L2 comes to 75% of release 1.1 in the flat netlist. On the
closed layout L2 holds 22,418 cells of the function after placement and
23,369 routed, with the tree and the hold buffers, besides 2,504 tap cells
and the 320 spare and tie cells. The spare stage adds those 320 cells to the
flat netlist, so sign-off counts 21,428 synthesized cells.

L2 with ECO 2
-------------

ECO 2 is new in release 1.4. It changes L2's class rule so that a block whose
floor is at or above ``FLOOR_HI`` is busy, whatever its coherence and
autocorrelation. Under the release's rule such a block with ``K < COH_TH``
and ``Q < ACORR_TH`` is grain and takes ``QP_GRAIN``, so noise-like detail on a
busy area draws the low offset meant for grain on flat areas. The change is
made as a metal-only ECO on L2's signed-off layout with its spare cells.
Release 1.1 and the 1.25 GHz grade keep the release's rule.

The tests are made in this order:

===== ======= ===================================== =====================================
Class Name    Release 1.1 and L2                    L2 with ECO 2
===== ======= ===================================== =====================================
0     flat    ``F < FLOOR_LO``                      ``F < FLOOR_LO``
1     grain   ``K < COH_TH`` and ``Q < ACORR_TH``   ``F < FLOOR_HI``, ``K < COH_TH`` and
                                                    ``Q < ACORR_TH``
2     texture ``F < FLOOR_HI``                      ``F < FLOOR_HI``
3     busy    otherwise                             otherwise
===== ======= ===================================== =====================================

A block moved from grain to busy takes ``QP_BUSY`` raised with the floor and
then limited by OFFSET_LIMIT, as every busy block does. No other result
changes. Flat is still tested first, so a block below ``FLOOR_LO`` stays flat
where ``FLOOR_HI`` is at or below ``FLOOR_LO``. ``K`` and ``Q`` decide between
grain and texture only for ``FLOOR_LO <= F < FLOOR_HI``. The registers, their
map and reset values, the ports, the latency of 18 cycles, the throughput and
the result format are L2's.

In the decision unit the change reaches only the next state of class bit 1
and of the base offset at stage 17. Written with L2's next-state bits ``c1``
and ``c0``, class bit 1 becomes ``c1 | (c0 & F >= FLOOR_HI)``, and the base
offset takes ``QP_BUSY`` under the same select. The raise at stage 18 follows
class bit 1 as before.

Built from those terms the patch would need about ten gates. L2's layout
needs one. Its decision unit computes both class bits and the offset select
from three compare nets (``F < FLOOR_LO``, not grain, and ``F >= FLOOR_HI``),
and the new rule is the old one with grain taken as grain below
``FLOOR_HI``. The two loads of the not-grain compare therefore take its OR
with the ``FLOOR_HI`` compare, and class and offset follow through the logic
that is already there. The OR is the AO22 of spare cluster 10, with each pair
of inputs on one net. The stage-17 registers stand west of SE, 12 um from
that cluster and 47 to 99 um from the clusters between BS and SE that the
plan had counted on. The derivation, the gates against the clusters and the
slack at the stage-17 registers are in the run record L2 with ECO 2.

ECO 2's RTL, model, testbench and design changes are patches in
``eco/eco2/``, which apply after those of ``eco/`` and ``l2/``, and
``make l2eco2-source`` builds the patched copy. L2's twelve runs pass on it
with the new rule in the model. The run ``test=grain_floor`` follows
``test=texture`` in the twelfth run, because the bench list holds twelve runs
at most. It picks a block that is grain at the default thresholds and sends
the same stripe with six sets built from that block's ``F``, ``K`` and ``Q``:

====== ================================================================ =======
Stripe Set                                                              Class
====== ================================================================ =======
1      ``FLOOR_LO = F``, ``FLOOR_HI = F + 1``, ``COH_TH = K + 1``,      grain
       ``ACORR_TH = Q + 1``
2      ``FLOOR_HI = F``, ``COH_TH = K + 1``, ``ACORR_TH = Q + 1``       busy
3      ``FLOOR_HI = F + 1``, ``COH_TH = K``, ``ACORR_TH = Q + 1``       texture
4      ``FLOOR_HI = F + 1``, ``COH_TH = K + 1``, ``ACORR_TH = Q``       texture
5      ``FLOOR_HI <= F < FLOOR_LO``                                     flat
6      as stripe 2, with ``OFFSET_MAX`` below the block's busy offset   busy
====== ================================================================ =======

``FLOOR_LO`` lies at or below ``F`` in every stripe but the fifth, and the four
bases differ, so that each change of class also shows in the offset. The
result checker counts, under the one set that a stripe was graded with, the
blocks that the new rule moves from grain to busy, those of them that
OFFSET_LIMIT holds, grain at ``F = FLOOR_HI - 1``, busy at ``F = FLOOR_HI``
with ``K`` and ``Q`` below, ``K`` at ``COH_TH`` and at ``COH_TH - 1`` and ``Q``
at ``ACORR_TH`` and at ``ACORR_TH - 1`` (each with ``F = FLOOR_HI - 1``, not
below ``FLOOR_LO``), and flat blocks between crossed floors. Every run prints
these counts, and ``test=grain_floor`` fails unless its own stripes reach each
of them.

LP: release 1.1 at lower power
------------------------------

LP is release 1.1's function at lower power, bit for bit and cycle for cycle.
It keeps release 1.1's ports, registers of the function, latency of 18,
throughput of four samples a cycle, core clock, die, pins and pin order, so a
chip that places release 1.1 takes LP unchanged. Every fakeram macro spends
clock-edge energy at each edge, whether ``ce_in`` is high or not. LP therefore
puts a clock gate of the kit in front of each macro that is idle on most
edges, and the gate passes an edge only when the macro is accessed at it.

The gates
~~~~~~~~~

Each gate is an ``aq_clock_gate``, the wrapper of ``ICGx1_ASAP7_75t_L`` that
the root clock gate uses. Its clock is the gated core clock, its test enable
is ``scan_mode``, and its output clocks one SRAM wrapper and nothing else. The
four row buffers are accessed at every beat and stay on the core clock.

==================== =========== ====================== ========= ==========
Gate                 Macro       Enable register        Decoded   Access
                                                        at stage  at stage
==================== =========== ====================== ========= ==========
u_half_clock_gate0   half 0      ``half_ce[0]``         3         4
u_half_clock_gate1   half 1      ``half_ce[1]``         3         4
u_pe_clock_gate      PE          ``pe_gate_enable``     9         10
u_bs_clock_gate      BS          ``bs_gate_enable``     9         10
u_se_clock_gate      SE          ``se_gate_enable``     14        15
==================== =========== ====================== ========= ==========

The gate latches its enable while the clock is low, so it passes edge ``t``
exactly when the enable before edge ``t`` is 1. That enable must equal the
``ce_in`` that the macro samples at edge ``t``. The half buffers' ``ce`` is
already a register, and each half gate takes it directly. PE, BS and SE are
accessed from tags at the accumulator and rank stages, whose ``ce`` is logic
of those tags. Their accesses are known one stage earlier, so a register in
the accumulator or rank unit loads the next cycle's access from the tags one
stage before, with the same decode, and drives the gate. The macros' own
``ce_in``, ``we_in``, addresses and write data are release 1.1's logic,
unchanged. The enable registers reset with ``rst_core_n`` like the tags they
follow, so each equals its macro's ``ce_in`` in every cycle after reset.

The access schedule, the stages at which read data is registered and the
stage table under Latency and throughput are unchanged. LP adds three
registers to release 1.1's 6,009.

The RTL instantiates the gates at the smallest size. In the clock tree each
gate takes the place of the buffer that release 1.1 gives its SRAM, beside the
SRAM's clock pin, and the tree scripts size it (up to ``ICGx8DC``) and feed it
from the tree so that the SRAM's clock arrives near release 1.1's arrival at
SS and FF (``flow/lp_sram_arrivals.tsv``); on the routed layout every gated
SRAM is within 23 ps of it at SS and 15 ps at FF. The gate's enable
is timed against the gate's own clock, which arrives one gate delay before the
SRAM's.

Power budget
~~~~~~~~~~~~

Release 1.1 takes 73.3 mW on the sign-off's workload, of which the macros'
views give 28.6 mW and the limits add 2.5 mW for each macro. Every macro edge
costs 2.69 pJ, so a gate saves the idle edges of its macro: 1.89 mW at each
half buffer (5/8 idle), 1.51 mW at BS (1/2), 2.69 mW at SE (57/64) and
0.39 mW at PE (1/8), 8.36 mW in all. That leaves about 65.0 mW against the
goal of 66.0 mW. The rest of the margin comes from the layout, with fewer
hold buffers than release 1.1. Moving data cells to slower Vt after routing
was tried and saved only 0.15 mW, at the typical corner where the cells leak
little, so the layout ends with the ECO stage.

Read data of a gated macro
~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros' simulation models return unknown read data after an edge without
access, which shows any use of read data outside the cycle after a read. A
gated macro sees no such edge and holds its last read instead, so the models
no longer show that use. The RTL's assertions that read data is used only in
the cycle after a read cover all five gated macros (PE, BS and SE in their
accumulator and rank units, both half buffers in the half schedule).
Assertions in the same units check that each new enable register equals its
macro's ``ce`` in every cycle after reset.

Verification
~~~~~~~~~~~~

Release 1.1's twelve bench runs and its model judge LP without change. The
equivalence proof compares LP's RTL with release 1.1's from reset, with the
macros as black boxes whose read data is a free input shared by both sides:
every output port and every macro's ``ce_in``, ``we_in``, ``addr_in`` and
``wd_in`` must be equal in every cycle. The macros' clock pins differ by
design and are not compared. A gate enable held at 1 clocks its macro as
release 1.1 does, so neither the bench nor the proof can see it. Only a
gate-level count of each gated macro's clock edges against its accesses
catches it.

ECO 3: settled counter codes
----------------------------

ECO 3 changes the fabric side of the two counter crossings in every level and
nothing else. RESULTS and STRIPES are counted in the core and cross to
``hclk`` in Gray code, one ``aq_sync`` a bit. A count changes one bit of the
code, but ``rst_core_n`` clears the Gray register in one step, and a first
synchronizer stage that samples among the falling bits can hold a mixed code.
Converted, such a code is a count that the core never held (0x3FFF, taken
from 0x7FFF on the way to 0, reads as 10,922).

``aq_gray_sync`` therefore keeps the previous synchronized code in
``gray_last`` and loads ``gray_held`` only when the synchronized code equals
it. The converter reads ``gray_held``. Every path between the clocks is
bounded to one core period, which is shorter than an ``hclk`` period, so the
sample after a mixed one is settled. The reset holds the register at 0 for
at least 16 ``clk`` edges, so a mixed code is followed by 0 and is never
repeated, and it is never taken.

The agreement adds one ``hclk`` cycle. ``hrdata`` is loaded at edge ``e``
from the code held at ``e-1``, which the first stage sampled at ``e-3``. A
pair of samples fails to agree when a change is seen at the later one, and a
change can be seen one edge late. With changes at least ``d`` apart and
``hclk`` period ``T``, a run of failing pairs is at most
``(d+T)/(d-T)`` long, and the read is that many cycles older. This bound
lets a change be seen up to an ``hclk`` period late, where the synchronizer
sees it at most a ``clk`` period late, so it is loose at the grade:

========================== =============== ======= ==================
Level                      RESULTS spacing Run     Oldest read
========================== =============== ======= ==================
release 1.0, 1.1, LP       3.56 ns         5       8 ``hclk`` cycles
1.25 GHz grade             3.2 ns          8       11 ``hclk`` cycles
L2, L2 with ECO 2          7.11 ns         2       5 ``hclk`` cycles
========================== =============== ======= ==================

A core reset that clears a count is one more change in a run of failing
pairs, and at release 1.0, 1.1 and LP it can make the oldest read 9 ``hclk``
cycles. The bounds hold at the rated ``hclk`` of 2.5 ns. An ``hclk`` period
equal to the spacing of RESULTS steps (3.2 ns in the grade) lets every sample
see a new count, and a read then stays old for as long as results come that
fast.

STRIPES steps in successive ``hclk`` cycles only while ``in_sos`` beats
come less than two ``hclk`` cycles apart, which only framing errors do, and
while they come less than one ``hclk`` cycle apart a read returns a count
from before the run. Each ``hclk`` period then holds a step, so no two
successive samples agree. A step counts where it reaches the first stages,
and the bits of a code reach theirs up to 110 ps apart at SS with the
sign-off's derates (``make gray-skew``). With ``clk`` at 889 ps such beats
come at least 0.72 ns short of an ``hclk`` period. At the grade, ``in_sos`` on every third
beat comes 2.4 ns apart, 0.1 ns short, which that skew and the first stage's
setup and hold window can take up, so a read during such a run can return a
count from within it.

The model checker proves the receiver (``make eco3-proof``) on the RTL of
``aq_gray_counter``, ``aq_sync`` and the patched ``aq_gray_sync``, with a
first stage that takes each bit that changed in the last ``clk`` period
before an ``hclk`` edge as old or new at will, free counts, and free core
resets of at least 16 ``clk`` edges, the shortest ``rst_n`` that the
interface guide allows. ``hclk`` edges are 2 to 3 ``clk`` edges apart
(889 ps), or 3 to 4 (800 ps). Every count that the receiver takes is a code
that the core held between one ``clk`` period before the third ``hclk`` edge
back and the present edge. With RESULTS steps at least four ``clk`` edges
apart, a read at release is at most 8 ``hclk`` edges old (9 with a core reset
behind a count), and at L2 (eight ``clk`` edges apart) at most 5. The grade's
bound needs a fixed ``hclk`` period, 2.5 ns at any phase against 800 ps: 9
edges (10 with a reset, 11 with 75 ps of ``hclk`` jitter and a reset). Each
bound one edge lower fails, and so does the unmended receiver, and the
mended one with a core reset of one ``clk`` edge, which can show it the same
mixed sample twice (``make eco3-proof-test``). The age bounds are proved on
a counter of 4 bits, since the 16-bit base case does not end in 15 minutes;
the age depends only on when the code changes and whether one bit or many
change, and 4 bits do not wrap within the 44 ``clk`` edges that a check
looks back.

The change is made as an ECO on each level's signed-off layout. Each counter
gets 16 ``gray_last`` and 16 ``gray_held`` registers beside its second
stages, on their clock branch, and 58 gates of logic synthesized from
``eco/eco3/gray_hold_patch.sv``, which keeps the previous code and selects the
held one. A buffer of its own drives the new registers' scan enables, so the
second stages' branch of the scan enable keeps its load. The converter's
loads move from each second stage to its held register, and the new
registers follow their second stage in the ``hclk`` chain. No start cell is
moved, removed or resized. Each level with ECO 3 is signed off as a level of
its own, with the locked limits of the level that it mends.
