=========================================================
Top routes 10 and 11: pins, bridge, clock balance, diodes
=========================================================

Top route 9 was open on one setup path (-0.211 ns at ss), on ``hclk`` port
skew (3.02 ns, one bridge register at the channel's south mouth), on
``clk_core`` port skew (0.81 ns), on clock-pin slew at tt (164 pins, up to
462 ps), on slew at ss (161 pins) and on antennas (985 nets). Flat, its
``clk_core`` insertion was 6.252 ns and its skew 1.219 ns at ss. Route 10
takes each class at its cause. Three trial runs (12 to 14) were built outside
make from route 9's netlist to try the changes; route 10 itself was built by
make at eight threads from the commit named in the README.

1 Causes and fixes
==================

**Bridge registers at the channel mouths.** The bridge's output registers
lie between the AHB pins on the south edge and the read multiplexer on the
spine. Global placement left them over ``u_lane2``'s footprint, and the
legalizer took them to the nearest free rows: ten at the mouth of the
channel east of ``u_lane2`` and seven beyond ``u_lane3``. A placement probe on
route 9's inputs found 199 cells inside a macro or hard blockage after global
placement, 25 of them bridge cells. Every bridge cell east of ``u_lane2``'s
west edge and south of the spine is now moved into the southwest gap at its
own height before legalization (26 cells on the trials). ``hclk``'s groups
came within 2.15 to 2.31 ns at the tree stage (route 9: 3.13 to 3.26 ns).

**Test and reset pins at the channel mouth.** The lanes' scan, test and reset
pins face the spine, but the top's were at the south mouth of the channel
between the south lanes. Their nets ran 700 um and more, some along the strip
under the lanes on met1 (``scan_in[11]``: 688 um of met1), and 62 of route 9's
161 slew violations were on them or on their port buffers' nets.
``buffer_ports`` skips ``scan_en`` and ``test_mode``, which are under case
analysis, so ``scan_en`` drove bridge registers directly at 2.03 ns of slew.
The pins moved to the east edge across the spine, and both inputs get a
``buf_8`` at their pin.

**Clock-pin slew.** The tree builder kept its 16-sink, 60 um leaves on the
main tree, but below the gates and on ``hclk`` it made leaves up to 620 um
across. Such nets are now split by 80 um squares of sinks, at most 16 sinks a
``clkbuf_8``, and the driver's own position counts in the spread: trial 14
left eight ``u_cal2`` capture registers within 87 um on a leaf buffer 443 um
away, at 560 ps at tt. Splitting the ungated register tree as well (trial 12)
put its split groups up to 0.83 ns after the target on the global routes, so
the register tree is left to the builder.

**Balance on the routes.** The register tree's common pad was sized on
placement estimates, and on the routes its leaves came up to 0.42 ns after
the lanes' registers. The global-route stage now makes the pad faster or
takes cells out, measured at the root's input, and moves late gates and SRAM
pins one buffer up; the ECO stage pads every group on the extracted routes,
and its first round makes the pad faster at the end. A group whose buffer
also drives clock buffers below gets a buffer of its own before it is padded:
padded at that buffer's input on trial 14, its delay reached the leaves
below, which came to 6.04 ns against the 5.56 ns they were padded to.

**Long nets and antennas.** The ECO stage runs twice, the second round on
the first one's extracted parasitics, and each round ends with a diode round:
every pin over a ratio gets a diode on the nearest free site within 50 um,
decap cells counting as free, and only those nets are routed again. On
trial 12 the first round placed 1,026 diodes up to 18.3 um from their pins and
the count fell from 984 nets to 208; trial 14 ended with 74.

2 Trial runs
============

Each trial failed somewhere, and each failure changed the flow:

.. table:: Trial failures and the change that followed

   =====  ==============================================  ==============================================
   Trial  What happened                                   Change
   =====  ==============================================  ==============================================
   12     split register groups 0.83 ns late on the        the register tree is not split
          global routes
   12     second round stopped: the incremental route's    no congestion report in the ECO stage
          report took a garbled file name (ODB-0269)
   13     routed ECO stopped on a buffer taken out of      on the detailed routes the pad is only made
          the common pad (GRT-0703)                        faster
   13     the resizer's swap left the extracted            the swap is made in the database, last, and
          parasitics inconsistent for the next padding     the register groups are padded ahead of it
          buffer (EST-0104)
   14     seven pad nets without wires after the ECO's     the diode round reconnects every net without
          detailed route                                   wires, and the stage stops on any left
   14     hold -15 ps at ff; the second round had          only the first round trims; hold margin
          trimmed the pad after its own hold repair        0.05 ns
   10     global route stopped (GRT-0013) taking out a     no cell is taken out after one was put back
          pad cell next to one put back
   =====  ==============================================  ==============================================

A sign-off preview of trial 14 (``--only antenna,slack,clocks,electrical``)
gave setup +0.178 ns at ss, hold -0.015 ns at ff on 47 endpoints, 51 clock
pins over 150 ps at tt, 165 slew pins at ss (worst ``u_cal2.u_macro/din0[3]``
at 4.425 ns) and 74 antenna nets.

3 Route 10
==========

Route 10 was built by make at eight threads from commit ``b44f8e3`` on the
rebuilt lane: place 485 s, clock tree 236 s, global route 751 s, detailed
route 1,436 s, routed repair 819 s and 679 s. Its first global route ended
with an overflow of 71 (route 9: 49), and both routed repair rounds ended
with no detailed-route violation. In the first round the common pad lost
four of its five ``clkbuf_2`` cells (0.671 ns) and 63 delay cells went into
96 groups; the second added one. The diode rounds took the nets over a ratio
from 196 to 64 (396 diodes) and from 78 to 32 (173 diodes).

.. table:: Route 9 and route 10, sign-off and flat timing

   ===============================  ===================  ===================
   Figure                           Route 9              Route 10
   ===============================  ===================  ===================
   setup at ss, sign-off            -0.211 ns            +0.222 ns
   hold at ff, sign-off             +0.015 ns            -0.036 ns, 1 path
   hclk port skew at ss             3.023 ns             passes
   clk_core port skew at ss         0.809 ns             0.790 ns
   clock pins over 150 ps at tt     164, up to 461.8 ps  29, up to 155.8 ps
   slew pins over 0.75 ns at ss     161                  143
   antenna nets                     985                  32
   flat clk_core insertion at ss    6.252 ns             6.203 ns
   flat clk_core skew at ss         1.219 ns             1.437 ns
   flat hclk insertion at ss        7.433 ns             2.848 ns
   ===============================  ===================  ===================

The sign-off figures are from the whole sign-off run of route 10, recorded
in ``runs/signoff.csv``: ``SIGNOFF OPEN dpf_top``, 26 checks passing, routing,
DRC and LVS among them, with antenna, slack, clocks and electrical open. The flat figures are from ``make
signoff-timing`` (``runs/top_route10_flat_summary.txt``,
``runs/top_route10_clock.txt``, ``runs/top_route10_paths.txt``).

The one hold miss launches from ``u_rx3.lane_data[86]``, whose group under
``u_rx3``'s data gate stayed about 0.7 ns early, into the scan input of
``u_vertex_bcast.vtx_data_east[35]``. The early groups (``u_rx3``'s and
``u_config``'s setting gates) and the late ones (``u_cal2``'s port 0 capture
registers, ``u_config.cal_wdata``) set the flat skew. After both rounds of
the routed balance those gates stood 0.45 to 0.7 ns before its target on its
own estimates (``u_config``'s setting gates at 4.56 to 4.60 ns against
5.27 ns); why their pads were refused was not traced, and the 0.6 ns slew
check on new delay cells is the likely cause. The 143 slew
pins at ss are long nets whose buffers found no free site within 50 um
(18 to 20 a round).

The other scripts of ``make signoff`` pass on route 10: the four-state reset
simulation of the RTL and of route 10's netlist, the scan shift through all
32 chains (shortest 97, longest 607 flops on the top), hold buffers (2.37%),
utilization (45.0%), channels (33.12 um) and IR drop (1.594% at a
pessimistic 433.2 mW). Not run on route 10: the hand-off views (``make
handoff``) and the release.

4 Route 11
==========

A probe on route 10's final database showed why its early gates stayed
unpadded: the sparse tree reached ``u_config``'s setting gates and ``u_rx3``'s
data gate at 0.84 and 0.94 ns of slew at ss, and the pad check, which read the
new delay cell's input as well, refused every cell there; the cells' own
outputs were at 0.08 to 0.11 ns. Route 11 checks the output only (commit
``0476678``) and was built by make at eight threads from the tree stage on,
with route 10's placement. The first routed round took three of the five
common pad cells out (0.514 ns) and put 106 delay cells into 102 groups; the
groups' means on the extracted routes came within 4.96 to 5.50 ns after the
first round and 5.18 to 5.55 ns after the second. The diode rounds took the
antenna nets from 1,010 to 194 and from 197 to 52.

.. table:: Routes 10 and 11, sign-off and flat timing

   ===============================  ===================  ===================
   Figure                           Route 10             Route 11
   ===============================  ===================  ===================
   setup at ss, flat                +0.221 ns            +0.068 ns
   hold at ff, flat                 -0.040 ns, 1 path    +0.050 ns
   slack in sign-off                hold open            passes
   clk_core port skew at ss         0.790 ns             passes
   clock pins over 150 ps at tt     29, up to 155.8 ps   29, up to 158.5 ps
   slew pins over 0.75 ns at ss     143                  179
   antenna nets                     32                   52
   flat clk_core insertion at ss    6.203 ns             5.992 ns
   flat clk_core skew at ss         1.437 ns             0.858 ns
   flat hclk insertion at ss        2.848 ns             3.675 ns
   ===============================  ===================  ===================

Route 11's whole sign-off run gave ``SIGNOFF FAIL dpf_top`` with 26 checks
passing: slack failed only because its pending row no longer had a miss under
it (setup +0.085 ns, hold +0.049 ns); with the row dropped, the slack check
alone passes. Antenna, clocks and electrical stay open. The flat figures are in
``runs/top_route11_flat_summary.txt``, ``runs/top_route11_clock.txt`` and
``runs/top_route11_paths.txt``. The skew runs from ``u_vertex_bcast``'s and
``u_rx2``'s registers among the earliest to ``u_cal2``'s port 0 capture
registers, the latest (4.849 to 5.707 ns of mean arrival). Slew at ss grew to
179 pins, the worst on ``u_cal2``'s data inputs (5.03 ns) across the
southwest gap, where 15 to 17 buffers a round found no free site. The other
scripts of ``make signoff`` pass on route 11 as on route 10 (hold buffers
2.32%, IR drop 1.594% at a pessimistic 433.5 mW).
