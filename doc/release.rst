====================
dpf_top: Release 1.0
====================

Release 1.0 is the first hand-off of ``dpf_top``, the displaced-photon
pointing engine, with its hardened lane partition ``dpf_lane``. Its layout is
top route 14 on lane rebuild 2. The lane is signed off. The top is not signed
off: slack, clocks, routing, DRC, LVS and IR drop pass in sign-off, flat
timing meets every limit at both corners, and slew, capacitance and eight
antenna nets stay open (section 4).

1 Contents
==========

The release is the repository at commit ``5058c68`` or a later commit that
changes only documents and run records, and the files that ``make`` builds
from it. The table lists where each part is found.

.. table:: Release contents

   ===============================  ==============================================================
   Part                             Where
   ===============================  ==============================================================
   RTL of both levels               ``rtl/``, ``rtl/lane/``, ``rtl/top/``
   Testbenches, reference model     ``tb/``
   Constraints by level and mode    ``constraints/``
   Flow scripts                     ``flow/lane/``, ``flow/top/``, ``flow/common/``
   Sign-off configurations          ``signoff/``, with the open items in ``signoff/pending``
   Specification and notes          ``doc/specification.rst``, ``doc/interface.rst``,
                                    ``doc/integration.rst``, ``doc/design_review.rst``
   Run records                      ``runs/``
   Hand-off views                   ``build/handoff/`` from ``make handoff``: assembled GDS, LEF,
                                    Liberty at ss, tt and ff, netlists with and without supply
                                    pins, SPEF of both levels at each corner, SDC by mode
   ===============================  ==============================================================

2 Rebuilding
============

The release is rebuilt from a clean clone with the commands below, in this
order. Every OpenROAD stage runs at eight threads, so the databases repeat
exactly at that count.

.. code-block:: sh

   make layouts     # both levels to GDS
   make signoff     # sign-off command on each level, then the project's scripts
   make handoff     # hand-off views and their check against flat timing
   make release     # both levels again, with the release bars

Both levels were built this way from an empty build folder, in a clean clone
of commit ``5ae4395``, on 15 cores. ``make layouts`` took 169 minutes (lane
49, top 120). Every database came out identical, byte for byte, to lane
rebuild 2 and top route 13, but for the top's placement database, whose
successor is identical again. ``make signoff`` (37 minutes), ``make handoff``
(6 minutes) and ``make release`` at commit ``8bf4305`` judged that build
first (section 5).

Commit ``c560625`` then changed the routed repair alone. Its two rounds, the
final stage and the GDS were built by make at eight threads in a worktree
whose build folder held copies of the clean build's databases, which gave top
route 14 (``runs/top_route14.rst``, 63 minutes), and the route 14 databases
were copied into the clone's build folder. ``make layouts`` there redid no
stage, and ``make signoff`` (at ``c560625``), ``make handoff`` and
``make release`` (at ``5058c68``) judged the release. Later commits change
only documents and run records.

3 Figures
=========

The figures below are those of the release. Sign-off figures are from
``make signoff``, and flat figures from its flat timing script.

.. table:: Release figures

   ==================================  ================  ====================================================
   Figure                              Limit             Release 1.0
   ==================================  ================  ====================================================
   Setup slack at ss, sign-off         0                 lane +1.510 ns, top +0.199 ns
   Hold slack at ff, sign-off          0                 lane +0.066 ns, top +0.062 ns
   Setup and hold slack, flat          0                 +0.242 ns at ss, +0.064 ns at ff
   ``clk_core`` insertion, flat        6.0 ns            5.935 ns at ss, 2.168 ns at ff
   ``clk_core`` skew, flat             0.8 ns            0.744 ns at ss, 0.285 ns at ff
   ``hclk`` insertion, flat            6.0 ns            2.861 ns at ss
   Clock-pin slew at tt                150 ps            145.7 ps
   Slew at ss, top                     0.75 ns           184 pins over, worst 5.13 ns
   Capacitance at ss, top              Liberty           1 pin over, 31.4 fF against 27.6 fF
   Antenna nets, top                   none              8
   Static IR drop, top                 2.0%              0.553% on the workload, 1.637% at a pessimistic
                                                         434.3 mW
   Static IR drop, lane                1.0%              0.021% on the workload, 0.166% at a pessimistic
                                                         97.3 mW
   Hold buffers                        8%                lane 2.38%, top 5.08% of logic cells
   Utilization, lane and top           50%, 45%          50.1%, 45.0% (top channels 33.12 um)
   Throughput                          300 Mclusters/s   300.01 Mclusters/s
   Power on the workload               none              top 233.5 mW, 38.9 mW a lane
   ==================================  ================  ====================================================

4 Listed misses
===============

The items below are not met. The first two stand in ``signoff/pending`` with
their best figure and the attempts behind them, and the README lists the
other known weaknesses.

.. table:: Listed misses

   ======================  ===============================================================
   Item                    Release 1.0
   ======================  ===============================================================
   ``electrical`` (top)    slew over 0.75 ns on 184 pins at ss, 4 at tt and 1 at ff, and
                           capacitance over on 1 pin; long nets that the routed repair
                           sees shorter than their routes, and repair buffers without a
                           free site within 100 um
   ``antenna`` (top)       8 nets over an antenna ratio after three diode passes (route
                           13: 4)
   Lane mutant 94          caught by the lane's own bench, which does not count at a
                           release, so the lane's control mutants stand at 18 of 20 there
   ======================  ===============================================================

5 Verdicts
==========

The table gives the last line of each run in the clone. Lines from the logs
are in ``runs/release_1_0.txt``.

.. table:: Verdicts of release 1.0, top route 14

   ============================  ==========================================================
   Run                           Verdict
   ============================  ==========================================================
   ``make signoff``, lane        ``SIGNOFF PASS dpf_lane``, 29 checks passed
   ``make signoff``, top         ``SIGNOFF OPEN dpf_top``, 29 checks passed, antenna and
                                 electrical open
   ``make signoff``, scripts     every script passes: flat timing, four-state, scan shift
                                 through all 32 chains, hold buffers, utilization, channels
                                 and IR drop
   ``make handoff``              merged GDS reads back with every cell resolved; the
                                 Liberty models miss flat timing on 245 of 4,113 port
                                 figures, all on the scan chains through the lanes
   ``make release``, lane        ``SIGNOFF PASS dpf_lane``, 29 checks passed
   ``make release``, top         ``SIGNOFF FAIL dpf_top``, 29 checks passed, antenna and
                                 electrical failed, since the release bars allow no open
                                 item
   ============================  ==========================================================

The first judgement of the clean build, identical to top route 13, at commit
``8bf4305`` gave the same sign-off and release verdicts, with 4 antenna nets,
197 slew pins and 2 capacitance pins, and ``make signoff``'s flat timing
script failed there on the clock skew (0.878 ns).

The lane passes the release bars with lane mutants 91 and 94 surviving, since
only the design's own bench counts there (18 of 20 control mutants against a
bar of 70%). The top does not pass them, and release 1.0 goes out from the
best routed database with the misses of section 4 listed.
