ECO after routing
=================

The routed layout is repaired in a stage of its own between the router and
the final views. The router's database is kept as ``5_router.odb``, and
``flow/eco.tcl`` reads that copy, extracts it with the platform's RC rules and
the technology's cut resistances, and times it with the functional
constraints at the slow and the fast corner, the parasitics read for each
corner. Where an end misses its margin, or a pin breaks a slew or capacitance
limit, the fillers are removed, the design is repaired, every cell that kept
its master is locked through legalization, and the wires come off each net
whose pins changed or whose cells are new, resized or moved. Only those nets
are routed again. The fillers then go back, and the router's checker must find
no marker in the filled layout, or the stage stops. The result is written as
``5_route.odb``, from which the final views, the SPEF and the GDS are made. A
layout that meets every margin is copied unchanged. Each run records its
slacks, limit faults, changed cells and rerouted nets in ``eco.rpt`` among the
layout's reports.

Since the ECO reads the kept copy, a change to ``flow/eco.tcl`` alone reruns
the ECO and the final views, in about 30 s, and leaves the router's result as
it is.

Margins
-------

The constraints already hold sign-off's margins (the clock uncertainties and
the 5% derates), and sign-off passes any slack of 0 or more. The ECO keeps in
hand only what covers the gap between its own timing and sign-off's. That gap
was measured on the flow's layout, end by end, against sign-off's timing of
the same layout.

================================== ============ ============ =============
Figure                             ECO          Sign-off     ECO less
                                                             sign-off
================================== ============ ============ =============
Setup, slow, worst                 +13.46 ps    +19.85 ps    -6.39 ps
Setup, slow, 42 ends under 40 ps                             -11.8 to -3.3
Setup, fast, worst                 +254.63 ps   +256.63 ps   -2.00 ps
Hold, fast, worst                  +13.67 ps    +13.21 ps    +0.46 ps
Hold, fast, 1,051 ends under 20 ps                           -1.0 to +2.2
Hold, slow, worst                  +30.45 ps    +28.95 ps    +1.50 ps
Worst slew (limit 320 ps)          198.6 ps     196.1 ps     +2.5 ps
Worst load (limit 23.04 fF)        11.24 fF     10.75 fF     +0.49 fF
================================== ============ ============ =============

The ECO reads hold at most 2.2 ps better than sign-off at the ends near the
limit, so hold is repaired to 3 ps. Setup, slews and loads read worse in the
ECO than in sign-off, so they are repaired to the limit itself. The margins
are ``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN`` and ``ECO_LIMIT_MARGIN`` in the
flow settings.

Run on the flow's layout
------------------------

The stage was run in ``build/flow_eco`` from the committed sources with this
change, which rebuild the flow's layout exactly (the final DEF is identical
to that of ``build/flow``). Nothing misses its margin there, so nothing was
changed:

::

    Margins: setup 0 ps, hold 3 ps, slew and capacitance 0% of each limit

    Before
      corner   setup_ps    hold_ps setup_tns_ps setup_ends  hold_ends
      slow        13.46      30.45         0.00          0          0
      fast       254.63      13.67         0.00          0          0
      slew violations 0, least slew slack 37.9% of its limit
      capacitance violations 0, least capacitance slack 50.8% of its limit
      fanout violations 0

    Nothing to change: every corner meets its margins, so the router's database is kept as it is
    Router violations: 0

Sign-off's slack, electrical and routing checks on the result:

::

    PASS  electrical   13 of 13 items passed, 283 s
    PASS  slack        36 of 36 items passed, 284 s
    PASS  routing      6 of 6 items passed, 314 s
    figures: wire_length_um=2.1138e+05 period_ns=0.889 setup_slack_ns=0.019851 hold_slack_ns=0.013212

Repair path
-----------

The repair was run once on the same layout with margins of 16 ps for setup
and 15 ps for hold, given on make's command line, which left 2 setup ends and
25 hold ends short. It swapped four full adders from LVT to SLVT
(``_37634_``, ``_42649_``, ``_42654_``, ``_44151_``), added 26 hold buffers
(``hold5410`` to ``hold5435``, BUFx2_ASAP7_75t_R) and sized one of them up to
BUFx4. Legalization moved no cell. It rerouted 74 nets, on which the router
found 2 M2 spacing markers in its first pass and none after the second.

================== ========== ========== ========== ==========
Figure             ECO,       ECO,       Sign-off,  Sign-off,
                   before     after      before     after
================== ========== ========== ========== ==========
Setup, slow        +13.46 ps  +20.95 ps  +19.85 ps  +25.37 ps
Setup, fast        +254.63 ps +254.63 ps +256.63 ps +256.59 ps
Hold, fast         +13.67 ps  +15.05 ps  +13.21 ps  +14.25 ps
Hold, slow         +30.45 ps  +33.03 ps  +28.95 ps  +31.72 ps
Hold, typical                            +19.41 ps  +21.46 ps
Router violations  0          0          0          0
================== ========== ========== ========== ==========

Sign-off moved with the ECO, by 5.5 ps of setup and 1.0 ps of hold where the
ECO expected 7.5 and 1.4, and passed its slack, electrical and routing checks
on the repaired layout. The ECO's closing extraction agreed with the repair's
own estimate within 0.1 ps.

The router check was seen to fail once. On a copy of the router's database
with an M3 blockage drawn over routed wires, the stage reported 41 router
violations, stopped with FLW-0963 and wrote no database. A cell moved off its
wires stops it earlier, at extraction, on the open nets.

Left unchecked
--------------

- The ECO times the functional mode only. Sign-off's shift mode has the same
  worst hold here (+13.2 ps at the fast corner), on the same scan paths.
- The typical corner is not loaded. It lies between the two that are.
- No layout has had a slew or capacitance fault, so the limit repair has
  never run.
- The router has not stopped on a pin without access (DRT-1231) in an ECO
  here, so the stage has no recovery for it.
- ASAP7 has no antenna rules, so no antenna repair follows the reroute.
