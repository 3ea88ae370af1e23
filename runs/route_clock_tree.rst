Clock tree of the first layout pass
===================================

Before this pass, the stock tree on the placed design had 315 to 336 ps of
latency on clk, with the root clock gate where placement had left it, at
(99.6, 42.7) um in the middle of the die, about 120 um of wire from the clk
pin. The first layout pass changed three things, all in run 1 and kept in
every later run:

- The root gate is moved before the tree is built into the first row east of
  the west macro column, level with the clk pin, at (22.0, 64.3) um. The
  free-running branch and the gated tree then leave the pin together.
- Clock wires are priced on M5, and the tree is built with BUFx12 cells only.
- The functional SDC is read again once the tree stands, and setup and hold
  are repaired against the propagated clocks, with 15 ps of hold margin.

The tree builder balances the free-running branch against the gated tree, so
the capture registers, the reset registers and the wake controller are
clocked with the rest of the core. This keeps the ports' registers within
sign-off's port skew limit (44 ps, 5% of the period), since the luma inputs
land on the free-running capture stage and the results leave from the gated
output register.

Clock arrivals in the flow's run, at the slow corner with the extracted
parasitics:

============================================== ============
Clock pin                                      Arrival, ps
============================================== ============
Root gate ``u_clock_gate.u_cell``              61.6
Wake controller ``u_wake.gate_enable``         267.5
Capture stage 1 ``u_front.u_capture``          274.8
All registers of both clocks, mean             264.7
SRAMs fed above a leaf (BS, SE, row buffer 0)  210 to 220
SRAMs fed from a leaf (PE, row 2, half 1)      281 to 305
============================================== ============

The tree builder's own estimate gave 267 to 284 ps of latency and 17 ps of
skew on clk, against 315 to 336 ps for the stock tree. Sign-off measured 29 to
34 ps of skew and a port skew of 10 to 14 ps in the runs that it judged. The
SRAMs' spread of about 95 ps comes from the level at which each SRAM's buffer
is fed, and every path through them meets setup and hold.
