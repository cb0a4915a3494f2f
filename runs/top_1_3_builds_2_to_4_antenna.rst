=====================================================
Top builds 2 to 4: the top on the 0.06 um2 lane abstract
=====================================================

What was run
============

* Top build 2: ``make layouts`` in a clone of ``aa9c660`` from an empty
  build folder (the lane built again, then the top on the lane abstract that
  gives every input 0.06 um2 of gate area and no diffusion area), eight
  threads. Sign-off and ``make signoff-timing`` ran in that build folder
  after the lane's own sign-off (``runs/top_1_3_build2_signoff.txt``,
  ``runs/top_1_3_build2_flat.txt``).
* Top build 3: ``make layouts`` in a clone of ``d627322`` on a copy of build
  2's build folder; only the routed repairs and later stages ran again (the
  stage record compares content), with up to six antenna buffer passes that
  stopped after two passes without a new low. Sign-off ran
  (``runs/top_1_3_build3_signoff.txt``).
* Top build 4: the same at ``6e89dfe`` (the pass repeats while any pin is
  left, up to six times). Sign-off and ``make signoff-timing`` ran in that
  build folder after the lane's own sign-off
  (``runs/top_1_3_build4_signoff.txt``, ``runs/top_1_3_build4_flat.txt``,
  layout picture ``runs/top_1_3_build4.png``).

The antenna figures are the flow's ``check_antennas`` on the top and
sign-off's ``antenna`` check, both of which see a lane or SRAM as its LEF.
No flat measurement of any GDS was made.

Antenna counts of the second routed repair
==========================================

.. table:: Pins over an antenna ratio after each pass (flow's reports)

   ==========================  ========  ========  ========
   Pass                        build 2   build 3   build 4
   ==========================  ========  ========  ========
   start                       114       114       114
   diode pass 0                53        53        53
   diode pass 1                26        26        26
   diode pass 2                20        20        20
   antenna buffer pass 0       5         5         5
   antenna buffer pass 1       1         1         1
   antenna buffer pass 2       2         2         2
   antenna buffer pass 3       not run   1         1
   antenna buffer pass 4       not run   not run   0
   ==========================  ========  ========  ========

The three builds agree pass for pass (same inputs, eight threads). The
pins left after a pass are mostly new ones: each pass's detailed route
also reroutes about 330 nets whose wires end on a router box edge, and
some come back with a long run.

* Build 2 ended with ``u_lane1/cfg_win_z[0]`` (met4, side area ratio 7,586
  against 4,869 with its diodes) and ``u_lane2/vtx_data[208]`` (4,878
  against 4,000). Sign-off: ``antenna`` fails on these two nets; 27 checks
  pass; ``electrical``, ``clocks`` and ``record`` are open as on top build
  1 (pending rows).
* Build 3 ended with ``u_config.cal_write_n`` register input D (a met1 run,
  ratio 2,943 against 400). Sign-off: ``antenna`` fails on that net; the
  rest as build 2.
* Build 4 ended with no pin over a ratio in the stage and in the final
  stage's report (``final.antenna.rpt`` empty). Its second routed repair
  took 3,815 s; it placed 29 antenna buffers (``buf_8``) in all. Sign-off:
  ``SIGNOFF OPEN dpf_top``, 28 checks pass, ``antenna``, ``drc`` and
  ``lvs`` among them; ``electrical`` (11 pins at up to 0.810 ns of slew at
  ss against 0.75, one tree buffer's net), ``clocks`` (clock pin slew at tt
  up to 176.82 ps against 150 at 8 pins) and ``record`` (release 1.2's
  figures) are open, each with its pending row; setup +0.229 ns, hold
  +0.095 ns, 189.89 mW on the workload. ``make signoff-timing``: setup
  +0.274 ns at ss, hold +0.087 ns at ff flat, clk_core insertion 6.514 ns
  at ss against 6.0 (skew 0.759 ns), and ``vtx_`` 4.035 ns against its
  3.50 ns budget, as build 2.

Timing of build 2
=================

The second routed repair ended at +0.334 ns setup at ss and +0.100 ns hold
at ff before its antenna passes (builds 3 and 4 the same). Sign-off of
build 2: setup +0.230 ns, hold +0.095 ns, 189.89 mW on the workload.
``make signoff-timing`` on build 2: setup +0.275 ns at ss and hold +0.087
ns at ff flat; clk_core insertion 6.514 ns at ss against the
specification's 6.0 ns (skew 0.759 ns); the lane port group ``vtx_`` has an
outside share of 4.035 ns against its 3.50 ns budget, and ``in_`` now fits
(6.437 against 6.50).
