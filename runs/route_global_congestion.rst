Global routing across the west macro columns
============================================

Every run's global route ended with a few gcell edges over the adjusted
capacity and none over the real track count, and detailed routing then
finished with no violation. In run 5 the router's congestion report put 30 of
the 34 edges on M6, over the east column of the west macro group, between 35
and 55 um in both x and y. That is where the front end's outputs cross the
column to the multipliers and where the row and half buffers' stacked macros
leave a 2.5 um gap at mid-height. Above their M1 to M4 obstructions, M6 is the
only horizontal layer that can carry the crossing, since M8 holds the SRAM
straps.

Two changes were tried on run 5's clock tree database in ``build/phys_grt``
before any was put into the flow:

================================================= =========== =============== ==============
Global routing setting                            Edges over  Tracks over     Tightest gcell
================================================= =========== =============== ==============
Platform adjustment, 0.25 on every layer          16          16              97%
Region adjustment 0 on M5 to M7 over each macro   88          171             89%
M6 adjustment 0.15                                3           3               104%
M6 adjustment 0.10                                0           0               117%
================================================= =========== =============== ==============

A region adjustment is taken off the capacity that the layer adjustment
leaves, so it can only cut capacity, and the overflow grew. A lower M6
adjustment removes the overflow only on paper. The tightest gcell then asks
more than detailed routing can fill, so the congestion is moved, not cured.
The flow keeps the platform's adjustment, with which detailed routing is
clean. A lasting cure belongs to the floorplan (a wider gap between the
stacked macros at mid-height, or fewer nets across the column), and was not
tried.

The first row differs from run 5's own 30 edges since this session routed
the database without the flow's timing repair between the passes.
