SRAM clocks on the register tree
================================

The clock tree builder puts the nine SRAMs on a macro tree of their own, so
their clock pins are taken off the gated clock before the tree is built and
hung on the register tree afterwards (``flow/cts_prepare.tcl`` and
``flow/cts.tcl``). Four runs were needed to find a way of hanging them that
keeps the netlist's function, the clock slew at the registers and the hold
repair in bounds. Each run went from the same placement to a routed GDS.

Run 1: the nearest leaf, behind any clock gate
----------------------------------------------

The first run, in ``build/flow``, gave each SRAM the leaf net whose driver lay
nearest its clock pin, searching the whole tree below the root gate, fine-grain
clock gates included. The full sign-off failed on the function:

::

    FAIL  equiv   fail macros: 9 of 1054 macro inputs differ from the synthesised netlist:
                  u_se_sram.u_macro/clk, u_row_sram3.u_macro/clk, u_row_sram2.u_macro/clk, ...
    FAIL  gatesim fail final/test=workload,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL
                  3493970 ns: stripe 1 block (0,0): expected 2e7907c5 ..., actual fdbc524c ...

A leaf behind a fine-grain gate is clocked only while that gate's enable is
high, so each SRAM missed the reads and writes of the cycles in which its
gate was closed. The power and drop checks failed with it, since their
workload runs on the final netlist. Setup and hold had passed (+17.0 ps and
+12.5 ps). The ``rtl`` check's 2,804 unproved registers did not come from the
SRAM clocks, since the same count stood in every later run.

The fix was to walk only the root gate's own buffer tree, stopping at every
fine-grain gate, so that each SRAM sees the root gate's clock unchanged.

Runs 2 and 3: the nearest leaf of the root gate's tree
------------------------------------------------------

With the search confined to the root gate's buffer tree, ``equiv`` passed in
run 2, but the leaves that drive registers directly lie far from some SRAMs.
Four SRAMs shared one leaf in run 2 and six in run 3, and the longest wires
ran 80 to 83 um. The leaf's own registers lost their clock edge:

::

    FAIL  clocks  fail slew/func/TT: 114.08 ps (at most 60), u_front.u_half_schedule.half_we[1]$_SDFF_PP0_/CLK;
                  12 of 5948 pins over                                                          (run 2)
    FAIL  clocks  fail slew/func/TT: 169.04 ps (at most 60), u_front.u_half_schedule.half_we[1]$_SDFF_PP0_/CLK;
                  14 of 5948 pins over                                                          (run 3)

The long wires also clocked the SRAMs late, which left their inputs short of
hold. Before repair the worst hold slack after the tree was -103 ps in run 2
and -128 ps in run 3, and the flow added over 5,500 hold buffers in each.

Runs 4 and 5: a buffer for each SRAM
------------------------------------

Run 4 measured the distance to any pin of a leaf, not only to its driver, and
let leaves that feed clock gates count. Every SRAM but two then found a leaf
within 16 um. Run 5 went on to give each SRAM a clock buffer of its own, of
the leaf buffer's size, placed 4 um off the macro's pin face and fed from the
net one level above the chosen leaf. No leaf then carries a macro's wire, and
each SRAM is clocked at about the time of its registers, a little ahead where
the leaf feeds clock gates.

========================== ======= ======= ======= ======= =======
Figure                     Run 1   Run 2   Run 3   Run 4   Run 5
========================== ======= ======= ======= ======= =======
Longest leaf wire, um      47      83      80      44      none
Hold before repair, ps     -41     -103    -128    -97     -44
Hold buffers added         3,051   5,600   6,200   2,790   1,798
Clock slew at TT, ps       36.9    114.1   169.0   not run 30.7
Setup slack, SS, ps        +17.0   +17.9   +15.7   not run +25.9
Hold slack, FF, ps         +12.5   +9.6    +11.8   not run +12.2
``equiv``                  fail    pass    pass    not run pass
``clocks``                 pass    fail    fail    not run pass
========================== ======= ======= ======= ======= =======

The slacks are sign-off's, in the functional mode. The longest leaf wire is
the distance from an SRAM's clock pin to the nearest pin of the leaf that
feeds it; in run 5 no leaf feeds an SRAM. Run 4 was routed but not signed
off, since run 5 followed it at once. The flow's run in ``build/flow`` adds one
rule to run 5, that an SRAM's own buffer is never taken as the nearest leaf
pin of another SRAM, and it gave the same figures within 6 ps (see the run
table).
