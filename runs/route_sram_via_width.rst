Power vias over the SRAMs
=========================

The full sign-off of run 1 found one rule of the KLayout deck broken over the
SRAMs, a rule that stock blocks do not break:

::

    FAIL  drc  fail rule/M7.W.2: 67 of 'Max. horizontal width of M7 : 640nm' at (39.16, 43.68) in abraxas_aq,
               (39.16, 44.45) in abraxas_aq, (39.16, 45.22) in abraxas_aq and 64 more; stock blocks have none

Every marker lay inside a macro's outline, at the crossings of the M9 straps
with the SRAMs' M4 supply pins, in rows 0.77 um apart. The SRAM grid joined
M4 to M9 with via stacks as wide as the strap (1.6 um), so each stack left an
M7 pad about 1.5 um wide, where the deck allows 0.64 um on that vertical
layer. The rows' own stacks were already limited to two columns of cuts and
were clean.

The fix in ``flow/pdn.tcl`` gives the SRAM grid's M4 to M9 connection the same
limit of two columns of cuts. The pads then measure about 0.2 um across.

================================== ========= ========= =========
Figure                             Run 1     Run 3     Flow run
================================== ========= ========= =========
M7.W.2 markers                     67        0         0
Other judged rules broken          0         0         0
Router violations                  0         0         0
Static drop on VSS                 not run   2.24%     1.95%
================================== ========= ========= =========

The drop check did not run in run 1, whose workload failed on the final
netlist. In run 3 the worst point lay in the channel between the west macro
columns, among the hold buffers that run's late SRAM clocks had called for,
and that point is clean in the flow's run. There the worst point is PE itself
(13.6 mV against the 14 mV limit). Fewer cuts now join each SRAM pin to its
strap, so the SRAMs' own drop has little room left.

The deck ran on 51 of the die's 252 windows in runs 1 and 3, as sign-off
picks them, so a marker in a window that was not drawn stays unseen.
