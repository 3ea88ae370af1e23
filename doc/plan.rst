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
SRAM macros. The pipeline has four lanes. A two-lane build is not provided,
because a column of three row-buffer macros does not fit its outline (see
Floorplan).

The RTL is frozen. After freeze an RTL change needs a reason from a report,
a review or a failing test, and the outline stays as stated under Floorplan.

This document describes release 1.2.1, release 1.2 with the grade laid out
again, which holds release 1.1 and its
1.25 GHz grade. Release 1.1 is release 1.0 with ECO 1. ECO 1 adds the
register OFFSET_LIMIT, whose two signed fields limit the QP offset of every
result. With their defaults every result is bit-equal to release 1.0's.
The latency, the throughput and the ports are unchanged, and the ECO is made
on release 1.0's final layout (see Floorplan, ECO placement). The 1.25 GHz
grade is release 1.1 implemented again for an 800 ps core clock, with the same
function, latency, die and pins (see 1.25 GHz grade). Parts new in release 1.1
and in release 1.2 are marked as such.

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
reset and before the first ``in_sos`` are discarded. An ``in_sos`` that
arrives at a beat other than beat 0 of a row sets the framing error flag, and
that beat starts a new stripe at row 0, beat 0 all the same. Blocks of the old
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
offset limits included. While a start mark is in flight the core does not
fill the waiting set.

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
               beat that completes no block leaves the pipeline sooner.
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
four lanes give and two lanes do not. The floorplan script checks the core
height against its macro columns.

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
