Closure of the listed weaknesses
================================

The layout signed off at ``423218c`` passed with weaknesses that the README
listed. Each was fixed at its cause, and the whole sign-off was run again on
the rebuilt layout. Figures before come from the sign-off of ``423218c``, and
figures after from ``make signoff SIGNOFF_FLAGS=--record`` at ``2d52b9f``,
which wrote ``runs/signoff.csv``. The layout was rebuilt from synthesis for
that run, because synthesis, one RTL module and the grid changed.

Register names and the rtl check
--------------------------------

The rtl check pairs registers by name. Synthesis named the bits of unpacked
arrays by element (``u_back.beat_number[1][0]``) and joined rows of the
accumulator's segment array into wider words, where the check reads
``u_back.beat_number[62]`` and eight 25-bit words. The back end's registers
and the registered SRAM ports were listed under ``[[retimed]]``, although
nothing was retimed. Synthesis now reads the RTL with slang's naming of array
bits and leaves out the rewrites that are hardest to prove, and the segment
array is a packed vector in the RTL, whose elements are read back as signed
where they are extended. A trial with the naming alone still left 57
registers and 32 BS write-data inputs unpaired, all in the segment array,
which the packed vector fixed. The ``[[retimed]]`` entry is gone. One crossing
entry now names the error synchronizer's second stage by its output register
(``u_regs.u_error.u_req_sync.data_out``), the name that synthesis now gives
it.

Every register now pairs by name. The check's proof leaves the next states
of 759 registers and 65 SRAM inputs undecided, and these rest on its 64
random runs of 20,000 cycles with no difference. They are the partial
products of the cross-scale and lag multipliers (586), the lane sums (107),
the decimator's held pairs (31), the filtered full-resolution operands (18),
the decision's held slope (9), the operand bundle (4), the AHB read data (4),
the write data of the two half-resolution buffers (64) and one BS write-data
input. The equivalence step of
``make ci`` proves the placed netlist equal to the RTL with registers free in
25 s.

Root clock gate
---------------

Mutant 97 (``u_wake.holding`` stuck at 1) kept the root gate open and
survived, because nothing checked the gate. The block specification now
gives the rule (section Root clock gate), and the testbench times a commit
copy against the gate in the idle, commit, core_reset and both_resets runs
(runs/mutants.rst). The mutant is caught in run idle.

Idle power limit
----------------

The idle power check had been seen to fail only on a netlist that fails the
bench. Its new bad input keeps the stream running through both idle windows,
and the check fails on the limit at 94.2% of load in both. A copy with every
clock gate held open fails the bench first, because synthesis removed the
hold muxes behind the gates. The root gate test stays a listed miss at 13.2%.

ECO stage
---------

The flow had no stage after routing. The ECO stage now reads the router's
database, extracts it, times it at the slow and fast corners, repairs what
misses its margins, reroutes only the touched nets and writes the database
that the final views, sign-off and the hand-off read (runs/eco.rst). On this
layout it found nothing to repair:

::

    ECO:   corner   setup_ps    hold_ps setup_tns_ps setup_ends  hold_ends
    ECO:   slow        15.57      31.20         0.00          0          0
    ECO:   fast       268.60      10.01         0.00          0          0
    ECO:   slew violations 0, least slew slack 36.6% of its limit
    ECO:   capacitance violations 0, least capacitance slack 51.6% of its limit
    ECO: Nothing to change: every corner meets its margins, so the router's database is kept as it is

Static drop
-----------

Over PE, three M8 straps of the SRAM grid carried no current and left half of
PE's M4 supply pins without a via stack. PE now has a macro grid of its own
without M8 straps, and every pin has a stack at both straps of its net
(runs/ir_drop.rst). The worst point on VSS has moved from PE to a clock
buffer in the west channel.

Figures
-------

=============================== ======================== ========================
Figure                          Before, ``423218c``      After, ``2d52b9f``
=============================== ======================== ========================
rtl check, retimed entries      5 patterns               none
rtl check, points on random     847 of 18,930            824 of 18,966
cycles
Mutants caught, all and control 28 of 30, 18 of 20       28 of 30, 19 of 20
Idle check failing on its limit never seen               94.2% with the stream
                                                         running
ECO stage                       none                     nothing to change
Static drop, VSS                1.95% (13.6 mV, PE)      1.16% (8.1 mV, west
                                                         channel)
Static drop, VDD                1.63% (11.4 mV, PE)      0.87% (6.1 mV, PE)
Setup, functional, SS           +19.9 ps                 +25.4 ps
Hold, functional, FF            +13.2 ps                 +9.0 ps
Synthesized cells               28,604                   28,100
Placed cells                    32,933                   33,112
Power at full rate              73.5 mW                  73.3 mW
=============================== ======================== ========================

The worst hold path is now ``scan_in[0]`` to a capture register's scan input
at FF, a port path under the half-period budget, where it was a result
register before. The ECO's hold margin of 3 ps leaves it alone.
