Cell count by unit
==================

ABRAXAS-AQ was synthesized at four lanes from the RTL in ``rtl/`` with the
functional constraints, at the slow corner, with LVT, RVT and SLVT cells. The
flow's own synthesis is flat, so its cells carry no unit. To count by unit, a
second synthesis of the same RTL, with the same libraries, constraints and
register policy, kept every module as a level of its own. Keeping the levels
stops optimization across module ports, so that run has more cells than the
flat one. The counts below exclude the nine SRAM macros.

Totals
------

===================================== ======== =========
Netlist                               Cells    Registers
===================================== ======== =========
Plan estimate, synthesized            44,500
Flat synthesis (the flow's netlist)   28,625   5,948
Synthesis with the hierarchy kept     39,480   5,938
Placed, after repair and scan         30,090   5,948
===================================== ======== =========

The placed count is taken from ``3_place.odb`` and leaves out the 2,812 tap
cells. It includes 854 clock gates, 791 buffers and 7,602 inverters. The plan
expected about 50,000 placed cells, so the design comes to 60% of that. The
flat synthesis area is 4,127 um2 of cells and 7,687 um2 of macros, and with
scan flops and taps the floorplan came to 174.4 x 134.2 um at 54%.

By unit
-------

Each unit is matched to the plan's sizing list. The window and control unit
holds capture, the row and half schedules, the counters, the window and the
bundle register. Filters and operands hold the decimator and both operand
stages. Log2 is the five log2 instances inside rank and decision.

============================ ========= ============= =========
Unit                         Estimate  Kept levels   Registers
============================ ========= ============= =========
window and control           3,000     4,729         1,273
filters and operands         6,000     5,321         452
multipliers                  12,000    12,882        1,600
lane sums and accumulators   7,000     7,630         1,030
log2                         2,000     1,207         221
rank                         4,000     3,950         533
decision                     1,500     1,912         293
other pipeline registers     6,000     373           115
registers and crossings      2,500     1,430         413
gates and resets             500       46            8
total                        44,500    39,480        5,938
============================ ========= ============= =========

The multipliers, accumulators and rank units come close to the estimate. The
window and control unit is about 60% over it and holds 1,273 registers, a
fifth of the design's. The plan's 6,000 cells of other pipeline registers are
held inside the units that own the stages, so that line is nearly empty. The
flat netlist is 28% smaller than the one with kept levels, since its
optimization crosses the module ports.
