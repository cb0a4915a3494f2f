===============================================
Top trial 5: the top on the 0.06 um2 lane abstract
===============================================

What was run
============

The lane abstract of commit ``10368b8`` gives every lane input pin a gate
area of 0.06 um2 and no pin a diffusion area. Trial 5 shows what the top's
own flow makes of the nets into the lanes with that abstract, before a top
is built on the final lane views.

* Sources: a clone of ``10368b8``, with ``TOP_THREADS`` set to 7 in that
  clone alone (the lane build ran beside it at 8), so its layout is not the
  one that ``make`` builds at 8 threads.
* Lane views: the abstract (570 input pins, each with 0.06 um2) and the slow
  and fast Liberty views written by ``flow/lane/abstract.tcl`` and
  ``flow/lane/views.tcl`` from the lane's global route database of the
  rebuild in progress, on placement estimates; the lane clock summary that
  the top's tree reads came from ``flow/lane/report_final.tcl`` on the
  lane's detailed route database (mean insertion 2.279 ns at ss, clock pin
  0.341 ns). The final lane gives 2.274 and 0.339 ns.
* Targets: ``make build/top/eco2.odb`` with ``TOP_LANE_LEF``,
  ``TOP_LANE_LIBS_SLOW``, ``TOP_LANE_LIBS_FAST`` and ``TOP_LANE_CLOCK``
  pointing at these views. Stage times at 7 threads: place 974 s, tree
  297 s, global route 1,957 s, detailed route 3,461 s, first routed
  repair 1,088 s.

The figures are the flow's own reports (``check_antennas`` on the top,
which sees a lane as its LEF). No flat measurement of the GDS was made,
and no GDS was written.

Antenna counts by stage
=======================

.. table:: Pins over an antenna ratio in trial 5, by the flow's reports

   ====================================================  ==========  ==========
   Point                                                 all pins    lane pins
   ====================================================  ==========  ==========
   global route, before the jumpers (1,639 nets)         1,751       570
   global route, after the jumpers (770 nets)            815         354
   detailed route, before its diode round (987 nets)     1,031       not counted
   detailed route, after its diode round (5,389          209         not counted
   diodes inserted, 0 routing violations; 207 nets)
   first routed repair, start                            213         117
   first routed repair, after its diode pass (450        71          43
   diodes up to 31.3 um from their pins)
   ====================================================  ==========  ==========

Top build 1, on the former abstract, had 120 nets over a ratio after the
detailed route's diode round and none after its second routed repair.

Of the 71 pins left by the first routed repair, the worst are lane inputs on
long configuration and scan nets: ``u_lane2/scan_in[0]`` (15,775 on met5),
``u_lane1/cfg_d_min[9]`` (12,157 on met4), ``u_lane0/cfg_win_z[5]``
(10,615 on met4), ``u_lane1/vtx_data[45]`` (9,408 on met4). At 0.06 um2 a
ratio of 12,000 is about 720 um2 of side area, a millimetre-long run, which
three diodes (about 174 each) cannot cover; the second routed repair's
antenna buffer passes (``flow/top/eco.tcl``) take such nets.

Other figures of the trial: the first global route had no overflow after
its extra iterations (2 min 15 s), and the stage left 76 to the detailed
router; setup +0.091 ns at ss and hold +0.025 ns at ff on the global
routes; the first routed repair started at -0.153 ns at ss on the extracted
route (the diodes' load) and ended at +0.306 ns at ss and +0.050 ns hold at
ff.

Second routed repair
====================

The second routed repair (``make build/top/eco2.odb`` in the same clone,
3,414 s at 7 threads) read the first round's extracted parasitics. Its
timing repair added 282 cells (246 hold delay cells) and ended at +0.399 ns
setup at ss and +0.100 ns hold at ff, before its antenna passes.

.. table:: Pins over an antenna ratio in trial 5's second routed repair

   ====================================  ==========  ==========  ==============
   Pass                                  before      after       cells added
   ====================================  ==========  ==========  ==============
   diode pass 0                          74          30          171 diodes
   diode pass 1                          30          22          71 diodes
   diode pass 2                          22          21          58 diodes
   antenna buffer pass 0                 21          5           21 buf_8
   antenna buffer pass 1                 5           2           5 buf_8
   antenna buffer pass 2                 2           0           2 buf_8
   ====================================  ==========  ==========  ==============

The stage ended with no pin over a ratio in the flow's ``check_antennas``
and no net without wires. The final stage, the GDS and sign-off were not
run on trial 5; top build 2 is the top built by ``make`` on the final lane
views.
