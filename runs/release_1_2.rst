=====================================
Release 1.2: Counter Restart Patch
=====================================

Release 1.2 is release 1.1's top route 18 with one functional change made on
the signed-off layout: a write to a counter restarts it at the events of its
own core cycle instead of clearing it and losing them (specification,
section 9.5). The lane and every stage of both levels are release 1.1's. This
record gives the base, the patch, what it changed and the verdicts. Every run
below was made in a clean clone under ``/var/cache`` with its own empty build
folder, at eight threads.

1 Base
======

Release 1.1 was built again from an empty build folder with
``make -j2 layouts`` at ``da649a8`` (7,826 s). All 41 layout outputs of both
levels, from the synthesized netlists to both GDS files, carry the checksums
of ``release_stages.txt`` (``release_1_1_rebuild.txt``), so no difference
had to be traced. That build is the patch's base. Its flow scripts, RTL and
bench are unchanged at the release commit, so ``make layouts`` keeps every
stage of both levels and adds only the patch's stages. On the 1.2 build at
``afe0dd8`` it redid no stage of either level.

2 Patch
=======

The RTL change is three lines of ``dpf_config.sv``: the clear loads the
registered event count in place of zero. In the netlist each counter bit's
register takes its D pin from a gate that goes low while the counter's clear
is high. The new function needs D | (clear & event) on the bits that an event
reaches: bit 0 of all ten counters and bits 1 and 2 of the three per-stream
counts. One ``sky130_fd_sc_hd__a21o_1`` a bit does this, so the patch adds 16
cells.

``eco/counter_restart.tcl`` finds the counter and event registers by name,
finds each counter's clear as the one net that all 16 of its D gates share
through buffers, and checks from the Liberty function that the clear forces
the gate low. Each new gate takes the copy of its event whose driver lies
nearest the counter. On a first trial it took the event register's own net,
which put up to 1.5 mm of new wire on three far registers and 13 pins over
the slew limit (review finding F1).

Each new cell is placed by the legalizer alone, every other cell locked, on
free sites within 25 um of its register, after the fillers there are taken
out. Sites under another net's met1 are kept out. On a trial without that
rule the router could reach the new pins only by moving 29 neighbouring
nets, a clock net among them. The 58 nets whose pins changed are routed
again, and every other net's paths are set FIXED while the detailed router
runs and compared with their raw records afterwards. The free sites are
filled again, the result is extracted at ss in the same session and the
stage stops on any slew or load violation.

.. table:: Patch stage, ``make layouts`` at ``afe0dd8``

   ==================================  ==================================================
   Item                                Result
   ==================================  ==================================================
   Cells added                         16 ``a21o_1``, 2.7 to 19.7 um from their registers
   Cells moved, removed or resized     none; 1,309 fillers taken out, 1,308 put back
   Nets rerouted                       58, all of them nets whose pins changed
   Other nets                          23,694 kept exactly, none released to the router
   Detailed route                      0 violations after 3 iterations
   Antenna                             no pin over a ratio, no diode needed
   Hold of the new paths at ff         +0.068 to +0.445 ns at placement, pin loads only
   Slew and load at ss, routed         no violation
   Run time                            224 s, 7.4 GB
   ==================================  ==================================================

The new paths run from the event copies into the counters, and their worst
routed setup slack at ss is 2.46 ns. ``release_1_2_patch_record.txt`` lists
every cell added and every net rerouted with its length before and after.
The 58 nets grew by 1,589 um in all, most of it on the ten clear nets, which
reach 16 gates each and were routed again whole.

3 Layout comparison
===================

``scripts/physical/gds_compare.py`` compared release 1.1's and 1.2's top GDS
layer by layer (``release_1_2_gds_compare.txt``). The lane and SRAM cells are
identical and placed alike, and the lane's GDS is byte-identical to release
1.1's (stage record). Twenty of 53 layers differ, and all 29 clusters of
changes lie within the boxes of the patch's cells, fillers and rerouted nets
that the patch record writes, with 0.5 um of margin. The picture shows the
patched area with the new cells marked and every changed shape in red.

.. image:: release_1_2_patch.png
   :width: 600

.. table:: Release 1.1 against 1.2

   ============================  ==============  ==============
   Figure                        Release 1.1     Release 1.2
   ============================  ==============  ==============
   Cell area, sign-off           313,987 um2     314,108 um2
   Wire length, sign-off         3.487 m         3.489 m
   Setup slack at ss, sign-off   +0.364 ns       +0.360 ns
   Hold slack at ff, sign-off    +0.088 ns       +0.089 ns
   Setup slack at ss, flat       +0.307 ns       +0.303 ns
   Hold slack at ff, flat        +0.080 ns       +0.080 ns
   ``clk_core`` insertion, flat  5.939 ns        5.939 ns
   ``clk_core`` skew, flat       0.663 ns        0.663 ns
   ============================  ==============  ==============

The flat clock report is release 1.1's at every corner and mode to the
picosecond, since no clock net changed. The worst setup path, from
``clu2_data[1]`` to the calibration port's clock gate, keeps its wires and
lost 4 ps in three ``buf_6`` repeaters of the spine, whose slew rose by 2 ps
with the coupling of new wires beside them.

4 Equivalence
=============

``make eco-equiv`` proves the patched layout's netlist equivalent to the
patched RTL in functional mode: 8,084 of 8,084 compare points proven by one
induction step, 0 unproven, in 514 s (``release_1_2_equiv.txt``). The same
check fails on release 1.1's netlist at the 16 counter bits and the three read
data nets behind them, and on netlists with one restart gate on another
counter's clear or on the event ahead of its register. The sign-off command's
own ``equiv`` (against the synthesized patched RTL) and ``rtl`` checks pass
as well.

5 Verdicts
==========

.. table:: Runs of release 1.2

   ===============================================  ===============================================
   Run                                              Result
   ===============================================  ===============================================
   ``signoff run signoff/dpf_lane.toml``            ``SIGNOFF PASS dpf_lane``, 29 checks, 371 s
   ``signoff run signoff/dpf_top_eco.toml``         ``SIGNOFF FAIL``: 30 passed; ``frozen`` failed on
   (``afe0dd8``)                                    an exception that matched no change, ``record``
                                                    had no row
   ``signoff run signoff/dpf_top_eco.toml``         ``SIGNOFF PASS dpf_top_eco``, 31 checks, 895 s;
   ``--record`` (``908f7f6``)                       figures written to ``signoff.csv``
   ``make release`` (``6673019``)                   ``SIGNOFF PASS dpf_lane``, 29 checks, and
                                                    ``SIGNOFF PASS dpf_top_eco``, 32 checks, with
                                                    the release bars; stage record written
   four-state, scan shift, flat timing, physical    every script passes on the patched top
   ``make eco-equiv``                               PASS, 8,084 points
   ``make handoff``                                 0 of 4,113 model figures miss, worst 2 ps
   ===============================================  ===============================================

Each new check was seen to fail on a bad input. On release 1.2's build,
``make equiv-top-fault`` (1,306 s) ends in FAIL at exactly the 19 listed
points with the restart cells taken out, stops at the clock domain test with
an event register moved to ``hclk``, and fails at ``counter_q[49]`` and
``counter_q[0]`` with a restart gate on counter 4's clear and on the event
ahead of its register; ``make eco-record-fault`` fails on the top's first
routed repair (517 cells added, 8 moved, 137 clock nets rerouted).
``make stage-compare-fault`` fails on a record with one changed checksum, and
``make physical-gds-compare-fault`` finds exactly a moved cell and an added
met2 strip in an edited copy of release 1.1's GDS, and fails when the strip
lies outside the expected regions.

Release 1.2 was later built from an empty build folder in a clean clone of
the release commit ``9d3d4a6`` with ``make -j2 layouts``, ``make signoff``,
``make handoff`` and ``make release`` (``release_1_2_rebuild.txt``): the same
verdicts and figures, and 65 of the 66 stage outputs with this record's
checksums; the top's placement database differs in the orientation of two
repeaters, which the tree stage sets again (``doc/release.rst``, section 5).
