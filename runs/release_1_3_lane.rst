===========================
Release 1.3 Lane Builds
===========================

Lane 1.3 build 3 was the lane of main at its start: release 1.3's RTL and mapping (as in
build 2, ``runs/lane_mapping_by_block.rst``), built to the port budgets that
follow top route 18 (``runs/lane_rebudget.rst``), with the flow's answers to
build 2's sign-off misses. Build 2 failed sign-off's ``antenna`` on three
``vtx_data`` input nets (pin to hold buffer on met3, ratios 450 to 502
against 400) that the flow's own check had passed with a 30% margin, and
``electrical`` on five pins at 0.753 ns against 0.75 at ss.

1 Input net diodes
==================

The first attempt put a diode on every input net, beside the pin and then
beside the net's first load, in the global route stage. Both overflowed the
north edge's east half, where the 385 vertex pins, their hold buffers and
the vertex registers share the rows (63 and then 67 overflow against none
without the diodes, from the same tree stage)::

   met2             100291         52599           52.45%             0 /  2 / 24
   met4              58604         10292           17.56%             0 /  2 / 29
   Total            279178        117654           42.14%             2 /  4 / 63

With met2 and met4 adjustments of 0.15 and 0.0 the global route was clean,
but the detailed route in that band stalled at 32 violations from its
eleventh to its thirteenth iteration, about 5.5 minutes each, and was
stopped. ``runs/lane_build3_groute_pin_diodes.png`` shows the band in red.

The flow now keeps build 2's global route settings and no pin diodes. The
final stage, on the routed lane, puts a diode beside the first load of each
input net whose pins span more than 60 um (100 nets; ``vtx_data[279]``, one
of build 2's three, spans 113 um), and routes them in its first repair
round. The final stage also repairs slew with a 10% margin and repeats the
antenna rounds after its last repair, since that repair's reroute had come
after the last check in build 2.

.. table:: Global and detailed route of build 3

   ==========================  ===========================  ==========================
   Figure                      Diode on every input net     Diodes in the final stage
   ==========================  ===========================  ==========================
   global route overflow       67 (63 at the pins)          0
   setup after routed repair   +0.009 ns at ss              +0.010 ns at ss
   hold after routed repair    +0.070 ns at ff              +0.064 ns at ff
   detailed route              32 violations, stopped       0 after 14 iterations
                               after 13 iterations          (34 minutes)
   ==========================  ===========================  ==========================

``runs/lane_build3_groute.png`` is the clean global route.

2 Final stage
=============

The final stage's first repair round split two clock leaves, placed 100
input net diodes and rerouted 513 nets. Its detailed route took 31
iterations to reach no violation (5,281 at the first, 3 from the 21st to
the 30th). The first antenna round then found 46 nets, and the detailed
route after its diodes stood at 104 violations in its 14th iteration when
this record was written (about two hours into the stage). The stage, its
later antenna rounds and its last repair had not ended, so lane 1.3 build 3
has no final database, views or sign-off yet.

The long routes of the repair rounds come from the north edge's east half,
where the repair and the diodes move cells in rows that the vertex pins'
hold buffers and the vertex registers already fill. The 46 antenna nets are
new to this build's flow (build 2's figure for its first round is not on
record), and were not read further.

3 Top trial 2
=============

The top of main (release 1.3's RTL with the SRAM port gate change of review
row G1) was placed and globally routed on lane views from the lane's trial
tree (``make top-groute LANE_VIEW_DB=clock_trial``), to judge the top's
floorplan and congestion before the lane's final views exist. It is a trial
only: every top stage reruns on the final views.

.. table:: Top trial 2

   ===================  =====================================
   Figure               Value
   ===================  =====================================
   synthesis            46 s
   placement            1,062 s, 19,565 cells, 60% of the
                        placeable area
   global route         344 s, no overflow
   ===================  =====================================

``runs/top_1_3_trial2_groute.png`` is its global route picture.

4 Build 4
=========

Build 3's final stage died unfinished when its session ended, after 2.5
hours in its repair and antenna rounds. Its first repair round had placed the
100 input diodes and split two clock leaves on the routed lane, and the
detailed route of its 513 changed nets took 78 minutes. Build 4 moves both
edits ahead of the global route (commit ``49b6e26``), so that the router
builds every net once around them, and repairs slew with the 10% margin in
the global route stage too. It starts from build 3's tree stage.

.. table:: Builds 3 and 4 to the detailed route

   ===============================  ========================  ========================
   Figure                           Build 3                   Build 4
   ===============================  ========================  ========================
   input diodes (span over 60 um)   100, in the final stage   27, before global route
   global route overflow            0                         0
   setup after routed repair        +0.010 ns at ss           +0.006 ns at ss
   hold after routed repair         +0.064 ns at ff           +0.054 ns at ff
   antenna nets after global route  not read                  11 (14 pins)
   detailed route                   0 violations, 14          0 violations, 9
                                    iterations, 2,059 s       iterations, 2,375 s
   final stage, first repair        101 slew pins, 513 nets   59 slew pins, 51 cells
                                    rerouted                  resized, 218 nets
                                                              rerouted
   ===============================  ========================  ========================

The span counts at the tree stage, before the routed hold repair, so build 4
places 27 diodes where build 3 placed 100 on the routed lane.
``runs/lane_build4_groute.png`` is its global route. On the routed database
with extracted parasitics (the views of top trial 3, section 6), the lane
reads +0.893 ns setup at ss and +0.047 ns hold at ff in func mode, with a
mean insertion of 2.279 ns at ss.

The final stage's first detailed route after its repair still took about an
hour (4,457 violations at the first iteration for 218 rerouted nets). The
antenna rounds then found 64, 16 and 12 violations (23, 12 and 8 nets)::

   [INFO GRT-0012] Found 64 antenna violations.
   [INFO GRT-0015] Inserted 67 diodes.
   [INFO GRT-0012] Found 16 antenna violations.
   [INFO GRT-0015] Inserted 16 diodes.
   [INFO GRT-0012] Found 12 antenna violations.
   [INFO GRT-0015] Inserted 12 diodes.

Five nets stayed through all three rounds, each an input net from its pin to
a hold delay cell on met3, as in build 2:

.. table:: Input nets over the antenna ratio in every round of build 4

   ==============  ================  ===============================  ===========
   Net             First load        Pin to load (um, routed)         met3 ratio
   ==============  ================  ===============================  ===========
   vtx_data[116]   hold6170          47 east, 13 south                707
   vtx_data[215]   hold6025          37 east, 15 south                517
   vtx_data[245]   hold6228          40 east, 13 south                473
   vtx_data[259]   hold6142          35 east, 13 south                596
   vtx_data[297]   hold6273          41 east, 15 south                672
   ==============  ================  ===============================  ===========

The ratios are the met3 side-area ratios of the third round's report.

A hold delay cell (``dlygate4sd3_1``) has a gate of 0.126 um2, which allows
about 31 um of met3 at the side-area ratio of 400, and an input net has no
driver in the lane whose diffusion would protect it. The 60 um span missed
these nets. The diode that the global route stage's repair gave
``vtx_data[116]`` (``ANTENNA_131``, 7 um east and 14 um south of its cell)
did not clear it, nor did the diodes of the final stage's first rounds.

The stage's last repair round changed no net, and its last antenna rounds
found 6, 2 and 1 violations, leaving one net by the flow's count. The stage
took 3 hours 45 minutes. Sign-off of the final layout
(``runs/lane_build4_signoff.txt``, at ``fe6601d``) passes 26 checks, among
them ``slack``, ``sdc``, ``electrical``, ``drc``, ``lvs`` and ``power``, and
leaves two open:

.. table:: Sign-off of lane 1.3 builds 2 and 4

   ===================  ============================  ============================
   Figure               Build 2                       Build 4
   ===================  ============================  ============================
   setup at ss          +1.011 ns                     +0.889 ns
   hold at ff           +0.050 ns                     +0.039 ns
   port budgets         release 1.2's                 main's, from top route 18
   power on workload    31.668 mW                     31.797 mW
   cell area            238,370 um2                   239,210 um2
   antenna              3 nets, 450 to 502            1 net, vtx_data[313], 511
   electrical           5 pins at 0.753 ns            passes
   record               release 1.2's, open           release 1.2's, open
   ===================  ============================  ============================

The one antenna net is of the kind that section 5's rule addresses: its pin
runs on met3 to a hold delay cell (``hold6219``). ``runs/lane_build4_final.png``
is the final layout.

5 Build 5
=========

Build 5 places a diode beside the first load of every input net whose pins
span more than 30 um (commit ``0cbc215``), 259 nets, from build 4's tree
stage. Its global route has no overflow, with +0.002 ns setup at ss and
+0.054 ns hold at ff after the routed repair, so the vertex pin rows take
these diodes where one on every input net (568) had overflowed. Its detailed
route ended clean, and its final stage was in its fourth antenna round when
the run died with its session: after the routed repair it found 15 nets over
the ratio, then 4 and 3 (build 4: 23, 12, 8 and 3), so it did not show fewer
antenna nets at the end. ``0cbc215`` was reverted (``b291a93``), so that
main's lane stages up to the final stage have build 4's content, and the
nets that build 4's rounds leave go to the antenna ECO of section 7.

Sign-off's timing and antenna checks were run on build 4's routed database,
before its final stage (``signoff run signoff/dpf_lane.toml --only
timing,antenna``, the database in place of ``final.odb``)::

   PASS  slack        42 of 42 items passed
   PASS  sdc          20 of 20 items passed
   OPEN  electrical   7 of 13 items passed
           fail slew/func/ss_100C_1v60: 156 pins over; worst u_match.vertex[112]$_DFF_P_/D 1.69 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst input3560/X 92.17 fF (at most 81.49)
   OPEN  antenna      0 of 1 items passed
           fail nets: 12 nets break an antenna rule
   figures: setup_slack_ns=0.89336 hold_slack_ns=0.040778

So the routed lane meets setup and hold against main's port budgets in both
modes at every corner, and the budgets pass sign-off's ``sdc`` check. The
slew misses far exceed build 2's (five pins at 0.753 ns). Each vertex input
runs from its pin through a hold delay cell to an input buffer (``buf_1``),
which drives the long net to its vertex register (``input3560``, 92 fF, 1.69
ns). The global route stage already ends with 125 such pins on its own
estimates (``global_route.electrical.rpt``), after its hold and antenna
repairs, and the final stage's repair reads the routed nets as wire load
models::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 59 slew violations.
   [INFO RSZ-0039] Resized 51 instances.

The same repair, run alone on build 4's routed database with its extracted
parasitics, resized 51 cells (``input3560`` to ``buf_4``) and left 66 pins
over the limit by the timer's own count. All of them are on six input nets
(``vtx_data[121]``, ``[132]``, ``[190]``, ``[197]``, ``[243]`` and
``[282]``) at up to 0.916 ns. Each is driven by the port's driving cell of
the SDC, runs from the pin to a hold delay cell and an input buffer, and
carries up to nine diodes from the antenna repair (54 of the 66 pins are
diode pins), which no resizing inside the lane can mend. A second
``repair_design`` after the global route stage's antenna repair found no
slew violation on the global-route estimates, and the incremental route
after it stopped (``GRT-0232``), so it was not kept. Build 5's diodes beside
the first loads may leave the antenna repair fewer diodes to pile on these
nets; an input buffer beside each vertex pin, ahead of its hold delay cell,
would shorten the port nets themselves. Sign-off found no slew miss on build
4's final layout (section 4), so the final stage's later rounds cleared these
nets; which of its steps did was not read.

6 Top trial 3
=============

Top trial 3 builds main's top on views written from build 4's routed
database (``route.odb`` with extracted parasitics, one corner a session),
with the lane view variables of the top's make stages pointed at them. Its
tree stage stopped in the hold repair::

   [INFO RSZ-0046] Found 493 endpoints with hold violations.
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'sram_drive_238_0/X'.

The lane's insertion is 1.938 ns at ss here (release 1.2's lane 2.198 ns),
so the balancing target, the lanes' latest registers, fell to 4.457 ns, and
the gated SRAM clock pins stayed up to 1.1 ns after it (ring SRAM 0 at
5.55 ns). The macros' inputs then had -0.66 ns of hold at the tree stage,
and the repair chose a buffer on the net between the first and second stage
of an SRAM address driver chain, whose one load is a kept stage. The global
route stage keeps those nets for the same stop. The tree stage now keeps
them too (commit ``22e4406``), and the repair buffers the chains' inputs:

.. table:: Top trial 3, tree stage

   ===================  ===================================
   Figure               Value
   ===================  ===================================
   hold buffers         513
   setup                +0.067 ns at ss
   hold                 +0.100 ns at ff
   clock groups         4.155 to 5.550 ns at ss (115)
   ===================  ===================================

The groups spread over 1.4 ns at the tree stage, against the specification's
skew limit of 0.8 ns, since the tree stage balances to the lanes alone and
the global route stage lifts the lanes by at most 0.5 ns. The global route
stage then read:

.. table:: Top trial 3, global route stage before its repair

   =====================================  ==========================================
   Figure                                 Value
   =====================================  ==========================================
   first route overflow                   841 (release 1.2's route 18: 9)
   target after lifting the lanes         5.030 ns at ss
   SRAM clock pins after the target       7, up to 5.796 ns (u_ring1)
   groups after balancing                 4.203 to 5.698 ns at ss
   setup, hold after balancing            -2.470 ns at ss, -0.490 ns at ss
   =====================================  ==========================================

The worst setup path ran from ``clu3_data[76]`` through four placer buffers
(one ``buf_2`` driving 0.613 pF) to ``u_rx3``, which the stage's repair
should mend. The trial was stopped in that repair, after 110 minutes in the
stage, to free the cores for the lane builds, so its routed figures are not
known. The gated SRAM clock pins coming up to 0.8 ns after the lifted
target, and the overflow, are the top's open work on release 1.3's lane.

7 Antenna ECO on build 4
========================

The lane's final stage now writes ``repaired.odb`` (the routed repair and
antenna rounds as before), and a scripted ECO stage
(``flow/lane/antenna_eco.tcl``, commit ``487fcf8``) turns it into
``final.odb``. Each round reads the router's antenna report, requires as
many parsed gate pins as the report counts, and mends each pin over the
ratio: with a diode legalized beside the gate where one fits within 10 um
(the other cells locked), else by swapping the gate's cell for one of no
greater width with enough more gate area for the ratio, with a 10% margin
(``dlygate4sd3_1`` to ``clkdlybuf4s50_1`` or ``buf_4``). It routes the
changed nets again, for up to four rounds. Run on build 4's repaired
database at eight threads (``make lane-repair`` then ``build/lane/final.odb``
at ``86a7113``), it took about ten minutes:

.. table:: Antenna ECO rounds on build 4

   =====  =============================  =========  ==============================================
   Round  Gate pin (net)                 Ratio      Mend
   =====  =============================  =========  ==============================================
   0      hold6219/A (vtx_data[313])     1.28x      no diode site within 10 um, cell swapped to
                                                    clkdlybuf4s50_1 (gate 0.213 um2 for 0.179)
   1      hold6047/A (vtx_data[304])     1.67x      no diode site within 10 um, cell swapped to
                                                    buf_4 (gate 0.247 um2 for 0.234)
   2      none                           -          -
   =====  =============================  =========  ==============================================

The ratio is the router's, as a multiple of its limit. The first run of the
ECO (``487fcf8``) left two gaps of 0.92 um between cells, where the removed
diode site and the narrower swap had been, and sign-off's ``drc`` failed them
on the n-well spacing rule (``nwell.2a``): the detailed placer's copy of the
cells was older than the database when the fillers went in. The ECO now
legalizes once more, with every cell locked, before the fillers
(``86a7113``), and a second run from the same repaired database gave the
same ECO and a clean ``drc``.

The lane's views from the ECO's database have the same abstract, Liberty and
summary as those written before ``86a7113``'s rerun; only the parasitics
differ. The flow's final timing report of the ECO's database reads, in func
mode, +0.889 ns setup and +0.263 ns hold at ss, +1.926 ns setup and +0.046 ns
hold at ff, with a mean insertion of 2.274 ns at ss (2.098 to 2.397 ns, skew
0.298 ns); shift mode reads +27.556 ns setup at ss.

Sign-off of the ECO's final layout, with the lane's two pending rows taken
out and ``--record`` (``runs/lane_build4_eco_signoff.txt``), passes all 28
checks that apply, among them ``antenna``, ``slack``, ``corners``,
``electrical``, ``sdc``, ``drc``, ``lvs``, ``ir`` and ``power``: SIGNOFF
PASS. It renewed the lane's rows of ``runs/signoff.csv`` (``record`` is
not compared in the run that writes it):

.. table:: Sign-off of lane 1.3 build 4 with the antenna ECO

   ===================  ============================  ============================
   Figure               Build 4, final stage          Build 4 with the ECO
   ===================  ============================  ============================
   setup at ss          +0.889 ns                     +0.889 ns
   hold at ff           +0.039 ns                     +0.039 ns
   port budgets         main's, from top route 18     main's, from top route 18
   power on workload    31.797 mW                     31.797 mW
   cell area            239,210 um2                   239,203 um2
   antenna              1 net, vtx_data[313], 511     passes
   record               release 1.2's, open           renewed
   verdict              FAIL (antenna, record open)   PASS
   ===================  ============================  ============================

8 Top trial 4 and top build 1
=============================

Top trial 4 builds main's top as trial 3 did, on views of build 4's routed
database, with the tree stage of ``d7fd59f``: gated groups and SRAM pins
after the lanes lift the lanes' target by padding the lanes' root input, up
to 5.2 ns. Its tree stage read a target of 5.116 ns, 27 gates moved up the
tree (trial 3: 201), groups at 4.809 to 5.257 ns at ss, 383 hold buffers,
+0.018 ns setup at ss and +0.099 ns hold at ff. Its global route did not
converge:

.. table:: Top trial 4, global route and detailed route

   ====================================  ==========================================
   Figure                                Value
   ====================================  ==========================================
   first route overflow                  879, in 65 minutes
   overflow left by the stage            632
   setup, hold after the stage           +0.113 ns at ss, -0.204 ns at ff
   detailed route                        23,689 violations at the first iteration,
                                         93 to 146 from the 16th to the 29th;
                                         stopped after 78 minutes
   ====================================  ==========================================

Of the first route's congestion report on the tree stage of the same flow
on the final lane (1,078 overflow), 606 items lay in routing cells of
``u_lane3`` without capacity and the rest within 170 um above it, all but
a few between x 1,282 and 1,800 um: the vertex pin field of ``u_lane3``
(x 1,302 to 1,615 um) and its input and output pins. The nets in those
cells were those of logic gates with flat names (the largest share, not
traced to their units), the vertex broadcast nets
into the pin field, the cluster inputs of ``u_lane3`` from the west edge to
its receiver ``u_rx3`` (right above the lane, y 742 to 767 um), the lanes'
outputs to the sorter, and the calibration read data of ``u_cal3`` on its
way to the bridge. The sorter's cells and ``u_rx3`` took 42% of the 170 um
above ``u_lane3`` (48,119 um2). The fix keeps the global placer to at most
30% cells in a strip 100 um deep along each east lane's spine edge
(``flow/top/place.tcl``), and takes the strips out before the legalizer and
the repairs. With it, the same area holds 29,458 um2, the sorter sits in the
middle of the channel (``runs/top_1_3_build1_placement.png``), and:

.. table:: Top build 1 on lane build 4 with the ECO, to the global route

   ====================================  ==========================================
   Figure                                Value
   ====================================  ==========================================
   tree stage setup, hold                +0.076 ns at ss, +0.100 ns at ff
   tree stage groups                     4.838 to 5.344 ns at ss, 263 hold buffers
   first route overflow                  0, in 1 minute 43 seconds
   overflow left by the stage            52 (after the repair and a full reroute)
   setup, hold after the stage           -0.018 ns at ss, -0.182 ns at ff
   groups after the stage                4.968 to 6.211 ns at ss
   ====================================  ==========================================

Top build 1 is ``make top-final top-gds top-final-report`` in a clone of
``86a7113`` with this place stage (run before its comment was reworded for
``1351c64``), on the signed-off lane, at eight threads. Its stages took 17,
5, 33, 44, 19 and 46 minutes (place, tree, global route, detailed route and
the two routed repairs), about three hours with the extractions:

.. table:: Top build 1 after the global route, by the flow's own reports

   ====================================  ==========================================
   Figure                                Value
   ====================================  ==========================================
   detailed route                        0 violations, then 120 nets over an
                                         antenna ratio after its diode round
   first routed repair                   +0.165 ns at ss, +0.050 ns at ff
   second routed repair                  +0.316 ns at ss, +0.100 ns at ff; its
                                         antenna passes left 0 pins over a ratio
   final, func                           +0.297 ns at ss, +0.030 ns hold at ff
   final, shift                          +3.419 ns at ss, +9.883 ns at ff
   groups, final                         5.612 to 6.141 ns mean at ss
   ====================================  ==========================================

``runs/top_1_3_build1_final.png`` is the final placement by unit.

Flat timing (``make signoff-timing``, ``runs/top_1_3_build1_flat.txt``),
with extracted parasitics of the top and of every lane copy, reads every
lane port group against the lane's corrected budgets, and fails:

.. table:: Top build 1, flat timing

   ====================================  ==========================================
   Figure                                Value
   ====================================  ==========================================
   setup, func                           +0.342 ns at ss, +5.205 ns at ff
   hold, func                            +0.181 ns at ss, +0.014 ns at ff
   clk_core insertion                    6.526 ns late max at ss (limit 6.0), fails
   clk_core skew                         0.772 ns at ss (limit 0.8)
   lane clock pins                       3.69 to 3.81 ns mean at ss
   lane registers                        5.62 to 5.81 ns mean at ss (route 18:
                                         5.35 to 5.44 at the lane ports' paths)
   top registers                         5.52 to 6.22 ns mean at ss
   ====================================  ==========================================

.. table:: Top build 1, outside share of each lane port group at ss, setup

   ==========  ==========  ==========  ==================  =======
   Group       Outside     Budget      Route 18            Verdict
   ==========  ==========  ==========  ==================  =======
   in\_        6.531 ns    6.50 ns     5.724 ns            fails
   cal\_       1.428 ns    3.00 ns     2.46 ns             passes
   vtx\_       3.913 ns    3.50 ns     2.992 ns            fails
   cfg\_       3.945 ns    6.00 ns     5.04 ns             passes
   out\_       9.361 ns    10.50 ns    9.753 ns            passes
   rst_core_n  7.781 ns    8.00 ns     7.29 ns             passes
   scan_in     7.991 ns    9.00 ns     8.09 ns             passes
   scan_out    8.147 ns    8.50 ns     7.87 ns             passes
   ==========  ==========  ==========  ==================  =======

The ``in_`` miss runs from ``u_framer.age_q[1]`` (clock at 6.068 ns)
through the framer's logic and three placer buffers (1.66 ns) to
``u_lane3/in_valid``, 700 um east of the driver; the ``vtx_`` miss from the
broadcast's ``vtx_load`` register (clock at 5.981 ns) to ``u_lane2/vtx_load``.
Both launch 0.2 to 0.3 ns after the lanes' registers (5.80 ns mean at
``u_lane3``), and the lanes themselves came about 0.4 ns later than on
route 18 (``u_lane2``'s registers on the ``vtx_`` path: 5.438 to 5.814 ns):
the tree stage pads the lanes' root input towards the latest gated group or
SRAM pin, and the global route stage lifts them by up to 0.5 ns more. The
latest sink, ``u_cal3.port0_rdata[23]`` behind the calibration capture gate,
sets the insertion of 6.526 ns. So the insertion miss and the two budget
misses come from the top's tree, whose gated groups have to come to the
lanes' time rather than the lanes to theirs. The rule would set ``in_`` to
7.5 ns and ``vtx_`` to 4.5 ns from this run; the budgets were left as they
are, since this top fails its own insertion limit, and budgets taken from it
would tighten the lane for a miss of the top's tree.

Sign-off of top build 1 ran twice at ``2eb4dce``. The first run found no
sign-off run of the lane in that build folder, and failed ``lvs`` and
``levels`` on it; the lane's sign-off was then run there (SIGNOFF PASS, 29
checks, ``record`` compared and passing), as ``make signoff`` does before
the top. The second run (``runs/top_1_3_build1_signoff.txt``) passes 28
checks, among them ``slack`` (+0.296 ns setup, +0.031 ns hold), ``corners``,
``sdc``, ``antenna``, ``drc``, ``lvs``, ``levels``, ``ir``, ``power``,
``bench``, ``gatesim`` and ``mutants``, and fails three:

* ``electrical``: 11 pins at up to 0.813 ns of slew at ss against 0.75, all
  on the net of the tree buffer ``clkbuf_2_2_1_clk_early`` (its output and
  the inputs of the ten clock buffers that it drives, ``clk_keep``,
  ``clk_far`` and ``clk_fan`` copies among them). The flow's final report
  lists the same pins; no stage of the flow fails on them.
* ``clocks``: clock pin slew at tt up to 173.96 ps against 150 ps at 9 of
  4,352 pins, worst ``u_config.event_q[28]``.
* ``record``: ``runs/signoff.csv`` holds release 1.2's top figures.

Sign-off's power on the workload at tt, with each lane counted at the
31.8 mW of its own run, is 189.79 mW for the engine (release 1.2: 232.26 mW;
release 1.3's target: at most 197.4 mW). The figure is of a top that is not
signed off, and its SRAM part is the Liberty estimate that sign-off notes.

The two slew misses are on clock nets that a routed ECO can mend by sizing,
which moves the tree; they were left with the tree's insertion, which has
to move in any case.
