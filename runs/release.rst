Release 1.0
===========

Release 1.0 is commit ``1249521``. It was cloned into an empty folder with
no ``build/`` and no link, beside a copy of the lock folder that the lock
check compares, and built there with::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

The run synthesized the RTL, built the layout to GDS through the ECO stage,
ran the whole sign-off with the release bars, wrote the hand-off views and ran
the project's own checks. It took 43 minutes on 8 threads.

Layout and ECO
--------------

The rebuilt layout is the one signed off at ``2d52b9f``: the ECO stage read
the same slacks, and every figure of the sign-off equals the one in
``runs/signoff.csv``.

::

    ECO:   corner   setup_ps    hold_ps setup_tns_ps setup_ends  hold_ends
    ECO:   slow        15.57      31.20         0.00          0          0
    ECO:   fast       268.60      10.01         0.00          0          0
    ECO: Nothing to change: every corner meets its margins, so the router's database is kept as it is

Sign-off
--------

``signoff run signoff/abraxas_aq.toml -j 8 --release`` printed, with its
notes left out:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 41 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  structure    7 of 7 items passed, 65 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  crossings    9 of 9 items passed, 143 s
    PASS  equiv        6 of 6 items passed, 191 s
    PASS  parasitics   3 of 3 items passed, 200 s
    PASS  electrical   13 of 13 items passed, 201 s
    PASS  slack        36 of 36 items passed, 204 s
    PASS  corners      11 of 11 items passed, 205 s
    PASS  lvs          7 of 7 items passed, 244 s
    PASS  coverage     3 of 3 items passed, 506 s
    PASS  macros       15 of 15 items passed, 718 s
    PASS  routing      6 of 6 items passed, 737 s
    PASS  bench        16 of 16 items passed, 742 s
    PASS  exceptions   3 of 3 items passed, 748 s
    PASS  clocks       16 of 16 items passed, 749 s
    PASS  constrained  19 of 19 items passed, 749 s
    PASS  sdc          23 of 23 items passed, 749 s
    PASS  power        4 of 4 items passed, 1010 s
    PASS  ir           2 of 2 items passed, 1227 s
    PASS  gatesim      24 of 24 items passed, 1244 s
    PASS  drc          3 of 3 items passed, 1276 s
    PASS  rtl          7 of 7 items passed, 1320 s
    PASS  mutants      2 of 2 items passed, 1331 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    figures: bench_load_start_ns=515.82 bench_load_end_ns=21910 bench_samples_per_cycle=4 bench_latency_cycles=18 bench_latency_spread_cycles=0 bench_idle_quiet_start_ns=7459.8 bench_idle_quiet_end_ns=10131 bench_idle_start_ns=13889 bench_idle_end_ns=16571 synth_cells=28100 die_area_um2=24757 core_area_um2=20753 cell_area_um2=5237.2 wire_length_um=2.1493e+05 power_mw=73.304 period_ns=0.889 setup_slack_ns=0.025366 hold_slack_ns=0.008992 timed_endpoints=27634 exceptions=12 excepted_endpoints=460 max_delays_ns=0.889 latency_spread_across_runs=0
    SIGNOFF PASS abraxas_aq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report's ``release`` field is true and no check was left out. The
``record`` check compared the run's 25 main figures with
``runs/signoff.csv`` and found all within 2%:

::

    synth_cells=28100 die_area_um2=24757 core_area_um2=20753 cell_area_um2=5237.2
    wire_length_um=2.1493e+05 power_mw=73.304 period_ns=0.889 setup_slack_ns=0.025366
    hold_slack_ns=0.008992 timed_endpoints=27634 bench_samples_per_cycle=4
    bench_latency_cycles=18 bench_latency_spread_cycles=0

Hand-off and own checks
-----------------------

::

    handoff lef: PASS: 218 pins on their sides and layers, equal to the layout's pin shapes and labels, every used metal obstructed
    handoff timing: PASS: 28 port group slacks, views within 2.81 ps of the block (limit 3 ps)
    idle power: PASS: both idle windows within 15% of the load window
    vt share: PASS: SLVT is 13.5% of cells, within 32%
    clock tree: clk insertion delay 182.8 to 270.9 ps, skew 88.1 ps (rising edges)
    clock tree: hclk insertion delay 85.7 to 103.8 ps, skew 18.1 ps (rising edges)
    scan shift: PASS: 9 chains of 710, 710, 711, 710, 710, 711, 710, 711, 265 flops
    reset x: PASS: 2 simulations with out_valid, hreadyout and hresp known after both resets
    duplication: PASS: nothing was duplicated, and the record is empty
    check-own: check-idle-power-root-gate-test failed
    15 passed, 1 failed

The one failure is the listed miss of signoff/pending: with the root clock
gate held open in the netlist, idle power is 13.2% of load, under the 15%
limit, so the idle check cannot tell a stuck root gate. The testbench's root
gate trials catch that fault instead (runs/mutants.rst). ``make signoff``
therefore ends with the exit status of ``make check-own``, 2.

Read-back of the views
----------------------

The hand-off views of the release, read back alone (abstract and one timing
model a session, with the plain SDC of that corner), against the routed block
with its SPEF and the same SDC, in ps:

============= ============= ============= ============= ============= ============= =============
Corner        Ports         Check         Sign-off form Block         Views         Views - block
============= ============= ============= ============= ============= ============= =============
SS            in_*          setup         +166.62       +166.62       +168.06       +1.44
SS            in_*          hold          +58.37        +58.37        +56.62        -1.75
SS            rst_n         setup         +105.46       +105.46       +106.56       +1.10
SS            rst_n         hold          +72.44        +72.44        +70.52        -1.92
SS            out_*         setup         +161.06       +144.93       +142.21       -2.72
SS            out_*         hold          +106.18       +90.04        +92.23        +2.19
SS            h*_in         setup         +679.83       +679.83       +680.37       +0.54
SS            h*_in         hold          +38.59        +38.60        +37.37        -1.23
SS            h*_out        setup         +974.43       +974.43       +972.80       -1.63
SS            h*_out        hold          +98.10        +98.10        +98.83        +0.73
SS            scan_in       setup         +178.42       +178.42       +180.65       +2.23
SS            scan_in       hold          +42.15        +42.15        +43.03        +0.88
SS            scan_out      setup         +187.76       +164.93       +162.12       -2.81
SS            scan_out      hold          +76.13        +59.99        +62.29        +2.30
FF            in_*          setup         +322.00       +322.00       +323.60       +1.60
FF            in_*          hold          +16.11        +16.11        +14.42        -1.69
FF            rst_n         setup         +268.84       +268.84       +270.25       +1.41
FF            rst_n         hold          +21.71        +21.71        +19.88        -1.83
FF            out_*         setup         +297.22       +288.89       +286.28       -2.61
FF            out_*         hold          +45.18        +36.85        +38.97        +2.12
FF            h*_in         setup         +923.62       +923.62       +924.61       +0.99
FF            h*_in         hold          +14.51        +14.51        +13.22        -1.29
FF            h*_out        setup         +1086.27      +1080.92      +1079.27      -1.65
FF            h*_out        hold          +41.30        +41.30        +42.41        +1.11
FF            scan_in       setup         +304.82       +304.82       +306.98       +2.16
FF            scan_in       hold          +10.66        +10.67        +11.19        +0.52
FF            scan_out      setup         +304.49       +292.59       +289.94       -2.65
FF            scan_out      hold          +31.79        +23.46        +25.67        +2.21
============= ============= ============= ============= ============= ============= =============

Not run
-------

The DRC deck ran on 51 of the die's 252 windows, as the sign-off samples it.
The timing models cover the functional mode only. Nothing else of the
sign-off or of ``make check-own`` was left out.


Release 1.1
===========

Release 1.1 is commit ``d622794``, tagged ``v1.1``. It was cloned into an
empty folder with no ``build/`` and no link, beside a copy of the lock folder
that the lock check compares, and built there with::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

The run synthesized release 1.0's RTL, built its layout to GDS through the
timing ECO stage, then made the patched copy, its synthesis and the patch
logic, ran ECO 1 on release 1.0's final database and its final views, signed
off both levels with the release bars, wrote release 1.1's hand-off views and
ran the project's own checks on the ECO's layout. It took 65 minutes on 8
threads. Both final DEFs are byte-equal to those of the working build, whose
sign-off wrote ``runs/signoff.csv``.

ECO
---

::

    ECO1: patch: fill cells kept 48492, given up to new cells 284
    ECO1: patch: nets rerouted 336, router violations 0
    ECO1: Cells added: 194 (61 registers, 2 clock gates, 131 logic, 0 repair buffers)
    ECO1:   slow   setup    59.91 ps, hold    34.69 ps over 79 pins
    ECO1:   fast   setup   420.11 ps, hold    11.32 ps over 79 pins

Sign-off of release 1.0
-----------------------

``signoff run signoff/abraxas_aq.toml -j 8 --release`` gave the figures of
the release 1.0 run above, and printed ``SIGNOFF PASS abraxas_aq: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults``, with ``record``
25 of 25 against ``runs/signoff.csv`` and the report's ``release`` field true.

Sign-off of release 1.1
-----------------------

``signoff run signoff/abraxas_aq_eco1.toml -j 8 --release`` printed, with its
notes left out:

::

    signoff 1.6d: abraxas_aq_eco1 (block, asap7); logs in build/signoff/abraxas_aq_eco1
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 51 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  size         2 of 2 items passed, 91 s
    PASS  structure    7 of 7 items passed, 103 s
    PASS  parasitics   3 of 3 items passed, 229 s
    PASS  electrical   13 of 13 items passed, 232 s
    PASS  frozen       5 of 5 items passed, 235 s
    PASS  slack        36 of 36 items passed, 239 s
    PASS  corners      11 of 11 items passed, 246 s
    PASS  design       14 of 14 items passed, 248 s
    PASS  equiv        6 of 6 items passed, 251 s
    PASS  crossings    9 of 9 items passed, 252 s
    PASS  macros       15 of 15 items passed, 303 s
    PASS  coverage     3 of 3 items passed, 361 s
    PASS  lvs          7 of 7 items passed, 392 s
    PASS  routing      6 of 6 items passed, 505 s
    PASS  exceptions   3 of 3 items passed, 555 s
    PASS  constrained  19 of 19 items passed, 556 s
    PASS  clocks       16 of 16 items passed, 556 s
    PASS  sdc          23 of 23 items passed, 556 s
    PASS  bench        16 of 16 items passed, 584 s
    PASS  power        4 of 4 items passed, 843 s
    PASS  ir           2 of 2 items passed, 1119 s
    PASS  rtl          7 of 7 items passed, 1185 s
    PASS  gatesim      24 of 24 items passed, 1339 s
    PASS  drc          3 of 3 items passed, 1350 s
    PASS  mutants      2 of 2 items passed, 1425 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    figures: bench_load_start_ns=515.82 bench_load_end_ns=21910 bench_samples_per_cycle=4 bench_latency_cycles=18 bench_latency_spread_cycles=0 bench_idle_quiet_start_ns=7459.8 bench_idle_quiet_end_ns=10131 bench_idle_start_ns=13889 bench_idle_end_ns=16571 synth_cells=28219 die_area_um2=24757 core_area_um2=20753 cell_area_um2=5272.2 wire_length_um=2.1801e+05 power_mw=73.311 period_ns=0.889 setup_slack_ns=0.025311 hold_slack_ns=0.009344 timed_endpoints=27882 exceptions=12 excepted_endpoints=508 max_delays_ns=0.889 latency_spread_across_runs=0
    SIGNOFF PASS abraxas_aq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report's ``release`` field is true and no check was left out. The
``record`` check compared the level's 25 main figures with its rows of
``runs/signoff.csv`` and found all within 2%.

Hand-off and own checks
-----------------------

``make handoff`` and ``make check-own-eco1`` on the ECO's layout printed:

::

    handoff lef: PASS: 218 pins on their sides and layers, equal to the layout's pin shapes and labels, every used metal obstructed
    handoff timing: PASS: 28 port group slacks, views within 2.80 ps of the block (limit 3 ps)
    idle power: PASS: both idle windows within 15% of the load window
    vt share: PASS: SLVT is 13.4% of cells, within 32%
    clock tree: clk insertion delay 182.8 to 270.9 ps, skew 88.1 ps (rising edges)
    clock tree: hclk insertion delay 83.3 to 108.0 ps, skew 24.7 ps (rising edges)
    scan shift: PASS: 9 chains of 714, 715, 715, 715, 715, 715, 715, 715, 290 flops
    reset x: PASS: 2 simulations with out_valid, hreadyout and hresp known after both resets
    duplication: PASS: nothing was duplicated, and the record is empty
    check-own: check-idle-power-root-gate-test failed
    15 passed, 1 failed

The one failure is the listed miss of signoff/pending, as in release 1.0, so
``make signoff`` ends with the exit status of ``make check-own-eco1``, 2. The
duplication check reads release 1.0's placement record, since the ECO keeps
that placement, and the clock tree check's bad input is release 1.0's placed
database. The idle power check runs release 1.0's testbench on the ECO
netlist.

The hand-off views of release 1.1, read back alone against the routed block,
in ps:

============= ============= ============= ============= ============= ============= =============
Corner        Ports         Check         Sign-off form Block         Views         Views - block
============= ============= ============= ============= ============= ============= =============
SS            in_*          setup         +165.24       +165.24       +166.68       +1.44
SS            in_*          hold          +57.12        +57.12        +55.37        -1.75
SS            rst_n         setup         +104.08       +104.08       +105.18       +1.10
SS            rst_n         hold          +71.19        +71.18        +69.28        -1.90
SS            out_*         setup         +155.48       +139.34       +136.64       -2.70
SS            out_*         hold          +109.24       +88.68        +90.86        +2.18
SS            h*_in         setup         +578.74       +578.74       +579.47       +0.73
SS            h*_in         hold          +35.62        +35.62        +34.32        -1.30
SS            h*_out        setup         +974.99       +974.99       +973.35       -1.64
SS            h*_out        hold          +98.98        +97.17        +97.98        +0.81
SS            scan_in       setup         +177.20       +177.20       +179.42       +2.22
SS            scan_in       hold          +40.90        +40.90        +41.78        +0.88
SS            scan_out      setup         +179.78       +163.64       +160.84       -2.80
SS            scan_out      hold          +74.90        +58.77        +61.06        +2.29
FF            in_*          setup         +321.59       +321.59       +323.19       +1.60
FF            in_*          hold          +15.78        +15.78        +14.10        -1.68
FF            rst_n         setup         +268.43       +268.43       +269.84       +1.41
FF            rst_n         hold          +21.38        +21.39        +19.55        -1.84
FF            out_*         setup         +294.82       +286.49       +283.89       -2.60
FF            out_*         hold          +44.78        +36.45        +38.57        +2.12
FF            h*_in         setup         +887.77       +887.76       +888.91       +1.15
FF            h*_in         hold          +11.95        +11.96        +10.49        -1.47
FF            h*_out        setup         +1086.53      +1081.15      +1079.46      -1.69
FF            h*_out        hold          +40.89        +40.88        +42.02        +1.14
FF            scan_in       setup         +304.50       +304.50       +306.66       +2.16
FF            scan_in       hold          +10.34        +10.34        +10.86        +0.52
FF            scan_out      setup         +300.57       +292.25       +289.61       -2.64
FF            scan_out      hold          +34.82        +23.14        +25.35        +2.21
============= ============= ============= ============= ============= ============= =============

Not run
-------

The DRC deck ran on 51 of the die's 252 windows, as the sign-off samples it.
The timing models cover the functional mode only. ``make check-own`` was not
run on release 1.0's layout in this run, whose own checks are those of the
release 1.0 run above. Nothing else of either sign-off or of ``make
check-own-eco1`` was left out.

Release 1.2
===========

Release 1.2 is commit ``893bfee``, tagged ``v1.2``. It was cloned into an
empty folder with no ``build/`` and no link, beside a copy of the lock folder
that the lock check compares, and built there with::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

The run synthesized release 1.0's RTL and built its layout to GDS, made ECO
1's patched copy and ran the ECO on release 1.0's final database, made the
grade's copy and built the grade from synthesis at 800 ps to GDS, signed off
the three levels with the release bars, wrote the hand-off views of release
1.1 and of the grade, and ran the project's own checks on both layouts. The
three layouts were built in 7 minutes, and the whole run took
120 minutes on 8 threads. The final DEFs of release 1.0, release
1.1 and the grade are byte-equal to those of the working build, whose
sign-offs wrote ``runs/signoff.csv``.

Sign-off
--------

Each level printed its verdict with the report's ``release`` field true and
``record`` 25 of 25 against ``runs/signoff.csv``::

    SIGNOFF PASS abraxas_aq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS abraxas_aq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS abraxas_aq_g1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's run, with its notes left out::

    signoff 1.6d: abraxas_aq_g1250 (block, asap7); logs in build/signoff/abraxas_aq_g1250
    PASS  frozen       4 of 4 items passed, 201 s
    PASS  slack        36 of 36 items passed, 177 s
    PASS  bench        16 of 16 items passed, 546 s
    PASS  ir           2 of 2 items passed, 903 s
    PASS  rtl          7 of 7 items passed, 1123 s
    PASS  gatesim      24 of 24 items passed, 1355 s
    PASS  drc          3 of 3 items passed, 1367 s
    PASS  mutants      2 of 2 items passed, 1461 s
    PASS  record       25 of 25 items passed, 0 s
    figures: ... power_mw=82.332 period_ns=0.8 setup_slack_ns=0.015779 hold_slack_ns=0.012693 ...
    SIGNOFF PASS abraxas_aq_g1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

Hand-off and own checks
-----------------------

Release 1.1's views read back within 2.80 ps of its routed block, and the
grade's within 1.23 ps of its own, on every port group at SS and FF::

    handoff timing: PASS: 28 port group slacks, views within 1.23 ps of the block (limit 3 ps)

``make check-own-eco1`` and ``make check-own-g1250`` each gave 15 passed and
1 failed. The failure in both is the listed miss, the idle check's test with
the root gate held open (13.2% and 13.0% of load, under the 15% limit), so
``make signoff`` exits 2.

Release 1.2.1
=============

Release 1.2.1 is commit ``cc307b3``, tagged ``v1.2.1``: release 1.2 with the
grade laid out again from its clock tree on (runs/g1250.rst, Hold buffers
and the west channel). It was cloned into an empty folder, with ``build/`` a
link to an empty folder and the lock folder beside it, and built there
with::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

The three layouts were built in 8 minutes, and the whole run took
104 minutes on 8 threads, with the project's CI run beside it for
14 of them. The final DEFs of release 1.0, release 1.1 and the grade are
byte-equal to those of the working build, whose sign-offs wrote
``runs/signoff.csv`` (the grade's at ``cc307b3``).

Sign-off
--------

Each level printed its verdict with the report's ``release`` field true and
``record`` 25 of 25 against ``runs/signoff.csv``::

    SIGNOFF PASS abraxas_aq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS abraxas_aq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS abraxas_aq_g1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's run, with its notes left out::

    signoff 1.6d: abraxas_aq_g1250 (block, asap7); logs in build/signoff/abraxas_aq_g1250
    PASS  slack        36 of 36 items passed, 180 s
    PASS  frozen       4 of 4 items passed, 185 s
    PASS  bench        16 of 16 items passed, 623 s
    PASS  rtl          7 of 7 items passed, 771 s
    PASS  drc          3 of 3 items passed, 1103 s
    PASS  ir           2 of 2 items passed, 1167 s
    PASS  gatesim      24 of 24 items passed, 1260 s
    PASS  mutants      2 of 2 items passed, 1318 s
    PASS  record       25 of 25 items passed, 0 s
    figures: ... power_mw=82.091 period_ns=0.8 setup_slack_ns=0.018571 hold_slack_ns=0.002545 ...
    SIGNOFF PASS abraxas_aq_g1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

Hand-off and own checks
-----------------------

Release 1.1's views read back within 2.80 ps of its routed block, and the
grade's within 1.33 ps of its own, on every port group at SS and FF::

    handoff timing: PASS: 28 port group slacks, views within 1.33 ps of the block (limit 3 ps)

``make check-own-eco1`` and ``make check-own-g1250`` each gave 15 passed and
1 failed. The failure in both is the listed miss, the idle check's test with
the root gate held open (13.2% and 13.1% of load, under the 15% limit), so
``make signoff`` exits 2, as the run printed: ``release run exit 2``.

Release 1.3
===========

Release 1.3 is commit ``8cb70ea``, tagged ``v1.3``. It holds release 1.1,
the 1.25 GHz grade as released in 1.2.1, and L2 after its closure
(runs/l2.rst). It was cloned into an empty folder, with ``build/`` a link to
an empty folder and the lock folder beside it, and built there with::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

The run started at 07:19 and ended at 09:47 (2 h 28 min) on 8 threads, with
the project's CI on another clone of ``8cb70ea`` beside it for its first
16 minutes. The four layouts were built in 23 minutes, and the final DEFs
of release 1.0, release 1.1, the grade and L2 are byte-equal to those of the
working build, whose sign-offs wrote ``runs/signoff.csv`` (L2's at
``8aa92f0``, on the layout that ``8cb70ea`` builds).

Sign-off
--------

Each level printed its verdict with the report's ``release`` field true and
``record`` 25 of 25 against ``runs/signoff.csv``::

    SIGNOFF PASS abraxas_aq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS abraxas_aq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS abraxas_aq_g1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS abraxas_aq_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

L2's run, with its notes left out::

    signoff 1.6d: abraxas_aq_l2 (block, asap7); logs in build/signoff/abraxas_aq_l2
    PASS  equiv        6 of 6 items passed, 111 s
    PASS  slack        36 of 36 items passed, 128 s
    PASS  bench        16 of 16 items passed, 368 s
    PASS  rtl          7 of 7 items passed, 491 s
    PASS  ir           2 of 2 items passed, 621 s
    PASS  drc          3 of 3 items passed, 1036 s
    PASS  gatesim      24 of 24 items passed, 1074 s
    PASS  mutants      2 of 2 items passed, 1125 s
    PASS  record       25 of 25 items passed, 0 s
    figures: ... power_mw=65.228 period_ns=0.889 setup_slack_ns=0.021512 hold_slack_ns=0.004334 ...
    SIGNOFF PASS abraxas_aq_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

============= ============= ============= ============= =============
Level         Setup, SS     Hold, FF      Power         Record
============= ============= ============= ============= =============
release 1.0   +25.4 ps      +9.0 ps       73.3 mW       25 of 25
release 1.1   +25.3 ps      +9.3 ps       73.3 mW       25 of 25
grade         +18.6 ps      +2.5 ps       82.1 mW       25 of 25
L2            +21.5 ps      +4.3 ps       65.2 mW       25 of 25
============= ============= ============= ============= =============

Power and the paths through the SRAMs are estimates, since the SRAM views
are typical only.

Hand-off and own checks
-----------------------

Release 1.1's views read back within 2.80 ps of its routed block, the
grade's within 1.33 ps and L2's, named ``abraxas_aq_l2``, within 1.12 ps, on
every port group at SS and FF::

    handoff timing: PASS: 28 port group slacks, views within 1.12 ps of the block (limit 3 ps), models named abraxas_aq_l2

``make check-own-eco1`` and ``make check-own-g1250`` each gave 15 passed and
1 failed. The failure in both is the listed miss, the idle check's test with
the root gate held open (13.2% and 13.1% of load, under the 15% limit).
``make check-own-l2`` gave 17 passed and 0 failed, its root-gate test
failing the idle check as it must. L2's final netlist was proved equal to
its RTL (EQUIVALENT, exit 0), and the copy with one XOR turned XNOR was not
(NOT-EQUIVALENT). Because of the two listed misses, ``make signoff`` ended
with an error, as in releases 1.1 to 1.2.1.

CI
--

``.ci/run`` on a clean clone of ``8cb70ea`` with an empty ``HOME`` passed
18 of 18 steps in 939 s.

Release 1.4
===========

Release 1.4 is commit ``0afe544``, tagged ``v1.4``. It holds release 1.1,
the 1.25 GHz grade as released in 1.2.1, L2 as released in 1.3, and L2 with
ECO 2 (runs/l2_eco2.rst). It was cloned into an empty folder, with
``build/`` a link to an empty folder and the lock folder beside it, and
built there with::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

The run started at 17:06 and ended at 20:57 (3 h 51 min) on 8 threads, with
the project's CI on another clone of ``v1.4`` beside it for its first 23
minutes. The five layouts were built in about 25 minutes, and the final DEFs
of release 1.0, release 1.1, the grade, L2 and L2 with ECO 2 are byte-equal
to those of the working build, whose sign-offs wrote ``runs/signoff.csv``
(ECO 2's at ``ee40541``, on the layout that ``0afe544`` builds).

Sign-off
--------

Each level printed its verdict with the report's ``release`` field true and
its record compared against ``runs/signoff.csv``::

    SIGNOFF PASS abraxas_aq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS abraxas_aq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS abraxas_aq_g1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS abraxas_aq_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS abraxas_aq_l2_eco2: 31 passed; not applicable: antenna, rebuilt, levels

L2 with ECO 2's run, with its notes left out::

    signoff 1.6d: abraxas_aq_l2_eco2 (block, asap7); logs in build/signoff/abraxas_aq_l2_eco2
    PASS  frozen       11 of 11 items passed, 153 s
    PASS  slack        36 of 36 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 267 s
    PASS  bench        16 of 16 items passed, 769 s
    PASS  drc          3 of 3 items passed, 1563 s
    PASS  gatesim      24 of 24 items passed, 1621 s
    PASS  mutants      2 of 2 items passed, 1660 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       2 of 2 items passed, 207 s
    PASS  record       25 of 25 items passed, 0 s
    figures: ... power_mw=65.228 period_ns=0.889 setup_slack_ns=0.021512 hold_slack_ns=0.004334 ...
    SIGNOFF PASS abraxas_aq_l2_eco2: 31 passed; not applicable: antenna, rebuilt, levels

The ECO's level passes 31 checks: its recording run passed 30 and wrote the
record rather than comparing it, and it is the only level with planted
faults, so ``faults`` is not applicable at the other four.

============= ============= ============= ============= =============
Level         Setup, SS     Hold, FF      Power         Record
============= ============= ============= ============= =============
release 1.0   +25.4 ps      +9.0 ps       73.3 mW       25 of 25
release 1.1   +25.3 ps      +9.3 ps       73.3 mW       25 of 25
grade         +18.6 ps      +2.5 ps       82.1 mW       25 of 25
L2            +21.5 ps      +4.3 ps       65.2 mW       25 of 25
L2 with ECO 2 +21.5 ps      +4.3 ps       65.2 mW       25 of 25
============= ============= ============= ============= =============

Power and the paths through the SRAMs are estimates, since the SRAM views
are typical only.

Hand-off and own checks
-----------------------

Release 1.1's views read back within 2.80 ps of its routed block, the
grade's within 1.33 ps, L2's within 1.12 ps and those of L2 with ECO 2,
also named ``abraxas_aq_l2``, within 1.12 ps, on every port group at SS and
FF. The ECO's abstract equals L2's byte for byte below its header::

    compare lef: PASS: abraxas_aq_l2.lef equals abraxas_aq_l2.lef byte for byte below the header comments

``make check-own-eco1`` and ``make check-own-g1250`` each gave 15 passed and
1 failed. The failure in both is the listed miss, the idle check's test with
the root gate held open. ``make check-own-l2`` gave 17 passed and 0 failed
and ``make check-own-l2-eco2`` 20 passed and 0 failed, their root-gate tests failing the
idle check as they must. L2's final netlist was proved equal to its RTL
(EQUIVALENT, exit 0), and the copy with one gate changed was not
(NOT-EQUIVALENT). The ECO's GDS differs from L2's on M2 to M5 and V1 to V4
only (``gds layer diff: PASS: changes on M2 V1 V2 M3 V3 M4 V4 M5 only``), and the twelfth bench run at gate level passed on the ECO's
netlist and failed on the patch with its FLOOR_HI input on the FLOOR_LO
compare. Because of the two listed misses, ``make signoff`` ended with an
error, as in releases 1.1 to 1.3.

CI
--

``.ci/run`` on a clean clone of ``v1.4`` (``0afe544``) with an empty
``HOME`` passed 22 of 22 steps in 23 minutes, beside the release run, and
22 of 22 in 22 minutes at ``fe0dc23``, whose code the tag holds unchanged.

Release 1.5
===========

Release 1.5 is commit ``00577c1``, tagged ``v1.5``. It holds release 1.0,
release 1.1, the 1.25 GHz grade, L2 and L2 with ECO 2 as released in 1.4,
and LP (runs/lp.rst), laid out without the recovery stage that its first
sign-off had. It was cloned into an empty folder, with ``build/`` a link to
an empty folder and the lock folder beside it, and built there with::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release SIGNOFF_LANES=3 \
        SIGNOFF_LAYOUT_LANES="route,eco1,l2-route,l2eco2 g1250,lp" \
        SIGNOFF_LEVELS_AT_ONCE=3 SIGNOFF_JOBS=5

The layouts ran in two lanes of 8 threads each, so that the machine's 15
cores were not oversubscribed, the sign-offs three at a time with 5 jobs
each, and the own checks in three lanes. The run started at 04:02 and ended
at 06:54 (2 h 51 min). The six layouts took 8 minutes, and their final DEFs
and netlists are byte-equal to those of the working build, whose sign-offs
wrote ``runs/signoff.csv`` (LP's at ``8158071``). The GDS files are not
byte-equal. For LP's pair the layer comparison found all 42 layers equal
(``gds layer diff: PASS: no layer changed``), and 1,518 bytes differ, as the
stream's time stamps do. The other five pairs were not compared by layer.

Sign-off
--------

Each level printed its verdict with the report's ``release`` field true and
its record compared against ``runs/signoff.csv``:

=============================== ======== ======== ========================================================================
Level                           Started  Ended    Verdict
=============================== ======== ======== ========================================================================
release 1.0                     04:10    04:48    SIGNOFF PASS abraxas_aq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
release 1.1                     04:10    04:51    SIGNOFF PASS abraxas_aq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
grade                           04:10    04:49    SIGNOFF PASS abraxas_aq_g1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
L2                              04:48    05:31    SIGNOFF PASS abraxas_aq_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
L2 with ECO 2                   04:49    05:39    SIGNOFF PASS abraxas_aq_l2_eco2: 31 passed; not applicable: antenna, rebuilt, levels
LP                              04:51    05:35    SIGNOFF PASS abraxas_aq_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
=============================== ======== ======== ========================================================================

LP's run, with its notes and the groups that ended before ``slack`` left
out::

    signoff 1.6d: abraxas_aq_lp (block, asap7)
    PASS  frozen       4 of 4 items passed, 263 s
    PASS  equiv        6 of 6 items passed, 345 s
    PASS  slack        36 of 36 items passed, 530 s
    PASS  clocks       16 of 16 items passed, 1315 s
    PASS  power        4 of 4 items passed, 1644 s
    PASS  bench        16 of 16 items passed, 1758 s
    PASS  ir           2 of 2 items passed, 1860 s
    PASS  gatesim      24 of 24 items passed, 2422 s
    PASS  drc          3 of 3 items passed, 2476 s
    PASS  mutants      2 of 2 items passed, 2604 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    figures: ... power_mw=64.783 period_ns=0.889 setup_slack_ns=0.017927 hold_slack_ns=0.003098 ...
    SIGNOFF PASS abraxas_aq_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

============= ============= ============= ============= =============
Level         Setup, SS     Hold, FF      Power         Record
============= ============= ============= ============= =============
release 1.0   +25.4 ps      +9.0 ps       73.3 mW       25 of 25
release 1.1   +25.3 ps      +9.3 ps       73.3 mW       25 of 25
grade         +18.6 ps      +2.5 ps       82.1 mW       25 of 25
L2            +21.5 ps      +4.3 ps       65.2 mW       25 of 25
L2 with ECO 2 +21.5 ps      +4.3 ps       65.2 mW       25 of 25
LP            +17.9 ps      +3.1 ps       64.8 mW       25 of 25
============= ============= ============= ============= =============

Power and the paths through the SRAMs are estimates, since the SRAM views
are typical only.

Hand-off and own checks
-----------------------

The hand-off views of release 1.1 read back within 2.80 ps of its routed
block, the grade's within 1.33 ps, L2's and those of L2 with ECO 2 within
1.12 ps, and LP's, named ``abraxas_aq``, within 1.16 ps, on every port group
at SS and FF. LP's abstract equals release 1.1's in size and in all 218 pins::

    compare lef: PASS: abraxas_aq.lef equals abraxas_aq.lef in macro abraxas_aq, size 178.74 x 138.51 um and 218 pins in the same order with 267 equal shapes

==================================  ===================  =====================================
Own check                           Result               Failures or remark
==================================  ===================  =====================================
``make check-own-eco1``             15 passed, 1 failed  the listed root-gate miss
``make check-own-g1250``            15 passed, 1 failed  the listed root-gate miss
``make check-own-l2``               17 passed, 0 failed
``make check-own-l2-eco2``          20 passed, 0 failed
``make check-own-lp``               21 passed, 1 failed  the listed root-gate miss
``make lp-gate-enable-proof``       proved               by PDR and by k-induction
``make lp-gate-enable-proof-test``  2 passed, 0 failed
``make l2-final-equivalence``       EQUIVALENT           its broken copy NOT-EQUIVALENT
``make l2eco2-gds-compare``         PASS                 M2 to M5 and V1 to V4 only
``make l2eco2-wrong-input-test``    as expected          passes on the ECO, fails on the patch
==================================  ===================  =====================================

LP's SRAM gate check counted as many clock edges as accesses at all five
gated SRAMs and failed, as it must, with SE's gate held open (24,676 edges for
2,688 accesses). Its SLVT share test now sees the check fail (42.2%), so the
only listed miss left at LP is the root-gate test of the idle check. Because
of the three listed misses, ``make signoff`` ended with exit 2, as in
releases 1.1 to 1.4.

CI
--

``.ci/run`` on a clean clone of ``v1.5`` (``00577c1``) with an empty
``HOME`` passed 27 of 27 steps in 15 minutes (921 s), beside the release
run's own checks. Its release lane now runs the gate enable proof and its
test on broken copies.

Release 1.6
===========

Release 1.6 is commit ``18408ee``, tagged ``v1.6``. It holds the six levels
of release 1.5 as they were released, and each of them with ECO 3
(runs/eco3.rst). It was cloned into an empty folder, with ``build/`` an
empty folder inside the clone and the lock folder beside it, and built there
with::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release SIGNOFF_LANES=3 \
        SIGNOFF_LEVELS_AT_ONCE=3 SIGNOFF_JOBS=5

The twelve layouts ran in the three default lanes of 8 threads each, from
15:10 to 15:16, and the sign-offs three at a time with 5 jobs each. All
twelve final DEFs and netlists are byte-equal to those of the working
build, whose sign-offs wrote ``runs/signoff.csv``. The GDS files were not
compared with the working build's. Their layer comparisons with each
level's own GDS are in runs/eco3.rst.

Sign-off
--------

Each level printed its verdict with the report's ``release`` field true and
its record compared against ``runs/signoff.csv`` (25 of 25 items at every
level):

================== ======= ===== ===============================================================================================
Level              Started Ended Verdict
================== ======= ===== ===============================================================================================
release 1.0        15:15   15:46 SIGNOFF PASS abraxas_aq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
release 1.1        15:15   15:50 SIGNOFF PASS abraxas_aq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
grade              15:15   15:50 SIGNOFF PASS abraxas_aq_g1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
L2                 15:46   16:21 SIGNOFF PASS abraxas_aq_l2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
L2 with ECO 2      15:50   16:27 SIGNOFF PASS abraxas_aq_l2_eco2: 31 passed; not applicable: antenna, rebuilt, levels
LP                 15:50   16:24 SIGNOFF PASS abraxas_aq_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
release 1.0, ECO 3 16:21   16:48 SIGNOFF PASS abraxas_aq_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
release 1.1, ECO 3 16:24   16:54 SIGNOFF PASS abraxas_aq_eco1_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
grade, ECO 3       16:27   16:56 SIGNOFF PASS abraxas_aq_g1250_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
L2, ECO 3          16:48   17:17 SIGNOFF PASS abraxas_aq_l2_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
L2, ECO 2 and 3    16:54   17:28 SIGNOFF PASS abraxas_aq_l2_eco2_eco3: 31 passed; not applicable: antenna, rebuilt, levels
LP, ECO 3          16:56   17:27 SIGNOFF PASS abraxas_aq_lp_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
================== ======= ===== ===============================================================================================

LP with ECO 3's run, with the groups that ended before ``slack`` and the
notes left out::

    signoff 1.6d: abraxas_aq_lp_eco3 (block, asap7)
    PASS  frozen       5 of 5 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 424 s
    PASS  slack        36 of 36 items passed, 452 s
    PASS  bench        16 of 16 items passed, 826 s
    PASS  drc          3 of 3 items passed, 1686 s
    PASS  gatesim      24 of 24 items passed, 1709 s
    PASS  mutants      2 of 2 items passed, 1830 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS abraxas_aq_lp_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every record compared equal, so the figures of the six levels without ECO 3
are those of release 1.5, and those of the levels with ECO 3 are those in
runs/eco3.rst.

Own checks
----------

The own-check lanes of ``make signoff`` started at 17:28 and were stopped
at 17:54, before their end, so that the session could land with no run in
progress. By then release 1.1's and the grade's hand-off views had been
written and read back (within 2.80 ps and 1.33 ps), and ``make
check-own-eco1``, ``check-own-g1250`` and ``check-own-l2`` had each passed
their first 14 items and were in the idle power limit test. The rest of
those lanes did not run in the release run: the root-gate tests,
``check-own-l2-eco2``, ``check-own-lp``, LP's gate enable proof, L2's final
equivalence, ECO 2's GDS comparison and wrong-input test. Those levels'
layouts are byte-equal to release 1.5's, whose release run passed them as
listed under Release 1.5.

The checks of ECO 3 then ran by hand in the same clone, at ``18408ee``:

=================================== ====================== ===============================
Check                               Result                 Remark
=================================== ====================== ===============================
``make check-own-eco3-release``     6 passed, 0 failed     views within 2.81 ps
``make check-own-eco3-eco1``        6 passed, 0 failed     views within 2.80 ps
``make check-own-eco3-g1250``       6 passed, 0 failed     views within 1.33 ps
``make check-own-eco3-l2``          6 passed, 0 failed     views within 1.12 ps
``make check-own-eco3-l2eco2``      6 passed, 0 failed     views within 1.12 ps
``make check-own-eco3-lp``          6 passed, 0 failed     views within 1.16 ps
``make count-reset-tests``          12 of 12 passed        each unmended copy fails
=================================== ====================== ===============================

ECO 3's receiver proof and its test are not part of ``18408ee``. They passed
in the working build at ``f6dd7e8`` and in CI at ``9f16ed0``.

CI
--

``.ci/run`` on a clean clone of ``9f16ed0``, which adds ECO 3's receiver
proof, its test and the README to ``v1.6``, with an empty ``HOME``, passed
31 of 31 steps in 14 min 41 s, beside the release run's own checks. A clean
clone of ``8ab36e2``, before the proof, had passed 29 of 29 steps in 12 min
53 s.
