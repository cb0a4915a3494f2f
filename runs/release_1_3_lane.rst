============================
Release 1.3 Lane, Build 3
============================

Lane 1.3 build 3 is the lane of main: release 1.3's RTL and mapping (as in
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
