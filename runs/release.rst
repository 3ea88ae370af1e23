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
