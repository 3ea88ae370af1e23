ABRAXAS-AQ integration notes
============================

``abraxas_aq`` is a flat hard block in ASAP7 with nine SRAM macros inside.
The level above sees a 1.3:1 rectangle of 178.740 x 138.510 um with the
luma input on the west edge, the results on the east edge, and the AHB-Lite
and scan ports on the south edge. It has two asynchronous clocks, two synchronous resets and one supply
pair. The ports, the registers and the behaviour of each reset are specified
in the ABRAXAS-AQ interface guide, and the figures measured on the last
build are in the README.

Hand-off views
--------------

``make handoff`` builds the views and writes them to ``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 22 33 45

   * - View
     - File
     - Contents
   * - Layout
     - ``abraxas_aq.gds``
     - merged layout of the routed block
   * - Abstract
     - ``abraxas_aq.lef``
     - outline, pins, supply pins and obstructions
   * - Timing, slow
     - ``abraxas_aq_ss.lib``
     - SS corner, 0.63 V, 100 C
   * - Timing, fast
     - ``abraxas_aq_ff.lib``
     - FF corner, 0.77 V, 0 C
   * - Netlist
     - ``abraxas_aq.v``
     - routed gate-level netlist with the scan chains
   * - Parasitics
     - ``abraxas_aq.spef``
     - parasitics extracted from the routed block
   * - Constraints
     - ``abraxas_aq_func.sdc``, ``abraxas_aq_shift.sdc``
     - constraints of the block for the functional and the shift mode

The SRAMs are ASAP7 ``fakeram`` macros. The kit gives them a LEF and a single
Liberty view but no layout, so the GDS holds them as empty cells of the same
names. The chip layout must provide the memory layouts in their place.
Because both timing views use the same SRAM model, all figures on paths
through an SRAM are estimates.

Each timing model is written in a session of its own corner, from the
functional constraints without the port driving cells, which the model would
otherwise count into every arc. The models leave out the one-period bounds of
the paths between ``clk`` and ``hclk``, which have no port at either end, so
no arc of the model rests on them.

Clocks
------

``clk`` runs at 1.125 GHz (889 ps) and serves the pipeline and the SRAMs.
``hclk`` runs at 400 MHz (2.5 ns) and serves the AHB-Lite slave. The two are
asynchronous, and the block needs no phase or frequency relation between
them. All crossings are inside the block, through two-flop synchronizers,
Gray-coded counters and four-phase handshakes, so you do not need to balance
the two clocks against each other.

``clk`` enters a root clock gate at its pin, and the clock tree of the block
is built behind it. The gate closes 32 cycles after the core has no work left,
so the tree stops switching while the stream is idle. The insertion delay and
skew measured on the routed block are in the README, and the timing views
include the insertion delay in their arcs.

Resets
------

Both resets are active low and synchronous, and the block has no reset
synchronizer. You must release ``rst_n`` in step with ``clk`` and ``hresetn``
in step with ``hclk``, for example from the last flop of a reset synchronizer
on that clock at the level above, so that each meets its port budget. Keep
each clock running for the whole reset, and hold each reset for at least its
minimum length. The minimum lengths and the effect of each reset are in the
ABRAXAS-AQ interface guide, section Resets. The two resets need no relation to
each other, and either can be used alone.

Ports and pins
--------------

The port budgets are in the ABRAXAS-AQ interface guide, section Ports. They
are the delays outside the block, relative to the clock at the block pin.
All ports are timed with a ``BUFx4_ASAP7_75t_L`` driver and a load of 5 fF,
and with a minimum delay of 0 for hold. The luma budget assumes that the
front end is placed next to the west edge. The result budget leaves more time
outside the block because rate control is farther away.

============ =================================================================
Edge         Pins
============ =================================================================
west         ``in_valid``, ``in_sos``, ``in_data``, ``clk`` and ``rst_n`` at
             mid-height, with ``in_*`` and ``clk`` on M5 and M6
east         ``out_valid`` and ``out_result`` at mid-height
south        AHB-Lite pins at the middle, and the scan pins
============ =================================================================

Signals inside the block use M1 to M7. The exact pin positions and layers are
in the LEF.

Power
-----

The block has one supply net, ``VDD``, and one ground net, ``VSS``. Its grid
has rails on M1 and M2 under horizontal straps on M8 and vertical straps on
M9, joined by via stacks. The SRAMs' supply pins on M4 are joined by the same
stacks. You connect the level above to the ``VDD`` and ``VSS`` straps on M9,
which the LEF gives as the supply pins.

The block is analysed for a static drop of at most 2% on each rail, with each
SRAM taken as 2.5 mW at full rate. That figure is the drop inside the block,
from its M9 straps down to the cells. The drop of the level above, from the
chip supply to those straps, adds to it. The drop budget of the chip must
therefore be shared between the levels, with 2% counted as the share of the
block. The measured drop is in the README.

Scan
----

The block has nine scan chains of ASAP7 scan flops, stitched by placement.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Eight chains are on
``clk`` and one is on ``hclk``, no chain crosses between the clocks, and no
chain ends on the first stage of a synchronizer. To shift, hold ``scan_en``
and ``scan_mode`` at 1 and run both clocks at 200 MHz. ``scan_mode`` also
holds the test enable of all clock gates, so all flops are clocked during
shift. The netlist gives the order and length of each chain.

The RTL ties ``scan_out`` low because the chains are inserted after
synthesis. A chip-level simulation that uses the RTL therefore sees 0 on
``scan_out``, and only the netlist carries the chains.

Latency
-------

A result leaves a constant number of ``clk`` cycles after the beat that
completes its block. The figure, and the rule by which it is counted, are in
the ABRAXAS-AQ interface guide, section Results. The ABRAXAS-AQ block
specification limits it to 24 cycles at most. The testbench measures the
latency in each run, and the measured figures are in the README.

What you must guarantee
-----------------------

* ``rst_n`` and ``hresetn`` are released in step with their clocks, within
  their port budgets, after at least their minimum lengths with the clocks
  running.
* The receiver of ``out_valid`` and ``out_result`` takes a result in every
  cycle in which ``out_valid`` is high. The block expects no back-pressure
  and has no ready input.
* The source of the luma stream sends beats in the format of the ABRAXAS-AQ
  interface guide, section Luma stream, with ``in_sos`` on the first beat of
  each stripe and 256 beats to a row.
* Software sends only word transfers to the block, and waits for
  ``COMMIT_PENDING`` to read 0 before it commits again.
* ``scan_en`` and ``scan_mode`` are held at 0 in the functional mode.
