ABRAXAS-AQ interface guide
==========================

ABRAXAS-AQ has two clock domains. The core domain on ``clk`` takes luma on
the west edge and delivers one 32-bit result for each 16x16 block on the
east edge. The fabric domain on ``hclk`` is an AHB-Lite slave that holds the
threshold registers, the commit control, the status flags and two counters.
The clocks are asynchronous, and all crossings between them are inside the
block. Neither side waits for the other. The stream has no back-pressure, and
no AHB transfer waits on the core, so a core that is stopped, gated or in
reset cannot stall the bus.

The computation behind each result is given in the ABRAXAS-AQ block
specification.

This guide describes release 1.6, which holds release 1.1 at 1.125 GHz, its
1.25 GHz grade, L2, a two-lane derivative, L2 with ECO 2, which grades a
block busy whenever its floor is at or above FLOOR_HI, and LP, release 1.1 at
lower power, each with ECO 3, which makes the reads of RESULTS and STRIPES
safe across a core reset (see RESULTS and STRIPES). Release 1.1 is release 1.0 with one new register, OFFSET_LIMIT
at 0x020. It limits the QP offset of every result, and with its reset value
every result is the same as in release 1.0. The ports, the latency and the
other registers are unchanged. The 1.25 GHz grade is release 1.1 with the
core clock at 800 ps. Its ports, registers and results are release 1.1's, and
only the times that follow from the core clock change (see The 1.25 GHz
grade). Release 1.2.1 lays the grade
out again and changes nothing that this guide describes. L2 is release 1.1
with two samples a beat in place of four, as the top module
``abraxas_aq_l2`` (see L2, two lanes). LP's ports, registers and times are
release 1.1's. The parts that are new in release 1.1, 1.2 and 1.3 are marked
as such.

Ports
-----

The budget of a port is its input or output delay at the block pin, relative
to the clock in its row, in the functional mode. All minimum delays are 0. In
the shift mode all ports are held to half of the 5 ns shift period each way.

============== ===== ===== ===== ===== ==========================
Port           Dir   Width Clock Edge  Budget
============== ===== ===== ===== ===== ==========================
clk            in    1           west
rst_n          in    1     clk   west  444.5 ps input
in_valid       in    1     clk   west  400 ps input
in_sos         in    1     clk   west  400 ps input
in_data        in    64    clk   west  400 ps input
out_valid      out   1     clk   east  445 ps output
out_result     out   32    clk   east  445 ps output
hclk           in    1           south
hresetn        in    1     hclk  south 1.25 ns input
hsel           in    1     hclk  south 1.25 ns input
haddr          in    12    hclk  south 1.25 ns input
htrans         in    2     hclk  south 1.25 ns input
hwrite         in    1     hclk  south 1.25 ns input
hsize          in    3     hclk  south 1.25 ns input
hburst         in    3     hclk  south 1.25 ns input
hprot          in    4     hclk  south 1.25 ns input
hwdata         in    32    hclk  south 1.25 ns input
hready         in    1     hclk  south 1.25 ns input
hreadyout      out   1     hclk  south 1.25 ns output
hrdata         out   32    hclk  south 1.25 ns output
hresp          out   1     hclk  south 1.25 ns output
scan_en        in    1           south 2.5 ns input (shift)
scan_mode      in    1           south 2.5 ns input (shift)
scan_in        in    9           south 2.5 ns input (shift)
scan_out       out   9           south 2.5 ns output (shift)
============== ===== ===== ===== ===== ==========================

``hburst`` and ``hprot`` are accepted and ignored. ``hresp`` is 0 for OKAY
and 1 for ERROR.

The scan chains are inserted after synthesis. In the RTL ``scan_out`` is tied
low and ``scan_in`` and ``scan_en`` are not read. ``scan_mode`` holds the test
enable of every clock gate. In the functional mode you must hold ``scan_en``
and ``scan_mode`` at 0.

Luma stream
-----------

A beat is a ``clk`` cycle in which ``in_valid`` is high. It carries four
horizontally adjacent 16-bit unsigned samples, the leftmost in
``in_data[15:0]`` and the rightmost in ``in_data[63:48]``. ``in_sos`` and
``in_data`` are read only in a beat.

A stripe is 1,024 samples wide and any number of rows high, so a row is 256
beats. ``in_sos`` is asserted with the first beat of a stripe. Beats are
counted from that beat, and beat ``k`` of row ``n`` carries samples
``x[n][4k]`` to ``x[n][4k+3]``. Beats may be separated by gaps of any length.
The block has no ready signal and takes each beat. No port marks the end of
a stripe.

After a core reset, beats are discarded until the first beat with ``in_sos``.
That ``in_sos`` never sets ``FRAME_ERROR``. An ``in_sos`` at beat 0 of a row
starts a new stripe. An ``in_sos`` at any other beat does the same, and it
also sets ``STATUS.FRAME_ERROR``. In both
cases the blocks of the old stripe whose completing beat had already arrived
are still delivered.

Results
-------

Block ``(b, c)`` covers rows ``16b`` to ``16b+15`` and samples ``16c`` to
``16c+15`` of its stripe, for ``c`` from 0 to 63. Its completing beat is beat
``4c+3`` of row ``16b+15``. A stripe whose height is not a multiple of 16
gets no results for its last partial block row.

``out_valid`` is high for exactly one cycle per result, 18 ``clk`` cycles after
the cycle in which ``in_valid`` carries the completing beat. The latency is the
same whatever the gaps in the stream and whether the root clock gate was
closed. Results leave in the order of their completing beats, so two results
are at least four cycles apart. The port carries no block index, and a
receiver that needs one must count results from the stripe start, 64 to a
block row. While ``out_valid`` is low, ``out_result`` holds the last result.

=========== ======= ============================================
Bits        Field   Meaning
=========== ======= ============================================
[31:26]     offset  signed QP offset, two's complement, within
                    OFFSET_LIMIT
[25:24]     class   0 flat, 1 grain, 2 texture, 3 busy
[23:12]     floor   grain floor ``F``
[11:0]      coh     coherence ``K``
=========== ======= ============================================

Registers
---------

Every register is 32 bits wide and is reached by word transfers at its
offset in ``haddr[11:0]``. Other offsets below 0x1000 read 0 and ignore
writes, with an OKAY response. Bits outside the listed fields read 0 and are
not stored.

====== ============ ======= =========== ===================
Offset Name         Access  Reset       Release
====== ============ ======= =========== ===================
0x000  COH_ACORR    RW      0x0700_0780
0x004  FLOOR        RW      0x0900_0500
0x008  QP_BASE      RW      0x0301_3F3D
0x00C  STRENGTH     RW      0x0000_0008
0x010  COMMIT       WO      none
0x014  STATUS       RO, W1C see STATUS
0x018  RESULTS      RO      0x0000_0000
0x01C  STRIPES      RO      0x0000_0000
0x020  OFFSET_LIMIT RW      0x0000_1F20 new in release 1.1
====== ============ ======= =========== ===================

The threshold registers (COH_ACORR, FLOOR, QP_BASE, STRENGTH and
OFFSET_LIMIT) hold the working set of thresholds. They read back what was
last written, and nothing in the core changes until the set is committed.
The meaning of each threshold is given in the ABRAXAS-AQ block
specification, section Thresholds.

COH_ACORR (0x000)
~~~~~~~~~~~~~~~~~

======= ========== ====== ===== ==================================
Bits    Field      Access Reset Meaning
======= ========== ====== ===== ==================================
[11:0]  COH_TH     RW     0x780 coherence threshold
[27:16] ACORR_TH   RW     0x700 autocorrelation threshold
======= ========== ====== ===== ==================================

FLOOR (0x004)
~~~~~~~~~~~~~

======= ========== ====== ===== ==================================
Bits    Field      Access Reset Meaning
======= ========== ====== ===== ==================================
[11:0]  FLOOR_LO   RW     0x500 floor below which a block is flat
[27:16] FLOOR_HI   RW     0x900 floor from which a block is busy
======= ========== ====== ===== ==================================

QP_BASE (0x008)
~~~~~~~~~~~~~~~

Each field is a 6-bit two's complement offset.

======= ========== ====== ========== ==================================
Bits    Field      Access Reset      Meaning
======= ========== ====== ========== ==================================
[5:0]   QP_FLAT    RW     0x3D (-3)  base offset of class 0
[13:8]  QP_GRAIN   RW     0x3F (-1)  base offset of class 1
[21:16] QP_TEXTURE RW     0x01 (+1)  base offset of class 2
[29:24] QP_BUSY    RW     0x03 (+3)  base offset of class 3
======= ========== ====== ========== ==================================

STRENGTH (0x00C)
~~~~~~~~~~~~~~~~

======= ========== ====== ===== ==================================
Bits    Field      Access Reset Meaning
======= ========== ====== ===== ==================================
[5:0]   STRENGTH   RW     8     slope of the offset with the floor
======= ========== ====== ===== ==================================

OFFSET_LIMIT (0x020)
~~~~~~~~~~~~~~~~~~~~

This register is new in release 1.1. Its two fields are 6-bit two's
complement offsets, and the QP offset of every result, whatever its class, is
limited to the range from OFFSET_MIN to OFFSET_MAX. If you set OFFSET_MIN
above OFFSET_MAX, the upper limit wins and every result carries OFFSET_MAX.
The reset values limit nothing.

======= ========== ====== ========== ==================================
Bits    Field      Access Reset      Meaning
======= ========== ====== ========== ==================================
[5:0]   OFFSET_MIN RW     0x20 (-32) lowest offset of a result
[13:8]  OFFSET_MAX RW     0x1F (+31) highest offset of a result
======= ========== ====== ========== ==================================

For example, limits of -2 and +4 are written as 0x0000_043E.

COMMIT (0x010)
~~~~~~~~~~~~~~

Any write commits the working set, whatever the data. A read returns 0. A
write while ``STATUS.COMMIT_PENDING`` is 1 gets ERROR (see Commit).

STATUS (0x014)
~~~~~~~~~~~~~~

===== ================== ====== ===== ==================================================
Bits  Field              Access Reset Meaning
===== ================== ====== ===== ==================================================
[0]   COMMIT_PENDING     RO     0     a commit handshake is in progress
[1]   COMMITTED          RO     0     a commit was made since the last fabric reset
[2]   CORE_UNCONFIGURED  RO     core  the core has held its defaults since its last reset
[3]   FRAME_ERROR        W1C    0     an ``in_sos`` arrived in mid-row (sticky)
===== ================== ====== ===== ==================================================

Writing 1 to bit 3 clears ``FRAME_ERROR``. Writes to the other bits are
ignored. ``CORE_UNCONFIGURED`` follows the not-configured level of the core
through a two-flop synchronizer with no reset, so its reset value is the
core's level, which is 1 while the core is unconfigured. It reads 1 from
shortly after a core reset until the core has copied a commit set. After a
fabric reset alone it shows the core's level from the first read.

RESULTS (0x018) and STRIPES (0x01C)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======== ======= ====== ===== ================================================
Register Bits    Access Reset Meaning
======== ======= ====== ===== ================================================
RESULTS  [15:0]  RO     0     results emitted, modulo 2^16
STRIPES  [15:0]  RO     0     ``in_sos`` beats taken, modulo 2^16
======== ======= ====== ===== ================================================

Both counters are kept in the core and cleared by ``rst_n``. They cross to
``hclk`` in Gray code, one two-flop synchronizer a bit. A count changes one
bit of the code, but a core reset clears many bits at once, and a synchronizer
that samples among them can hold a code that is neither the old count nor 0.
The fabric side therefore keeps the previous synchronized code and takes a
code only when two successive ones agree, and converts the code that it took
back to binary. A read returns the count that the core held at the ``hclk``
edge three cycles before the edge that loads ``hrdata``, or the count before
it if the count stepped in the cycle that ends at that edge. A step therefore
shows first in a read that loads ``hrdata`` four cycles after the first edge
that samples it. While a count steps in successive ``hclk`` cycles, the fabric
side keeps the last code that it took, so a read can be older. RESULTS steps
at most once in four ``clk`` cycles, and at the rated clocks a read of it is
at most eight ``hclk`` cycles old, or nine when a core reset falls among its
steps. STRIPES steps in successive ``hclk`` cycles only while ``in_sos``
beats come less than two ``hclk`` cycles apart, which only framing errors do,
and while they come less than one ``hclk`` cycle apart a read returns a count
from before the run.
A fabric reset alone does not clear them. The core counts a result at the
``clk`` edge that samples its ``out_valid`` high, and an ``in_sos`` beat at
the third ``clk`` edge after the edge that samples it.

AHB-Lite transfers
------------------

A transfer is taken when its address phase has ``hsel`` high, ``htrans``
NONSEQ or SEQ and ``hready`` high. A taken transfer that gets OKAY has
zero wait states. IDLE and BUSY transfers, and cycles with ``hsel`` low, get
a zero-wait OKAY and change nothing.

A write lands at the end of its data phase. ``hrdata`` is a register. It is
loaded at the end of the address phase of a read and holds its value until
the next read. A read whose address phase falls in the data phase of a write
to the same register returns the value written, taken from ``hwdata``, with
the bits outside the fields read as 0.

The block answers ERROR in these cases. It changes no state, and a read that
gets ERROR does not load ``hrdata``:

================================ ============================================
Cause                            Condition in the address phase
================================ ============================================
size other than a word           ``hsize`` is not 3'b010
unaligned address                ``haddr[1:0]`` is not 0
commit while one is pending      write to COMMIT with ``COMMIT_PENDING`` at 1,
                                 or in the transfer right after another
                                 COMMIT write that got OKAY
================================ ============================================

The ERROR response takes two cycles: ``hreadyout`` 0 with ``hresp`` 1, then
``hreadyout`` 1 with ``hresp`` 1. It is decided from the address phase and
registered state only, never from ``hwdata``, because ``hwdata`` arrives too
late in the data phase to reach ``hresp`` within the port budgets.

Commit
------

Thresholds are held in four sets:

#. The working set is written by software (the five threshold registers).
#. A COMMIT write copies it into the commit set in the fabric domain.
#. The core copies the commit set into its waiting set.
#. The waiting set becomes the active set, which the decision unit reads,
   when the next stripe's start mark reaches the decision unit.

To change the thresholds, you write the threshold registers, write COMMIT,
and wait until ``STATUS.COMMIT_PENDING`` reads 0. The new set is then in the
waiting set of the core, and the next stripe whose ``in_sos`` is taken is graded
with it.

Handshake
~~~~~~~~~

The commit set crosses by a four-phase handshake of levels, ``req`` from the
fabric and ``ack`` from the core, each seen through a two-flop synchronizer
(``req_sync``, ``ack_sync``).

A COMMIT write copies the working set into the commit set at the end of its
data phase, including a threshold write in the immediately preceding
transfer. It also sets ``COMMITTED`` and raises ``req``. ``COMMIT_PENDING``
reads ``req`` or ``ack_sync``. The fabric drops ``req`` when ``ack_sync`` is
1, and the handshake ends when ``ack_sync`` is 0 again.

When ``req_sync`` is 1, ``ack`` is 0 and no start mark is in flight, the core
opens the root clock gate, copies the commit set into its waiting set, clears
its not-configured level and raises ``ack``. A copy that has to open a closed
gate is made one ``clk`` cycle later than one that finds it open (see the
ABRAXAS-AQ block specification, section Root clock gate). The core drops
``ack`` when ``req_sync`` is 0. The commit set holds still while ``req`` or
``ack_sync`` is 1, so the core does not copy a set that is changing.

Stripes and sets
~~~~~~~~~~~~~~~~

A stripe is graded with the set that was waiting when its ``in_sos`` was
taken. The start mark travels with the ``in_sos`` beat from capture to the
decision unit, and its arrival there copies the waiting set into the active
set. The last blocks of the previous stripe, decided after the new
``in_sos``, therefore keep the old set. A start mark is in flight from ``clk``
edge ``s+1`` to ``s+16``, where ``s`` is the edge that samples its ``in_sos``,
and in that time the core makes no copy into the waiting set. At ``s+16`` the
mark copies the waiting set into the active set, so a waiting request is
copied at ``s+17`` at the earliest. All blocks of a stripe are graded with one
set.

Re-request after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset sets the not-configured level, which the fabric shows as
``STATUS.CORE_UNCONFIGURED``. When ``CORE_UNCONFIGURED`` is 1, ``COMMITTED``
is 1 and no handshake is in progress, the fabric raises ``req`` again with the
unchanged commit set, which is the last one committed. With ``COMMITTED`` at 0
it does not. A commit set that was not written since ``hresetn`` therefore
cannot replace the defaults, and you can commit before the first stripe. While
the re-request is in progress ``COMMIT_PENDING`` reads 1.

With ``COMMITTED`` at 1, ``req`` rises at the end of the ``hclk`` cycle in
which ``CORE_UNCONFIGURED`` first reads 1. If a handshake is in progress then,
it rises at the end of the first cycle after that handshake in which
``CORE_UNCONFIGURED`` still reads 1. A read that shows ``CORE_UNCONFIGURED``
and ``COMMITTED`` at 1 therefore shows ``COMMIT_PENDING`` at 1. A COMMIT write
whose address phase falls in the cycle in which ``req`` would rise gets OKAY,
and its set is committed in place of the re-request.

Resets
------

Both resets are active low and synchronous to their clocks. Each must be
released in step with its clock, within its port budget, and has no
synchronizer in the block. Either reset alone leaves the other domain running
normally. The synchronizers between the clocks have no reset, and each
follows its source through either reset.

.. list-table::
   :header-rows: 1
   :widths: 12 10 28 50

   * - Reset
     - Clock
     - Minimum length
     - Resets
   * - ``rst_n``
     - ``clk``
     - 16 cycles with ``clk`` running
     - the whole ``clk`` domain
   * - ``hresetn``
     - ``hclk``
     - 4 cycles with ``hclk`` running
     - the AHB slave and the register file

Core reset
~~~~~~~~~~

``rst_n`` reaches the core through two registers on the free-running branch.
The ``in_valid`` capture flop (stage 1) is reset from the port directly.
``rst_stage1_n`` follows the port by one edge and resets capture stage 2 and
the wake controller. ``rst_core_n`` follows ``rst_stage1_n`` by one edge and
resets all registers behind the root clock gate. While ``rst_n`` is low, the
wake controller holds the root gate open so that these registers see the
reset.

While ``rst_n`` is low, no beat is taken. The output register is reset by
``rst_core_n``, two edges after the first edge that samples ``rst_n`` low, and
``out_valid`` and ``out_result`` are 0 from then on. A result due in those two
cycles can still appear. The AHB side answers as usual.

On release, the capture flop takes a beat in the first cycle in which
``rst_n`` is high, and ``rst_stage1_n`` and ``rst_core_n`` release each later
stage before that beat reaches it. A beat with ``in_sos`` in that cycle
starts a stripe.

After a core reset:

* the waiting and active sets hold the defaults, and the not-configured level
  is 1 (in release 1.1 the defaults include OFFSET_MIN -32 and OFFSET_MAX +31,
  so no offset is limited until a set is copied),
* all results in flight are lost, and the core waits for an ``in_sos``,
* ``out_valid`` and ``out_result`` are 0,
* ``RESULTS`` and ``STRIPES`` count from 0,
* the fabric state, ``FRAME_ERROR`` included, is unchanged.

The reset clears a framing error request that ``hclk`` has not yet sampled. A
framing error whose ``in_sos`` is sampled fewer than four ``clk`` edges before
the first edge that samples ``rst_n`` low can therefore be lost (fewer than
five in the 1.25 GHz grade), and so can one that is still waiting for the
crossing of an earlier framing error to end.

With ``COMMITTED`` at 1 the fabric then requests the last committed set again
(see Re-request after a core reset), and its thresholds and offset limits
apply from the next stripe start after the copy.

Fabric reset
~~~~~~~~~~~~

``hresetn`` is taken directly by the AHB slave and the register file. From
the first ``hclk`` edge that samples ``hresetn`` low, ``hreadyout`` is 1,
``hresp`` is 0 and ``hrdata`` is 0, and no transfer is taken. A transfer whose
address phase is in the first cycle in which ``hresetn`` is high is taken. The
minimum length leaves the core time to see a commit request drop and to
return an acknowledge.

After a fabric reset:

* the working set holds the defaults, and OFFSET_LIMIT reads 0x0000_1F20,
* ``COMMITTED``, the commit request and ``FRAME_ERROR`` are 0,
* the commit set has no reset and keeps its last value,
* the core keeps its sets, its stream and its counters.

A fabric reset in mid-handshake drops ``req``. The core then holds either the
new set or the previous one, never a mix of the two. The offset limits follow
this rule with the rest of the set, so the core has either the new limits or
the previous ones. A COMMIT write after the reset gets ERROR until
``ack_sync`` has fallen, so you must read ``COMMIT_PENDING`` as 0 before you
commit. A framing error whose crossing is still in progress when ``hresetn``
rises can set ``FRAME_ERROR`` again.

Both resets
~~~~~~~~~~~

Both resets together have both sets of effects. Because ``COMMITTED`` is 0,
the fabric makes no re-request, and the core grades with the defaults, the
offset limits of -32 and +31 included, until you commit. While the two resets
overlap, the order in which they are asserted and released is free.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Outcome
   * - threshold write in the transfer just before COMMIT, a write to OFFSET_LIMIT included
     - included in the commit, because the COMMIT's data phase copies the
       working set after the write's data phase
   * - threshold write in the transfer just after COMMIT, or while ``COMMIT_PENDING`` is 1
     - changes only the working set, until the next COMMIT
   * - COMMIT write while ``COMMIT_PENDING`` is 1, also during a re-request or after ``hresetn``
     - ERROR, no state change
   * - read in the transfer after a write to the same register
     - returns the register's value after that write (for STATUS, the
       flags after the clearing write)
   * - COMMIT write in the transfer right after another COMMIT write that
       got OKAY
     - ERROR, no state change, and a STATUS read there shows
       ``COMMIT_PENDING`` and ``COMMITTED`` at 1
   * - commit whose request crosses while the stripe's ``in_sos`` is in
       capture
     - applies to that stripe or to the next one, and every block of a
       stripe uses one set
   * - write of 1 to ``FRAME_ERROR`` in the cycle in which a new framing error arrives
     - the flag stays set
   * - commit copied before a stripe's ``in_sos`` is taken
     - applies to that stripe
   * - commit copied after a stripe's ``in_sos`` is taken
     - applies to the next stripe
   * - blocks of the previous stripe still in the pipeline when a new set is
       applied
     - graded with the old set, the old offset limits included, because
       every field that a block uses is registered at stage 17 from the
       active set of its own stripe (see the ABRAXAS-AQ block specification,
       section Latency and throughput)
   * - ``in_sos`` in mid-row
     - ``FRAME_ERROR`` is set, a new stripe starts, and the completed blocks of the old stripe are still delivered
   * - ``rst_n`` during a stripe
     - results in flight are lost, and a beat with ``in_sos`` in the first cycle after release is taken
   * - ``rst_n`` during a commit handshake, with ``COMMITTED`` at 1
     - the core ends with the committed set, copied again on the same request or on the re-request
   * - COMMIT write while ``rst_n`` is low
     - stays pending until the core has left reset and copied it
   * - AHB transfer while ``rst_n`` is low
     - taken as usual with zero wait states
   * - beat while ``hresetn`` is low
     - taken as usual and graded with the active set
   * - ``hresetn`` during a read or a write
     - the transfer is dropped, and the next address phase after release is taken
   * - ``hresetn`` during a commit handshake
     - the core holds the new set or the previous one
   * - both resets
     - both sets of effects, asserted and released in either order while they overlap

A commit that reaches the core close to an ``in_sos`` can be copied before or
after that ``in_sos`` is taken, and software cannot tell in advance which. If
a stripe must use a given set, wait until ``COMMIT_PENDING`` reads 0 before
its first beat is sent.

The 1.25 GHz grade
------------------

This section is new in release 1.2. The 1.25 GHz grade runs ``clk`` at
800 ps (1.25 GHz) in place of 889 ps, and ``hclk`` stays at 2.5 ns. It has
release 1.1's ports, pins, register map and reset values, and it gives the
same results in the same cycles. Every rule of this guide that is stated in
``clk`` or ``hclk`` cycles therefore holds unchanged, and only the time that a
count of ``clk`` cycles takes changes, together with the number of ``clk``
cycles in one ``hclk`` cycle. That number sets the outcomes in the table
below and the window in which a core reset can lose a framing error (see Core
reset).

The port table under Ports stays release 1.1's, 400 ps input on ``in_*`` and
445 ps output on ``out_*``, because these budgets are time spent outside the
block in the front end and in the wire to rate control, which a faster clock
does not shorten. The ``rst_n`` budget is half the core period and falls to
400 ps. In the shift mode both clocks still run at 5 ns.

The times below follow from the cycle counts of this guide and of the
ABRAXAS-AQ block specification for a simulation without delays. In silicon
each two-flop synchronizer can take a level one edge later. A read is counted
at the end of its address phase, when ``hrdata`` is loaded.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Outcome
     - Release 1.1
     - 1.25 GHz grade
   * - core clock period
     - 889 ps (1.125 GHz)
     - 800 ps (1.25 GHz)
   * - luma rate at one beat a cycle
     - 4.5 Gsample/s
     - 5.0 Gsample/s
   * - ``clk`` cycles in one ``hclk`` cycle
     - 2.81
     - 3.125
   * - ``rst_n`` budget, half the core period
     - 444.5 ps
     - 400 ps
   * - latency, 18 ``clk`` cycles from the completing beat to its result
     - 16.0 ns
     - 14.4 ns
   * - shortest spacing of two results, 4 ``clk`` cycles
     - 3.56 ns
     - 3.2 ns
   * - shortest time in which RESULTS wraps, 2^16 results 4 cycles apart
     - 233.0 us
     - 209.7 us
   * - minimum length of ``rst_n``, 16 ``clk`` cycles
     - 14.2 ns
     - 12.8 ns
   * - ``out_valid`` and ``out_result`` at 0 and the not-configured level
       set, 2 ``clk`` edges after the first edge that samples ``rst_n`` low
     - 1.78 ns
     - 1.6 ns
   * - root gate hold of 32 ``clk`` cycles, and the gated clock closed from
       the 33rd edge after the last wake condition
     - 28.4 ns, closed after 29.3 ns
     - 25.6 ns, closed after 26.4 ns
   * - commit copy at edge ``A+2`` (gate open), after the COMMIT write lands
     - 1.78 to 2.67 ns
     - 1.6 to 2.4 ns
   * - commit copy at edge ``A+3`` (gate closed), after the COMMIT write lands
     - 2.67 to 3.56 ns
     - 2.4 to 3.2 ns
   * - first read that returns ``COMMIT_PENDING`` at 0, in ``hclk`` cycles
       after the COMMIT write lands, with no start mark in flight (gate open,
       gate closed)
     - 6 or 7, 7 or 8 (15 to 20 ns)
     - 6, 6 or 7 (15 to 17.5 ns)
   * - ``ack_sync`` at 0 after ``hresetn`` drops ``req``, within the minimum
       length of 4 ``hclk`` cycles (10 ns)
     - by the 3rd ``hclk`` edge (7.5 ns)
     - by the 2nd ``hclk`` edge (5 ns)
   * - framing error request, 3 ``clk`` edges after the edge that samples
       the mid-row ``in_sos`` beat (``FRAME_ERROR`` then reads 1 within
       3 ``hclk`` cycles in both)
     - 2.67 ns
     - 2.4 ns
   * - framing error crossing, from the request until the fabric's
       synchronized request falls (a fabric reset released in this time can
       see ``FRAME_ERROR`` set again)
     - 7.5 to 12.1 ns
     - 7.5 to 10.0 ns
   * - age of the count that a read of RESULTS or STRIPES returns,
       3 ``hclk`` cycles (7.5 ns)
     - 8.4 ``clk`` cycles
     - 9.4 ``clk`` cycles

Software written for release 1.1 runs on the grade unchanged. A commit ends no
later than in release 1.1, so a driver that polls ``COMMIT_PENDING`` needs no
change. RESULTS wraps sooner at full rate, and a driver that counts results
from the difference of two reads must read it at least every 209 us. The
Gray-coded counts stay consistent, because every path between the clocks is
bounded to one core period, now 800 ps. A count changes one bit a core cycle
at most, and the fabric side takes no code that two successive samples do not
agree on, so the many bits that a core reset clears are never read mixed.
RESULTS steps every 3.2 ns at most here, and a read of it at full rate is at
most eleven ``hclk`` cycles old. ``in_sos`` on every third beat comes 2.4 ns
apart, 0.1 ns short of an ``hclk`` cycle, which the skew among the code's
bits can take up, so a read during such a run can return a count from within
it.

L2, two lanes
-------------

This section is new in release 1.3. L2 is release 1.1 with a luma port of two
samples, and it is delivered as the top module ``abraxas_aq_l2``. It takes one
beat every ``clk`` cycle, two samples a cycle or 2.25 Gsample/s at
1.125 GHz, which carries 8K luma at 60 frames/s with the last stripe padded.
A beat carries two horizontally adjacent 16-bit samples, the leftmost in
``in_data[15:0]`` and the rightmost in ``in_data[31:16]``, so a row of a stripe
is 512 beats and beat ``k`` of row ``n`` carries ``x[n][2k]`` and
``x[n][2k+1]``. Block ``(b, c)`` completes at beat ``8c+7`` of row ``16b+15``.

Everything else at the ports is release 1.1's: the other ports and their
budgets, the clocks and modes, the register map and reset values, the commit,
the resets and their minimum lengths, the result format and order, and the
outcomes where requests meet. An ``in_sos`` at any beat other than beat 0 of
a row sets ``STATUS.FRAME_ERROR``, as in release 1.1. L2 is not a drop-in for
release 1.1, because its luma port is half as wide and its die is smaller.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Outcome
     - Release 1.1
     - L2
   * - top module
     - ``abraxas_aq``
     - ``abraxas_aq_l2``
   * - ``in_data``
     - 64 bits, four samples
     - 32 bits, two samples
   * - beats in a row of a stripe
     - 256
     - 512
   * - completing beat of block ``(b, c)``, in row ``16b+15``
     - ``4c+3``
     - ``8c+7``
   * - throughput at one beat a cycle
     - 4 samples a cycle, 4.5 Gsample/s
     - 2 samples a cycle, 2.25 Gsample/s
   * - latency, from the completing beat to its result
     - 18 ``clk`` cycles (16.0 ns), constant
     - 18 ``clk`` cycles (16.0 ns), constant
   * - shortest spacing of two results
     - 4 ``clk`` cycles (3.56 ns)
     - 8 ``clk`` cycles (7.11 ns)
   * - shortest time in which RESULTS wraps, 2^16 results at that spacing
     - 233.0 us
     - 466.1 us
   * - oldest count that a read of RESULTS returns at full rate
     - 8 ``hclk`` cycles
     - 5 ``hclk`` cycles

The latency is counted as under Results, and it is the same whatever the gaps
in the stream and whether the root clock gate was closed. A driver written
for release 1.1 runs on L2 unchanged, since the registers and the commit are
the same. A receiver that counts results from the stripe start still counts
64 to a block row.

L2 with ECO 2
-------------

This section is new in release 1.4. ECO 2 changes one rule of L2's decision
and nothing else at the ports. Under the release's rule a block with
``K < COH_TH`` and ``Q < ACORR_TH`` is graded grain whenever its floor is at
or above ``FLOOR_LO``. With ECO 2 it is graded grain only while its floor is
also below ``FLOOR_HI``, and from ``FLOOR_HI`` on it is busy:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Class
     - Release 1.1 and L2
     - L2 with ECO 2
   * - 0, flat
     - ``F < FLOOR_LO``
     - ``F < FLOOR_LO``
   * - 1, grain
     - otherwise, if ``K < COH_TH`` and ``Q < ACORR_TH``
     - otherwise, if ``F < FLOOR_HI``, ``K < COH_TH`` and ``Q < ACORR_TH``
   * - 2, texture
     - otherwise, if ``F < FLOOR_HI``
     - otherwise, if ``F < FLOOR_HI``
   * - 3, busy
     - otherwise
     - otherwise

A block that moves from grain to busy carries class 3 in ``out_result[25:24]``
and the busy offset, which is ``QP_BUSY`` raised with the floor and then held
within OFFSET_LIMIT. Its floor and coherence fields are unchanged. Where you
set ``FLOOR_HI`` at or below ``FLOOR_LO``, every block below ``FLOOR_LO`` is
still flat. The ports, the register map and reset values, the commit, the
latency of 18 ``clk`` cycles, the throughput and the result format are L2's,
so a driver written for L2 runs unchanged. No register setting restores the
release's grading of noise-like detail on busy areas, because the rule has no
switch.
