Hand-off views and their read-back
==================================

``make handoff HANDOFF_BUILD=build/handoff_dev THREADS=2`` was run on the
routed layout in ``build/flow``, the one that the README's figures come from
(6_final.odb, 6_final.spef and 6_final.gds). The route stamp was given to make
with ``-o`` so that the flow was not run again. The run took 40 s.

Constraints
-----------

The hand-off used to copy the two constraint files. Both source the sign-off
command's SDC procedures and take their port delays from the routed tree through them,
so an integrator could not read them. The hand-off now writes one plain SDC
for each mode at SS and FF. Each port delay is the budget plus the arrival at
the reference register that those procedures pick, resolved in a session of that
corner as sign-off resolves it:

::

    handoff sdc: clk mean arrival 249.0987 at SS, reference u_back.u_rank.u_merge.middle[9][6]$_DFFE_PP_/CLK at 225.7089 early, 272.4848 late
    handoff sdc: hclk mean arrival 95.6325 at SS, reference u_regs.read_data[27]$_SDFFE_PP0P_/CLK at 85.4362 early, 105.8270 late
    handoff sdc: 22 port delays resolved into /var/cache/abraxas_aq/build/handoff_dev/abraxas_aq_func_ss.sdc
    handoff sdc: clk mean arrival 147.2947 at FF, reference u_back.row_number[7][2]$_DFFE_PP_/CLK at 134.7059 early, 159.8847 late

Sign-off extracts its own parasitics and picks other reference registers,
whose arrival lies 0.7 ps below this one at SS and 0.1 ps below at FF.

With the plain SDC, the routed block gives sign-off's slack on every input
group to 0.01 ps. On the output groups it is up to 25 ps tighter (``out_*``
setup at SS: +120.76 against +145.88 ps), because sign-off credits the clock
path that the output registers share with the reference register. That credit
does not exist at the chip level, so the plain figures stand. The shift-mode
files were checked the same way on the block alone, with the same result
(inputs equal, outputs up to 25 ps tighter).

Read-back
---------

Each model was read alone with the abstract, the kit's cells of its corner and
the hand-off SDC of its corner, under a small top that instantiates the block,
in one session a corner. Its worst setup and hold slack of each port group was
compared with the routed block's, timed with its SPEF and the same SDC. The
sign-off form is the routed block with the constraint file itself.

The first read-back set the derate of the block's instance to 1, on the view
that the model already carried the block's variation. The output groups then
read up to 24 ps too good. The model's input checks do carry the derates, but
its clock-to-output arcs are written without them (466.99 ps late and
438.30 ps early on ``out_result[3]``, against 490.34 and 416.39 ps in the
block, which are those arcs times 1.05 and 0.95). The read-back now applies
the SDC's derates to the instance as to any cell, and the integration notes
ask the same of the chip.

================ ========== ================= ===================
Port group at SS Check      Instance derate 1 SDC derates
================ ========== ================= ===================
``out_*``        setup      +23.91 ps         -0.60 ps
``out_*``        hold       +18.95 ps         +0.16 ps
``h*`` outputs   setup      +12.29 ps         -1.04 ps
``h*`` outputs   hold       +10.97 ps         +0.49 ps
``scan_out``     setup      +20.88 ps         -0.89 ps
``scan_out``     hold       +18.52 ps         +0.24 ps
================ ========== ================= ===================

The port drivers are left out of the SDC that the models are written from, as
the notes on this kit advise. With this layout tool it makes no difference
here: a model written with them was equal to the one without, line for line
after the title, and read back alike.

The comparison as ``make check-handoff`` prints it, in ps (views minus block):

=============  =============  =============  =============  =============  =============  =============
Corner         Ports          Check          Sign-off form  Block          Views          Views - block
=============  =============  =============  =============  =============  =============  =============
SS             in_*           setup          +132.61        +132.62        +132.28        -0.34
SS             in_*           hold           +60.75         +60.76         +61.45         +0.69
SS             rst_n          setup          +68.07         +68.07         +67.45         -0.62
SS             rst_n          hold           +73.31         +73.31         +73.71         +0.40
SS             out_*          setup          +145.88        +120.76        +120.16        -0.60
SS             out_*          hold           +100.37        +82.63         +82.79         +0.16
SS             h*_in          setup          +611.77        +611.77        +612.09        +0.32
SS             h*_in          hold           +38.57         +38.57         +37.79         -0.78
SS             h*_out         setup          +962.08        +962.08        +961.04        -1.04
SS             h*_out         hold           +99.62         +99.62         +100.11        +0.49
SS             scan_in        setup          +191.80        +191.81        +192.03        +0.22
SS             scan_in        hold           +54.37         +54.37         +56.86         +2.49
SS             scan_out       setup          +196.79        +179.05        +178.16        -0.89
SS             scan_out       hold           +98.07         +72.95         +73.19         +0.24
FF             in_*           setup          +307.75        +307.75        +307.50        -0.25
FF             in_*           hold           +17.49         +17.49         +18.05         +0.56
FF             rst_n          setup          +254.72        +254.73        +254.27        -0.46
FF             rst_n          hold           +21.11         +21.11         +21.39         +0.28
FF             out_*          setup          +290.24        +276.82        +276.28        -0.54
FF             out_*          hold           +40.85         +31.50         +31.60         +0.10
FF             h*_in          setup          +901.42        +901.42        +902.09        +0.67
FF             h*_in          hold           +14.43         +14.42         +13.49         -0.93
FF             h*_out         setup          +1083.66       +1078.27       +1077.07       -1.20
FF             h*_out         hold           +42.37         +42.37         +43.11         +0.74
FF             scan_in        setup          +309.55        +309.55        +309.72        +0.17
FF             scan_in        hold           +15.70         +15.70         +15.81         +0.11
FF             scan_out       setup          +311.09        +301.74        +301.11        -0.63
FF             scan_out       hold           +40.20         +29.95         +30.10         +0.15
=============  =============  =============  =============  =============  =============  =============

::

    handoff timing: PASS: 28 port group slacks, views within 2.49 ps of the block (limit 3 ps)

The largest gap is ``scan_in`` hold at SS. ``scan_in[0]`` drives 12.5 fF of
wire to its input buffer, which the model holds as a lumped pin load, so the
port driver reads 16.2 ps in the model against 12.4 ps in the block. That
port alone is 4.2 ps apart, and the group's worst port in the block is another
one. Read against the SS block, the FF model is 12 to 252 ps apart on 12 of the
14 groups, and ``make check-handoff-test`` shows the comparison failing on it.

Abstract
--------

::

    handoff lef: signal pins on M1 to M7, supply pins on M8 M9, 25 pin patterns
    handoff lef: abraxas_aq.lef: 178.740 x 138.510 um, 218 pins, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
    handoff lef: 216 signal pins checked for layer and side
    handoff lef: abraxas_aq.gds: top cell abraxas_aq, 178.740 x 138.510 um
    handoff lef: M5: 115 pin shapes in the abstract, 115 in the layout
    handoff lef: M6: 101 pin shapes in the abstract, 101 in the layout
    handoff lef: M9: 51 pin shapes in the abstract, 51 in the layout
    handoff lef: obstructions checked on 9 metals
    handoff lef: PASS: 218 pins on their sides and layers, equal to the layout's pin shapes and labels, every used metal obstructed

On a copy with ``out_valid`` moved to the west edge, the check failed with
``signal pin out_valid on the west edge, not east`` and the unmatched pin
shape and label. On a copy with ``in_sos`` on M8, it failed with ``signal pin
in_sos on M8, above M7``. ``make check-handoff-test`` ended both tests with
``passed``.

Not checked
-----------

* The models are of the functional mode only. Shift timing at the chip
  rests on the netlist and SPEF, and no shift model was read back.
* No TT view is handed off.
* The read-back used the layout tool's timer. The Liberty files were not read
  in another timer.
* The GDS holds the SRAMs as empty cells, so the abstract check compares only
  the block's own shapes. Every figure that rests on the SRAMs' typical
  views, such as the models' minimum period, is an estimate.
