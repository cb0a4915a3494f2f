====================
dpf_top: Release 1.0
====================

Release 1.0 is the first hand-off of ``dpf_top``, the displaced-photon
pointing engine, with its hardened lane partition ``dpf_lane``. The lane is
signed off. The top is not signed off: slack, clocks, routing, DRC, LVS and IR
drop pass, and slew, capacitance and four antenna nets stay open (section 4).

1 Contents
==========

The release is the repository at commit ``8bf4305`` or a later commit that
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

The release was built this way from an empty build folder, in a clean clone
of commit ``5ae4395``, on 15 cores. ``make layouts`` took 169 minutes (lane
49, top 120), ``make signoff`` 37 and ``make handoff`` 6. The
later commits up to the release change only documents, the testbenches,
``signoff/dpf_lane.toml``, ``signoff/pending`` and the Makefile's sign-off
targets, and ``make layouts`` at the release commit redid no stage.

Every database of the rebuild is identical to the one of lane rebuild 2 and
top route 13, byte for byte (``final.odb``, netlists and SPEF of both levels,
the lane's views, every intermediate stage of both levels but the top's
placement database, whose successor is identical again). The hand-off views
and their check are identical to those built from top route 13. The records
of those runs (``runs/lane_rebuild.rst``, ``runs/top_route12.rst`` section 3)
therefore describe the release layout.

3 Figures
=========

The figures below are those of the release build. Sign-off figures are from
``make signoff``, and flat figures from its flat timing script.

.. table:: Release figures

   ==================================  ================  ====================================================
   Figure                              Limit             Release 1.0
   ==================================  ================  ====================================================
   Setup slack at ss, sign-off         0                 lane +1.510 ns, top +0.179 ns
   Hold slack at ff, sign-off          0                 lane +0.066 ns, top +0.072 ns
   Setup and hold slack, flat          0                 +0.225 ns at ss, +0.074 ns at ff
   ``clk_core`` insertion, flat        6.0 ns            5.934 ns at ss (66 ps to spare), 2.168 ns at ff
   ``clk_core`` skew, flat             0.8 ns            0.878 ns at ss (missed), 0.339 ns at ff
   ``hclk`` insertion, flat            6.0 ns            2.869 ns at ss
   Clock-pin slew                      150 ps            met at every corner and mode in sign-off
   Slew at ss, top                     0.75 ns           197 pins over, worst 5.129 ns
   Capacitance at ss, top              Liberty           2 pins over, worst 155.6 fF against 100.7 fF
   Antenna nets, top                   none              4
   Static IR drop, top                 2.0%              1.637% at a pessimistic 434.3 mW
   Static IR drop, lane                1.0%              0.166% at a pessimistic 97.3 mW
   Hold buffers                        8%                lane 2.38%, top 5.18% of logic cells
   Utilization, lane and top           50%, 45%          50.1%, 45.0% (top channels 33.12 um)
   Throughput                          300 Mclusters/s   300.01 Mclusters/s
   Power on the workload               none              top 233.4 mW, 38.9 mW a lane
   ==================================  ================  ====================================================

4 Listed misses
===============

The items below are not met. Each stands in ``signoff/pending`` with its best
figure and the attempts behind it, and the README lists the other known
weaknesses.

.. table:: Listed misses

   ======================  ===============================================================
   Item                    Release 1.0
   ======================  ===============================================================
   ``electrical`` (top)    slew over 0.75 ns on 197 pins at ss, 7 at tt and 3 at ff, and
                           capacitance over on 2 pins; long nets that the routed repair
                           sees shorter than their routes, and repair buffers without a
                           free site within 100 um
   ``antenna`` (top)       4 nets over an antenna ratio after three diode passes
   Flat clock skew         ``clk_core`` skew 0.878 ns at ss against 0.8 ns; the earliest registers are
                           far sinks below the ring SRAMs' capture gates
   Flat timing script      fails on the clock skew alone
   Lane mutant 94          caught by the lane's own bench, which does not count at a
                           release, so the lane's control mutants stand at 18 of 20 there
   ======================  ===============================================================

5 Verdicts
==========

The table gives the last line of each run at commit ``8bf4305``, in the
clone whose layouts were built from the empty folder. Lines from the logs are
in ``runs/release_1_0.txt``.

.. table:: Verdicts of release 1.0

   ============================  ==========================================================
   Run                           Verdict
   ============================  ==========================================================
   ``make signoff``, lane        ``SIGNOFF PASS dpf_lane``, 29 checks passed
   ``make signoff``, top         ``SIGNOFF OPEN dpf_top``, 29 checks passed, antenna and
                                 electrical open
   ``make signoff``, scripts     four-state, scan shift through all 32 chains, hold buffers,
                                 utilization, channels and IR drop pass; flat timing fails
                                 on the ``clk_core`` skew alone
   ``make handoff``              merged GDS reads back with every cell resolved; the
                                 Liberty models miss flat timing on 249 of 4,113 port
                                 figures, all on the scan chains through the lanes
   ``make release``, lane        ``SIGNOFF PASS dpf_lane``, 29 checks passed
   ``make release``, top         ``SIGNOFF FAIL dpf_top``, 29 checks passed, antenna and
                                 electrical failed, since the release bars allow no open
                                 item
   ============================  ==========================================================

The lane passes the release bars with lane mutants 91 and 94 surviving, since
only the design's own bench counts there (18 of 20 control mutants against a
bar of 70%). The top does not pass them, and release 1.0 goes out from the
best routed database with the misses of section 4 listed.
