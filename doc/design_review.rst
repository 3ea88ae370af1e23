ABRAXAS-AQ design review
========================

The plan of ABRAXAS-AQ was reviewed against its requirements before design
work began, and a second review of the plan followed. Each review worked
concrete cases through the plan and kept only faults that a failing case
shows. Findings R1 to R8 come from the first review and R9 to R11 from the
second. Findings E1 to E3 concern ECO 1, which adds the OFFSET_LIMIT register
in release 1.1, and its placement on the final layout of release 1.0.
Findings G1 to G5 concern the 1.25 GHz grade of release 1.2, and findings
D1 to D6 concern L2, the two-lane derivative of release 1.3. D5 and D6 come
from L2's first full layout pass rather than from a review. Findings M1 to
M4 concern ECO 2 of release 1.4, a metal-only change of L2's class rule on
its signed-off layout. Findings P1 to P5 concern LP of release 1.5, the
power recovery of release 1.1 by clock gates in front of five SRAMs, and come
from a review of its requirements and plan. Findings C1 to C4 concern ECO 3
of release 1.6, which mends the counter crossings at every level. C1 comes
from a failing case reported against the released levels, and C2 to C4 from
ECO 3's first layout runs. All fixes are
part of the ABRAXAS-AQ block specification and the ABRAXAS-AQ interface
guide, and each finding has a bench run or check that covers it. A bench run is named by its test, such as ``test=commit``.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Stripes arrive back to back while a commit is pending. Blocks 60 to 63
       of the old stripe are decided up to 18 cycles after the next
       ``in_sos``, after the core has copied the new set, and are graded with
       the next stripe's thresholds.
     - high
     - A stripe's set becomes active only when its start mark, carried down
       the valid pipeline with the ``in_sos`` beat, reaches the decision unit.
     - ``test=commit``
   * - R2
     - ``hresetn`` is released just before an ``hclk`` edge and a write
       follows in the next address phase. A two-stage reset synchronizer holds
       the slave in reset for two more edges, and the write is lost while the
       bus sees OKAY.
     - high
     - ``hresetn`` is released in step with ``hclk`` within a port budget and
       is taken directly as a synchronous reset, without a synchronizer.
     - ``test=fabric_reset``, ``test=both_resets``
   * - R3
     - ``rst_n`` arrives after the core has copied a set and raised its
       acknowledge. Depending on whether the fabric had seen the acknowledge,
       the set is lost or copied again, and STATUS shows neither.
     - medium
     - A core reset raises a not-configured level, shown as
       ``CORE_UNCONFIGURED``, and the fabric requests the last commit set
       again (only after a commit, see R10).
     - ``test=core_reset``
   * - R4
     - ``hresetn`` clears the commit set and the request while the core still
       sees the request high, and an ``in_sos`` in that window copies a set
       that is changing.
     - medium
     - The commit set has no reset and holds still while the request or the
       acknowledge is up, so the core gets the new set or the previous one.
       The crossing check takes the commit set as qualified by the
       synchronized request.
     - ``test=fabric_reset``, the crossing check of sign-off
   * - R5
     - A commit made in the pause between stripes keeps the root clock gate
       open for the whole pause. The clock tree then switches at full rate,
       and the idle power limit fails in normal use, while an idle run
       without a commit passes.
     - medium
     - A commit opens the root gate only until the core has copied it into
       the waiting set, and the gate closes 32 cycles later. Its request and
       acknowledge flops are on the free-running branch.
     - ``test=idle``, and the idle power measurement with a commit made in
       the idle window
   * - R6
     - At two lanes the outline at 54% utilization is about 168 by 130 um,
       lower than a column of three ``fakeram_256x64`` macros with halos
       (about 134 um).
     - medium
     - The block has four lanes. The floorplan script checks the core height
       against its macro columns. L2, the two-lane build of release 1.3,
       stacks its macros in columns of two (see D3).
     - the height check of the floorplan script, which must fail on a short
       outline
   * - R7
     - A second commit is recognized from ``hwdata``, which arrives in the
       data phase. The path from ``hwdata`` to ``hresp`` under 1.25 ns input
       and output budgets and 75 ps of uncertainty has -75 ps of slack.
     - medium
     - COMMIT has a separate address, and the ERROR response is decided
       from the address phase and registered state.
     - ``test=ahb``, and functional-mode timing of ``hwdata`` and ``hresp``
   * - R8
     - A 32-bit block sum of 10-bit operand products cannot exceed 2^26 in
       magnitude, so its saturating arms cannot be reached from the ports.
       Coverage misses them and mutants there survive.
     - medium
     - None to the logic. The saturating add stays as specified, the
       specification states the bound, and coverage excludes the arms with
       the bound as the reason. A mutant that survives there is listed.
     - the coverage exclusion with its reason, and the mutant record
   * - R9
     - A regular horizontal texture (rows 0, 0, L, L repeating) gives
       full-resolution vertical responses -L, -L, +L, +L and half-resolution
       responses of alternating sign. With the plan's row pairing the
       vertical cross-scale sum of every interior block is 0, while the same
       picture turned by 90 degrees gets the full sum.
     - high
     - Cross-scale products are formed only on odd centre rows, where the
       pairing is aligned, with weight two.
     - ``test=texture``
   * - R10
     - After a core reset the fabric requests a commit set again even when no
       commit was made since ``hresetn``. The commit set has no reset, and the
       core copies only at ``in_sos``, so the request stays pending, software
       gets ERROR for its commit, and a set that was never written can be
       loaded.
     - high
     - The fabric requests again only when the ``COMMITTED`` flag, cleared by
       ``hresetn``, records a commit. The core copies a request at once into
       its waiting set unless a start mark is in flight, and the set applies
       from the next ``in_sos``.
     - ``test=commit`` (commit before the first stripe), ``test=core_reset``
       (request again only with ``COMMITTED``)
   * - R11
     - Luma beats sent just after ``rst_n`` is released are lost, the
       ``in_sos`` beat included. A two-stage synchronizer releases the capture
       registers two or three edges late, and the port cannot refuse beats.
     - high
     - ``rst_n`` is released in step with ``clk`` within a port budget. The
       ``in_valid`` capture flop is reset from the port directly, and each
       later stage is released before the first beat can reach it.
     - ``test=core_reset``, ``test=both_resets``
   * - E1
     - OFFSET_LIMIT is written and keeps its reset value. Each threshold
       register of the working set loads on a write to its own address or on
       ``hresetn``, and synthesis gates each register's bits by that enable.
       New working-set bits placed on the clock gate of another threshold
       register never load on a write to 0x020.
     - high
     - OFFSET_LIMIT has an enable of its own, a write to 0x020 or
       ``hresetn`` low.
     - ``test=ahb`` (a write to OFFSET_LIMIT and its read-back, and a read
       after ``hresetn`` with no write), and results with the default limits
       equal to release 1.0's in every run, on the RTL and on the ECO netlist
   * - E2
     - The stages of ECO 1 are counted against the plan's first stage budget
       of 20 cycles instead of the released table of 18 stages, so they do
       not match the released pipeline.
     - medium
     - ECO 1 is stated against the stage table of release 1.0. The limits are
       registered at stage 17 with the class, base offset and slope, and the
       output register stays at stage 18, so the latency stays 18 cycles.
     - the latency figure of every bench run on the patched RTL and on the
       ECO netlist, which must be 18 cycles with a spread of 0, and the
       locked latency goals of the ``abraxas_aq_eco1`` level
   * - E3
     - Timing repair on the frozen placement moves cells of the start layout.
       An upsized ASAP7 cell grows, and legalization moves its neighbour.
     - medium
     - Start cells keep their place and footprint, repair is a
       threshold-voltage swap, and new cells and buffers take free sites
       only, with the number of start cells moved held at 0. The lower limit
       is held as ``min(OFFSET_MIN, OFFSET_MAX)`` at stage 17, so stage 18
       compares both limits side by side.
     - the frozen placement check of the ``abraxas_aq_eco1`` sign-off and its
       goal on moved cells, and ``test=offset_limit`` cases with OFFSET_MIN
       equal to OFFSET_MAX, OFFSET_MIN above OFFSET_MAX, and offsets of -32
       and +31 at each limit
   * - G1
     - The grade's luma and result budgets are cut with the period, to
       360 ps in and 400 ps out. A chip that met 400 ps and 445 ps around
       release 1.1 is then 40 ps short on luma and 45 ps short on results
       when it takes the grade in its place.
     - high
     - The grade keeps 400 ps input on ``in_*`` and 445 ps output on
       ``out_*``, time spent outside the block, which leaves 400 ps and
       355 ps inside it. Capture registers stay at the west pins and output
       registers at the east pins.
     - func timing of the ``abraxas_aq_g1250`` sign-off at 800 ps with these
       budgets, and the grade's hand-off read-back per port group (within
       1.33 ps of the block at SS and FF), whose budget table is release
       1.1's
   * - G2
     - The gap to close is sized from the worst path alone (64 ps), while
       the hand-off models give a minimum period of 873.5 ps and a few
       hundred paths, not one, miss at 800 ps.
     - medium
     - The sign-off's slack governs, and the difference from the models is
       explained. The work is sized against every endpoint under about 90 ps
       at 889 ps, from a histogram of release 1.1 timed at 800 ps, with a
       lever for each class of path.
     - ``make slack-classes``: release 1.1 at 800 ps (1,086 endpoints
       missing) and the grade's first placed and routed timing by class, in
       the grade's run record
   * - G3
     - The grade's patches are kept under ``build/``, which is not part of
       the checkout, so a clean checkout cannot rebuild the grade.
     - medium
     - The grade's patches are committed in ``g1250/`` and applied to a copy
       under ``build/``, after ECO 1's patches.
     - ``make signoff`` on a clean checkout with an empty build folder, which
       builds and signs off all three levels
   * - G4
     - The grade's design file names release 1.1's sources, so bench,
       coverage, mutants and rtl read release 1.1's RTL, not the grade's,
       and the bench cannot see a change in stages that no port shows.
     - medium
     - The grade's design file names the grade's own copy of the sources.
       Where the grade's RTL differs from release 1.1's it is proved equal at
       every port, cycle by cycle from reset, and faults planted in each moved
       stage must fail the bench or the proof.
     - the twelve bench runs at 800 ps on the grade's copy, its gate-level
       runs, ``equiv`` and ``rtl``; the grade has no RTL change, so no stage
       moved and no proof or planted fault applies
   * - G5
     - The plan's clock text makes ``rst_n`` asynchronous and keeps a waiting
       commit out of the wake conditions, which contradicts the released
       design and would grade a stripe with the old set.
     - medium
     - The specification governs. The grade keeps the synchronous resets, the
       commit as a wake condition and the copy at edge ``A+2`` or ``A+3``.
     - the root gate trials of ``test=idle``, ``test=commit``,
       ``test=core_reset`` and ``test=both_resets`` at 800 ps on the RTL and
       both netlists, and the grade's ``sdc`` and ``crossings`` checks with
       ``rst_n`` timed as a synchronous input (400 ps)
   * - D1
     - A macro is read a beat ahead of the beat that uses it and written at
       the end of the gather. At every row end, beat 511 of row ``n-1`` writes
       word 255 of its pair into row buffer ``(n-1) mod 4`` and, in the same
       cycle, reads word 0 of that buffer for row ``n``. The half buffers meet
       the same clash once per four-beat word of an odd row. A single-port
       macro takes only one of the two requests, so a row's first word or its
       last pair is lost at every row end, and gaps in the stream do not help.
     - high
     - Each macro keeps one fixed stage for all its accesses, and a beat makes
       at most one access to it, chosen by its position in the row. A row
       buffer is read on the even beat of a pair and written with the pair on
       the odd beat, and the half buffers, PE, BS and SE are read on the first
       beat of a word and written on its last. Nothing is read ahead, and a
       partly gathered word is dropped at an ``in_sos``.
     - the assertion in each SRAM wrapper that no cycle carries a read and a
       write, seen to fail on a planted fault (a row buffer written at beat 0
       while it is read), and L2's bench runs that fail unless they reach
       their case: ``test=workload`` and ``test=edges`` (back-to-back beats
       across row ends and stripe ends), ``test=gaps`` (across row ends with
       random gaps) and ``test=midrow`` (an ``in_sos`` in mid-row right behind
       an odd and an even number of beats, and a cut of an odd row with a word
       of every macro partly gathered). All twelve runs pass on L2's RTL with
       latency 18 and spread 0, and on its synthesized and final netlists in
       the sign-off's ``gatesim``.
   * - D2
     - Spare flops created after global placement are on no clock net, so
       the tree builder never reaches them and sign-off sees unclocked
       registers. Clocked by hand, they stay out of every chain and the block
       loses full scan. On the free-running branch they add idle power.
       About 200 spare cells counted with the function's would also be set
       against the cell estimate as logic.
     - high
     - A netlist stage after synthesis adds the spare clusters to the
       synthesized netlist from a plan written from the first full pass's
       placement. Each spare flop's clock pin is on the gated clock of its
       planned leaf and its data input is tied low, the scan swap and the
       scan stitch take it like any other flop, and each cluster's site is
       fixed after the taps. Spare gates have their inputs tied low and their
       outputs open, and they are dont_touch. Sign-off reads that netlist as
       the synthesized one, so ``equiv`` pairs every spare flop. Spares are
       counted apart from the function's cells and left out of the comparison
       with the estimate.
     - ``make l2-spare-stage-test`` in CI, which adds a cluster to a small
       netlist, refuses a plan that names a missing clock gate and a netlist
       that already holds spares, and places the plan on L2's floorplan within
       20 um, failing as it must at 10 um; the spare placement's own report
       after the taps, which stops the flow if a row point lies more than
       20 um from a cluster or a cluster overlaps a tap or a macro (32
       clusters, 288 spare cells and 32 ties, farthest row point 18.4 um);
       the sign-off's ``equiv`` check, which passes all six items on the
       closed layout with the spare flops among its 4,812 registers, and its
       ``clocks`` and ``structure`` checks; the scan shift check through all
       nine chains with the 32 spare flops in them, which also fails if a
       spare flop is left out of the chains; the idle power check at 889 ps;
       and the floorplan check, which holds every row point within 20 um of a
       cluster.
   * - D3
     - At about 124 um of core height, SE at the bottom (46.8 um), PE above it
       (21.6 um) and BS at the top (46.8 um), with 1.08 um halos, leave about
       4 um of rows near 74 um. The 33 ``out_*`` pins, the output registers and
       the decision unit do not fit there, and mid-height falls on PE.
     - medium
     - BS and SE stay at the north-east and south-east corners in R0, and PE
       stands at mid-height just west of them in R0 with its pins toward the
       lane sums. The gap between BS and SE takes the result pins, the output
       registers, decision and rank.
     - the floorplan check on L2 (``make l2-check-floorplan``), which holds
       PE west of BS and SE and the 33 result pins between SE's top and BS's
       bottom against the frozen outline and fails when PE or a result pin
       is moved; L2's placements with their congestion maps and worst paths
       by class, against a second arrangement, in L2's run record.
   * - D4
     - The plan said that the lane-proportional units hold three quarters of
       the release's cells and then gave 62% for L2, without saying that those
       units halve or that the block-sum and energy adders, the counters and
       the gather and read registers stay at full size, so 62% read as exact.
     - low
     - The estimate of about 18,000 synthesized and 20,000 placed cells is a
       lower bound, and the count at L2's first synthesis corrects it:
       21,108 cells flat, 75% of release 1.1, and 26,000 with module levels
       kept, because window and control and lane sums and accumulators do
       not halve.
     - the count by unit beside release 1.1's, from ``make unit-count`` and
       ``make l2-unit-count``, in L2's run record
   * - D5
     - L2 repairs hold as release 1.0 does, padding every hold end to 15 ps,
       and keeps each scan chain in its placement order, so neighbours in a
       chain often sit on clock leaves tens of ps apart. The first full pass
       has 1,688 hold buffers, 971 of them in the back end, and they drive
       624 scan inputs, 518 further hold buffers and 99 SRAM inputs.
     - medium
     - L2 takes the 1.25 GHz grade's tree completion and hold repair: every
       SRAM is clocked two buffers below the root gate, and repair keeps 5 ps
       in hand and mends only the ends under it, at the tree and at global
       route, with 3 ps in the ECO stage. Before that repair each chain is
       ordered again on the built tree, with its end flops kept and a cost of
       5 um of wire for each ps of later clock beyond 3 ps, which takes the
       links into a later clock from 231 to 51. The closed layout has 248
       hold buffers, 217 from the tree step and 31 from global route.
     - ``make l2-hold-buffers``, which counts a layout's hold buffers by
       region and by the pins they drive (closed layout: 124 on scan inputs,
       77 on further hold buffers, 44 on data inputs, 3 on SRAM inputs); the
       sign-off's slack check, hold +4.3 ps at FF with the 8 ps uncertainty
       inside and setup +21.5 ps at SS; and the scan shift check through all
       nine chains in their new order
   * - D6
     - The first full pass's last global route leaves 4 gcell edges over
       capacity (3 on M6, 1 on M4) at x 124.8 to 125.4 um and y 21.7 to
       26.8 um, 10 um west of SE's write-data face. 405 hold buffers stand in
       x 116 to 132 um and y 20 to 34 um, with 177.5 of that window's 224 um2
       taken by cells.
     - medium
     - The hold repair of D5 removes the cause. The window holds no hold
       buffer and 144.7 um2 of cells, the last global route leaves no edge
       over capacity, and the router's tightest area falls from 82% to 76%.
       A partial placement blockage of 50% over the 10 um in front of BS's and
       SE's faces was tried on top and not adopted: it took 7.9 ps of setup
       after global route and 1.3 ps of hold after the ECO stage, and it had
       to be lifted before detailed placement.
     - the router's final congestion report, which must show 0 edges over
       capacity, and ``make l2-congestion-map``, which counts 235 gcells over
       100% (265 before), 44 of them west of SE (63) and 22 west of BS (23);
       the pin columns along BS's and SE's faces stay over 100% in the map,
       which counts pin access that the router does not
   * - M1
     - The patch's nets are unrouted and routed again in the 28 um band
       between BS and SE, which also holds rank, log2, decision, the
       ``out_*`` registers and their clock leaves. The detailed router moves
       neighbouring nets and clock trunks as well, whatever their wire type.
       A leaf that arrives a few ps later, or a neighbour's data net made
       shorter, takes a hold end at FF outside the patch past L2's +4.3 ps and
       moves the port skew. The frozen ``clock_tree`` item compares cells,
       places and sinks but not wires, and more mask layers must be remade.
     - high
     - Every net outside the patch keeps its wiring exactly, clock nets
       included, and is held as fixed special wiring while the patch's nets
       are routed, so the rerouted nets are the patch's own. Setup and hold
       are judged by the sign-off's timing over every endpoint at SS and FF
       in both modes, not by the flow's ECO timing. The kit has no antenna
       rules, so no diode is needed.
     - the sign-off of ``abraxas_aq_l2_eco2``, whose ``[frozen]`` table starts
       from L2's final layout and keeps its cells, pins, clock tree and the
       layers below the metal and on M8, M9, V7 and V8, and whose
       ``nets_rerouted`` goal bounds the rerouted nets by the patch's; the
       layer-by-layer comparison of its GDS with L2's
       (``make l2eco2-gds-compare``), which must find no difference below the
       metal
   * - M2
     - Six 2:1 selects for ``base_held[5:0]``, the select and its inverse, the
       OR into ``class_held[1]`` and a buffer for the select's fanout come to
       about ten gates, five of them selects. The five clusters between BS and
       SE hold five AO22 and one gate of each other kind apiece, so a select
       made of other gates takes two or three of them and little is left for
       timing repair. The next clusters lie 20 um or more away, on stage-17
       paths whose cells a metal-only change cannot resize.
     - medium
     - Before any edit the patch's gates are listed by kind against those
       clusters, with L2's slack at the stage-17 D pins and the distance to
       the next clusters. If the patch cannot be fitted with setup and hold
       met, three different attempts are recorded and the shortfall stays
       listed with its best figure. The change stays metal-only.
     - the derivation in the run record L2 with ECO 2, which lists the
       patch's one gate and the expected ten against the clusters with their
       distances and L2's slack at the stage-17 D pins, and the slack there
       after the ECO (``make l2eco2-register-slack``: at least +56.3 ps of
       setup at SS and +31.3 ps of hold at FF), with the sign-off's slack
       over every endpoint at SS and FF in both modes
   * - M3
     - At ``F = FLOOR_HI`` every block is busy, so ``K`` or ``Q`` at its
       threshold there gives the same result as both below, and a patch input
       taken from the wrong compare net passes. ``K`` and ``Q`` decide
       ``class_held[1]`` only for ``FLOOR_LO <= F < FLOOR_HI``. With
       ``FLOOR_HI`` equal to ``FLOOR_LO`` no floor lies between them, so a
       patch that drops the flat term (``class_held[1] = c1 | F >= FLOOR_HI``)
       passes too.
     - medium
     - The bench puts a block at ``F = FLOOR_HI - 1``, not below ``FLOOR_LO``,
       with ``K`` and ``Q`` each at its threshold and one below, and sets
       ``FLOOR_HI`` strictly below ``FLOOR_LO`` with blocks whose floor lies
       between them. Every run counts the blocks that the rule moves from
       grain to busy and the results at each bound.
     - ``test=grain_floor``, which follows ``test=texture`` in the twelfth run
       and fails unless its own stripes reach every case (with seed 14, 2
       moved blocks, 1 of them held by OFFSET_MAX, each bound of ``F``,
       ``K`` and ``Q`` once or twice, and 9 flat blocks between crossed
       floors); the counts that every run prints (1,116 blocks moved over the
       twelve runs); all twelve runs on the patched RTL and, in the
       sign-off's ``gatesim``, on the ECO's synthesized and final netlists;
       the twelfth run at gate level on a netlist whose ``FLOOR_HI`` input
       is moved to the neighbouring ``FLOOR_LO`` compare, which fails
       (``make l2eco2-wrong-input-test``);
       the mutants of the patched RTL; and the sign-off's two planted faults,
       a rule without the flat term and grain up to ``Q = ACORR_TH``, each
       caught by the twelfth run
   * - M4
     - The specification asks that any RTL or test change of an ECO be a
       patch in ``eco/`` applied to a copy, and the plan put ECO 2's patches in
       a folder of their own.
     - low
     - ECO 2's patches are in ``eco/eco2/`` and apply after those of ``eco/``
       and ``l2/``. ECO 1's patches at the top of ``eco/`` stay as they are.
     - the sign-off's ``lock`` check, which holds ``eco/`` and ``l2/`` as
       released, and ``make l2eco2-source``, which builds ECO 2's copy from
       ``eco/eco2/``
   * - P1
     - The tree scripts set every SRAM clock pin aside and hang it on a
       register leaf once the tree is built. Behind a gate, the pin's net is
       the gate's output, so the leaf search below it finds no register and
       stops the flow; a walk from the root instead hangs the SRAM on a new
       buffer around the gate, so the gate is bypassed and the power stays
       near 73 mW. The half buffers' pins face the west channel, which the plan
       keeps free of new clock cells.
     - high
     - In LP's tree scripts each gate's clock pin takes its SRAM pin's place:
       it is set aside before the tree is built, the gate stands where the
       release puts the SRAM's own clock buffer, 4 um off the macro face that
       holds the pin, and it is fed one level above the nearest leaf as that
       buffer is. The gate drives the SRAM pin alone, on a net of two pins.
       The two half-buffer gates are the only clock cells that LP adds in the
       west channel.
     - the sign-off's ``equiv`` and ``power`` (64.8 mW) on LP's layout; the
       SRAM gate check of ``make check-own-lp``, which counts each gated
       SRAM's clock edges against its accesses over the power run at gate
       level and fails on a copy with one gate held open; the clock tree check,
       which fails where a gated SRAM is not behind its own gate or a gate
       clocks more than its SRAM; and the hold buffers counted in and out of
       the west channel (``make lp-power``: 239 against release 1.1's 678)
   * - P2
     - Synthesis already gives release 1.1 856 clock gates for 6,009 flops,
       and every per-segment and per-block register loads under an enable,
       so the 1 to 2 mW that the plan first expected from register gating
       does not exist, and with the first SE estimate the goal had 0.1 mW to
       spare.
     - medium
     - The budget rests on the SRAM gates, re-estimated at 8.4 mW. Register
       enables are added only where the breakdown shows flops clocked at
       every edge that load less often.
     - the breakdown of release 1.1's power by group, unit and kind in the run
       record LP (``make lp-release11-power``), which finds 91 flops on the
       root gate's tree without a gate of their own, at most 0.110 mW to gain,
       so no enable is added; and LP's own breakdown beside it
       (``make lp-power``)
   * - P3
     - A gated SRAM's clock is not ``clk``, so equality at every SRAM input is
       false by design. A black-boxed SRAM's held read data cannot be matched
       after a cycle without access. A gate enable stuck at 1 clocks exactly
       as release 1.1 does, so no bench run can fail and such a mutant
       survives.
     - medium
     - LP's RTL is proved equal to release 1.1's at the ports and at each
       SRAM's ``ce_in``, ``we_in``, ``addr_in`` and ``wd_in``, and each gate's
       enable equal to its SRAM's ``ce_in`` after reset. The gate-level edge
       and access count catches a gate held open.
     - ``make lp-rtl-equivalence`` and ``make lp-rtl-enable-equivalence``,
       each shown failing on a broken copy; the SRAM gate check and its test
       with a gate held open; the RTL assertion that each gate's enable equals
       its SRAM's access, shown failing on a copy with a wrong enable
       (``make lp-gate-enable-assertion-test``); the model checker's proof of
       that equality for all five gates from the core reset on (``make
       lp-gate-enable-proof``), shown failing on the same wrong enable and,
       as vacuous, on a copy with the root gate held closed (``make
       lp-gate-enable-proof-test``); and the mutants of LP's RTL
   * - P4
     - Drive sizes of a cell do not share a footprint, so a cell downsized
       after routing leaves its pins off their wires. A swap on a clock gate
       or buffer moves skew at FF, where release 1.1 has +9.3 ps of hold
       with the 8 ps uncertainty inside.
     - medium
     - After routing only the ECO's hold buffers are added. No cell is
       resized or swapped there, any downsizing is left to the repair before
       detailed routing, and the SRAM gates are held ``dont_touch`` from the
       tree on. A stage of Vt swaps after the ECO was tried and taken out,
       since it saved 0.15 mW and left 980 more setup ends within 30 ps.
     - the sign-off's ``routing``, ``lvs``, ``slack`` and ``clocks`` on LP's
       layout, and ``make stage-power`` with ``make stage-compare`` for a
       stage's saving
   * - P5
     - The release clocks each SRAM slightly early for its read paths and
       input hold. A kit gate in place of a leaf connection is slower, so hold
       at FF tightens on the SRAMs' write buses, and the half buffers' hold
       buffers land in the west channel, where the static drop is worst.
     - medium
     - Each gate is sized and its feed chosen, among the buffer's feed and
       the nets up to three levels above it, so that the SRAM's clock arrives
       near release 1.1's arrival at SS and FF (within 23 ps and 15 ps on the
       routed layout), with an edge no more than half slower than release
       1.1's buffer's. Hold buffers are
       counted in and out of the west channel, before and after.
     - the sign-off's hold slack at FF; the clock tree check's insertion at
       every SRAM pin; the arrivals of LP and release 1.1 side by side in the
       run record LP; and the hold buffer count
   * - C1
     - STRIPES stands at 0x5555 (Gray 0x7FFF) and is read in every ``hclk``
       cycle while ``rst_n`` falls. The core reset clears fifteen bits on one
       edge, a first synchronizer stage takes some old and some new ones,
       and the next read returns 10,922, a count that the core never held.
       RESULTS at 53 can read 10 the same way.
     - high
     - The fabric side keeps the previous synchronized code and takes a
       code only when two successive ones agree (ECO 3). A read is one
       ``hclk`` cycle older, and the block specification bounds its age at
       full rate.
     - ``make count-reset-tests``: ``count_reset`` with the synchronizer
       model passes on every level with ECO 3 and fails on wrong counts
       alone on every level without it
   * - C2
     - The new registers' scan enables hang on the second stages' branch of
       the scan enable tree. Its load grows by 64 pins, and 20 of them see
       0.334 ns of slew at SS, over the 0.32 ns limit.
     - medium
     - A buffer of each counter's own drives its new registers' scan
       enables from that branch.
     - the sign-off's electrical check of each level with ECO 3
   * - C3
     - The new registers hang on the old ``hclk`` leaves, whose load doubles
       (13 to 28 pins). The later leaf arrival takes release 1.1's ``hwrite``
       input end from 11.6 to 3.8 ps of hold at FF in the ECO's timing, and
       L2 and LP each need a hold buffer.
     - medium
     - Each old leaf that carries a second stage gets a leaf buffer of the
       same cell beside it, fed from the same net, which clocks the new
       registers alone.
     - the ECO's timing record of each level; the sign-off's hold slack at
       FF; the clock tree check
   * - C4
     - L2 with ECO 2's final database is read from DEF, which carries no
       routing layers and no supply connection rules. The ECO routes new
       clock leaves partly on M8 and V7, and new fill cells hang on no
       supply (84,292 pins).
     - medium
     - The ECO sets the flow's routing layers and supply connections on a
       database that has none.
     - the sign-off's grid check; the GDS comparison against L2 with ECO 2,
       which finds V7 and above unchanged
