Static drop at PE
=================

The static drop check of the routed layout found its worst point on both
supplies at PE (``u_pe_sram``, the fakeram7_128x64 above SE at the east edge),
with 0.4 mV left on VSS:

::

    drop/VSS  1.9483 % (at most 2), 13.6 mV at u_pe_sram.u_macro (168.22, 61.536)
    drop/VDD  1.6281 % (at most 2), 11.4 mV at u_pe_sram.u_macro (168.22, 61.92)

Cause
-----

Sign-off feeds every M9 strap along its whole length, so the drop at an SRAM
lies entirely in its M4 supply pins and in the via stacks that join them to
M9. Over PE only 14 of the 28 VSS pins and 15 of the 28 VDD pins had stacks,
one at each of the two M9 straps of the net. The other pins lie within about
1 um of one of the three M8 straps that the SRAM grid lays across the 21.6 um
of PE, and the grid builds no stack there. Those M8 straps carried no current
at all, so each remaining stack took the current of two pins:

::

    M4,165.1600,54.2400,M5,165.1600,54.2400,3.060e-04      (VSS stack, A)
    M4,165.1600,54.2400,M4,168.2200,54.2400,3.060e-04      (M4 pin, from the macro's centre)
    M8,164.4190,66.2350,M8,164.8750,66.2350,0.000e+00      (M8 strap over PE)

A stack has two cuts on V4 and on V6 to V8 and a single cut on V5, about
29 ohm at the kit's via resistances, which accounts for 8.9 mV of the 13.6 mV.
The other 4.7 mV lies in the 96 nm wide M4 pin between the macro's centre,
where the check draws the macro's current, and the stack 3 um away.

Fix
---

``flow/pdn.tcl`` gives PE a macro grid of its own, with the same M4 to M9
connection of two columns of cuts and no M8 straps. Every pin of PE now has a
stack at both straps of its net, and each stack carries half the current. The
grid of the other eight SRAMs is unchanged.

Both layouts below were built in ``build/flow_ir``. The second also took in
changes to synthesis, to one RTL module and the new ECO stage after routing,
so its cells and slack differ for reasons beyond the grid. Its worst hold path
runs from scan_in[0] and its worst setup path ends at SE, neither near PE.

==================================== ============== ==============
Figure                               Before         After
==================================== ============== ==============
Stacks over PE, VSS and VDD          28 and 30      56 and 56
Current of a VSS stack over PE       0.306 mA       0.153 mA
Drop at PE, VSS                      13.6 mV        6.82 mV
Drop at PE, VDD                      11.4 mV        6.11 mV
Worst drop, VSS                      1.9483 %       1.1556 %
Worst drop, VDD                      1.6281 %       0.87229 %
Router violations                    0              0
Judged DRC rules broken              0              0
Setup slack (SS) and hold slack (FF) not run        +25.4 and +9.0 ps
==================================== ============== ==============

The worst VSS point has moved off PE, to a clock buffer in the channel
between the west macro columns:

::

    drop/VDD  0.87229 % (at most 2), 6.11 mV at u_pe_sram.u_macro (168.22, 61.92)
    drop/VSS  1.1556 % (at most 2), 8.09 mV at clkbuf_leaf_10__06908_ (33.318, 82.62)

Margin for an ECO
-----------------

Buffers added beside PE share no resistance with its pins and stacks, because
the straps are fed along their length, so the 6.8 mV at PE stays where it is.
PE's own current could double before its drop reaches the 14 mV limit.

The buffers load the rows they stand in. Those rows end 3 um short of PE
(the macro halo), so the VSS strap at x = 158 um crosses none of them and each
VSS rail there is fed over 6.1 um from the strap at x = 150.8 um alone. Their
worst cell is now at 5.68 mV, at (156.28, 72.36). A load at the end of such a
rail sees its stack (46 ohm) and 6.1 um of M1 and M2 in parallel (28 ohm per
um), about 220 ohm. The layout's 1,927 hold buffers draw 0.26 uW on average,
0.57 uW at the 90th percentile and 2.6 uW at most. For 100 of them beside PE:

===================================================== ========= ============
Placement of 100 hold buffers                         Per rail  Added drop
===================================================== ========= ============
0.57 uW each, over the 40 VSS rails beside PE          2.0 uA    0.4 mV
0.57 uW each, at the ends of 10 rails                  8.1 uA    1.8 mV
2.6 uW each, at the ends of 10 rails                   37 uA     8.1 mV
===================================================== ========= ============

The first two cases leave at least 6.5 mV below the limit at the rows beside
PE. Only the third, which gives every buffer the largest power that any hold
buffer here draws, reaches 13.8 mV, so an ECO of that kind must be spread over
more rows.

Unchecked
---------

In four draws of the sign-off deck's 51 windows (the default and seeds 1 to
3) none lay east of x = 160 um, where PE stands, so the new stacks were not
seen by the judged deck. The flow's
KLayout deck, run on a clip of the GDS around PE (x from 157 um to the die
edge, y from 48 to 76 um) of both layouts, found over PE only rules that
sign-off takes as stock, the same ones before and after (M8.W.2, V7.M8.AUX.2
and V5.M6.AUX.2, which rose with the number of stacks). M7.W.2 was clean in
both. The runs of seeds 1 to 3 were stopped once their windows were known.
