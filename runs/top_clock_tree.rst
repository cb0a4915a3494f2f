=====================
Top Clock Tree
=====================

The top's ``clk_core`` tree is built by ``flow/top/cts.tcl`` on the placed top.
The lanes are read through their Liberty views, so the lane registers' arrival
is taken as the arrival at the lane clock pin plus the lane's own mean
insertion (2.557 ns at ss and 0.930 ns at ff, from the lane's final report).

1 Trunk
=======

Six ``clkbuf_16`` stages were first set about 270 um apart::

   CLOCK trunk 2.441 ns over 2.218 mm, 1.101 ns/mm at the slow corner

A stage takes about 0.24 ns at the slow corner almost whatever its wire, so
the stages now stand about 500 um apart, where the wire's own delay is still
small::

   CLOCK trunk 1.744 ns over 2.217 mm, 0.787 ns/mm at the slow corner

2 Branches
==========

With every top sink on one tree, the builder hung the 46 clock gates on its
leaves, and their registers came 0.8 to 1.8 ns after the ungated registers.
The gates and the twelve SRAM clock pins were then given a sparse tree of
their own, so that each could take its own delay. The builder's tree to them
took about 2 ns from its root across the die, and with their own branch the
gated registers still came up to 0.45 ns after the lane registers, the
latest of all::

   CLOCK clk_core slow  groups and pins  126  mean min  3.810  max  5.836 ns

The trial with buffers 300 um apart was slower still (5.10 to 5.98 ns after
padding, 24 groups late). A late gate is now moved up its tree one buffer at
a time. A raised gate loads the net above it and delays the gates below it,
so the groups are measured again after each round. Every other group (a leaf
net of the register tree, a gate, an SRAM pin) is padded with delay cells at
its input to the lanes' mean.

.. table:: Group mean arrivals, func mode, placement estimates

   ===========================  ===============  ===============
   Step                         ss (ns)          ff (ns)
   ===========================  ===============  ===============
   tree built                   3.98 to 6.26     1.64 to 2.57
   gates raised, groups padded  5.30 to 5.62     2.11 to 2.27
   target (lane registers)      5.571            -
   ===========================  ===============  ===============

The round-based raising moved 24 gates in four rounds, after which no group
came after the target. After repair at both corners the stage closed at
+0.015 ns setup (ss) and +0.098 ns hold (ff) on placement estimates. The worst
setup path runs from ``clu0_data`` to the enable of ``u_config.u_port_gate``,
a gate raised 1.9 ns ahead of its registers.

3 First global route
====================

The first global route after the tree did not converge: 49 extra iterations
in 27 minutes of one thread, after which it was stopped. A run of three
iterations gave::

   met1   447822  161032  35.96%   1 /  0 / 112
   met2   460157  180614  39.25%   0 /  2 / 1021
   met4   284389   66564  23.41%   1 /  3 / 859
   met5    57384    8773  15.29%   3 /  0 / 611
   Total                           6 /  5 / 2608

Of 2,037 congested cells, 1,847 had no capacity at all. The nets that crossed
them most ran from the spine to cells under the south lanes (248 cells), which
the legalizer had placed in the strip between the lanes and the core edge,
since the floorplan kept it free only with soft blockages. Those strips and
the plain channels between the lanes now carry hard blockages. The rest of the
overflow came from the sparse tree's nets, which cross the southeast
calibration SRAM on the way to its clock pin on the core edge.

4 Second global route
=====================

With the hard blockages the placed top alone still overflowed by 1,300 after
three iterations, again in routing cells without capacity across the east
SRAMs, while the placement trial's own script routed the same placement
without overflow in 105 s. The difference was the router's pin access, which
the trial runs first: without access points the SRAM pins sat in routing
cells that the macros fill. The channel between the lanes was also brought to
33.12 um, so that the east half keeps the offset into the 6.9 um routing cells
that routed cleanly before.

Held to met4 and met5, the clock nets still overflowed after 20 iterations,
so they route on met3 to met5. The trunk and the lanes' H were inserted as
plain buffers, and the router applies the clock range only to nets marked as
clock nets: the trunk's run along the spine first went to met1. Those nets are
now marked.

.. table:: Second global route, placement estimates before and routed repair after

   ==========================  ==========  ==========  ==========  ========
   Step                        WNS ss      TNS ss      Hold ff     Overflow
   ==========================  ==========  ==========  ==========  ========
   clock tree, after repair    -1.417      -1.518      +0.100      -
   global route, first         -1.271      -1.999      -0.030      53
   global route, repaired      -1.603      -1.955      -0.021      53
   ==========================  ==========  ==========  ==========  ========

The worst path is the AHB address decode into ``ahb_hreadyout`` and
``ahb_hresp``: two hold buffers of 1.3 ns each on the address input, and a
``nor3_4`` driving 0.17 pF at 2.6 ns slew, which the repair on global routes
did not buffer. The next is ``scan_in[5]`` into ``u_lane0`` in functional mode
(-0.352 ns), through a ``buf_8`` driving 0.69 pF. The repair on extracted
parasitics in the final stage takes both.

5 Detailed route and flat timing
================================

The detailed route of the second global route ended with no violations, and
2,007 nets over an antenna ratio, since the antennas are left to the final
stage. Flat timing of that layout (``make signoff-timing`` on its netlist,
with the top's and every lane copy's extracted parasitics) gave::

   CLOCK  top  func  slow  clk_core 15041 sinks  insertion  6.585 ns (limit 6.0)  skew  1.143 ns (limit 0.8)  FAIL
   CLOCK  top  func  slow  hclk        93 sinks  insertion  6.312 ns (limit 6.0)  skew  0.990 ns (limit none)  FAIL
   TIMING top  func  slow  setup wns  -2.164 tns   -4.458  hold wns   0.307 ...  FAIL
   CLOCK  top  func  fast  clk_core 15041 sinks  insertion  2.512 ns (limit 6.0)  skew  0.485 ns (limit 0.8)  PASS
   TIMING top  func  fast  setup wns   4.306 tns    0.000  hold wns   0.037 ...  PASS

.. table:: Mean register arrival at ss, flat, extracted

   =====================  =======  =======  =======
   Group                  min      mean     max
   =====================  =======  =======  =======
   top registers          5.129    5.455    6.272
   lane registers         5.258    5.43     5.707
   SRAM clock pins        5.295    5.56     5.734
   =====================  =======  =======  =======

The lanes and SRAM pins sit where the tree put them, but the top's own
registers spread over 1.14 ns once routed, against 0.43 ns between group means
on placement estimates. The latest are the gated branches that span the die,
such as ``u_config.cal_wdata`` behind the configuration port gate (registers
beside all four calibration SRAMs, up to 6.27 ns). Balancing on placement
estimates does not hold for such branches. The next step is a clock ECO on the
routed database that measures each group on extracted parasitics and pads or
raises it again, with the die-wide gated branches split by SRAM.

On the same layout the top's hold buffers are 1.28% of its cell area, and the
static drop with 3.2 um met5 straps is 1.54% on VPWR and 1.51% on VGND at
417.8 mW (``make signoff-physical``), within the top's 2.0% share. The
four-state reset simulation passes on its netlist with the routed lanes.

6 Final stage and sign-off
==========================

The final stage repaired on both corners' extracted parasitics and moved two
stray cells (section 5 of the table's record), then rerouted the 717 nets
whose pins had changed. Among the routed nets the detailed router came down
from 9,000 violations to about 250 in 30 passes and then hardly moved, at two
minutes a pass, so it was capped there. The antenna repair failed twice in its
own legalizer (DPL-0036) and is now left out. The result is worse than the
layout before it::

   TIMING top  func  slow  setup wns -16.637 tns -935.636  hold wns   0.278 ...  FAIL
   CLOCK  top  func  slow  clk_core 15041 sinks  insertion  6.541 ns (limit 6.0)  skew  1.072 ns (limit 0.8)  FAIL
   CLOCK  top  func  fast  clk_core 15041 sinks  insertion  2.486 ns (limit 6.0)  skew  0.450 ns (limit 0.8)  PASS

Sign-off of that layout, in four runs by group of checks:

.. table:: Sign-off of the final top, both modes, ss, tt and ff

   ===========================================  ===============================================
   Checks                                       Outcome
   ===========================================  ===============================================
   lock, design, size, levels                   pass
   gatesim, equiv, rtl, power, ir               pass
   structure, crossings                         pass once ``ahb_htrans[0]`` was listed as read
                                                by no logic and the crossing entries named the
                                                netlist's registers
   corners, parasitics, sdc, constrained,       pass
   exceptions, placement, macros, grid
   slack                                        -16.65 ns setup at ss (AHB decode), -16.08 ns
                                                on ``scan_out[4]``, -0.53 ns at ff
   clocks                                       port skew 0.749 ns (limit 0.5), clock-pin slew
                                                1,389 ps at tt on 350 pins
   electrical                                   415 slew and 61 capacitance misses at ss
   routing                                      16 shorts, 284 rule violations
   antenna                                      1,994 nets
   drc                                          79 deck violations (m5.2 34, m2.2 24,
                                                via4.2 10, m3.2 5, m2.7 4, m1.2 2)
   lvs                                          62 wires touching ``u_cal2``'s inner met1,
                                                one short of VPWR, VGND and ``_02011_``
   ===========================================  ===============================================

The reroute of hundreds of nets through a routed top is the cause of most of
these. The next pass keeps the detailed route of top route 1 and fixes its
two setup misses, its antennas and the clock spread as small ECO rounds, each
with only the touched nets rerouted.

7 Second pass: trunk, hclk, far sinks, padding on the routes
============================================================

Top route 1's flat figures were read path by path (``report_checks`` on its
extracted parasitics, section 5) before the flow was changed:

* ``hclk``: the port's driving cell drove 0.49 pF at 3.7 ns slew to a root
  buffer that the builder had put 1.2 mm east of the pin, and the
  registers' leaves carried up to 0.48 pF; insertion 6.31 ns.
* ``clk_core``: the latest registers (6.27 ns) were six ``cal_wdata``
  registers of ``u_config``'s port gate in the southeast corner, hung by the
  builder on a level-two net 2.5 mm from its buffer.
* setup: the AHB decode gate ``_16178_`` stood 730 um from the bridge; six
  logic gates stood over 300 um from the median of their pins.
* antennas: 1,307 of the 2,007 nets were long met3 runs into cell gates.

The flow changed accordingly (commit ``a5bba0a`` and the commit after it):
a trunk of four stages 750 to 1,000 um apart (1.347 ns over 2.214 mm,
0.608 ns/mm at ss on placement estimates, from 0.787 ns/mm); the ``hclk``
tree from a pair of inverters at its pin; a ``clkbuf_8`` for clock sinks over
700 um from their driver (50 buffers), beside the near sinks' buffer rather
than below it; the register and sparse roots on the tap's input, one stage
ahead of the lanes' H; gates and SRAM pins raised up the sparse tree when
late; ``hclk``'s groups padded to its latest; on the global routes, the
groups measured again and padded; stray gates moved to the median of their
pins; antenna jumpers on the global routes.

.. table:: Runs of the second pass, flat at ss (func) with extracted parasitics

   ================  ========  ========  ==========  =========  =========  ==========
   Run               Setup     Hold ff   Insertion   Skew       hclk ins.  Antennas
   ================  ========  ========  ==========  =========  =========  ==========
   top route 1       -2.164    +0.037    6.585       1.143      6.312      2,007
   top route 2       -0.604    +0.014    6.904       1.720      4.965      1,352
   top route 3       -0.533    -0.204    6.905       1.731      7.388      1,309
   top route 4       -0.674    +0.050    6.000       0.900      6.439      1,315
   ================  ========  ========  ==========  =========  =========  ==========

Top route 2 met setup at +0.076 ns on its global routes; its flat misses were
the AHB decode (-0.604 ns: a decode net that repair buffered in a loop of six
``buf_16`` across the south of the die, since the bridge's logic is pulled
between AHB pins 1.5 mm apart) and the clock. On its global routes the lanes
were the earliest groups (4.92 ns) and the top's up to 0.63 ns after them.

Its sign-off run (whole, without ``--record``) found no routing, DRC or LVS
violation, the first time at the top; those three checks failed only on their
pending rows, which no longer matched, and 23 checks passed.

Top route 3 padded the lanes as well, at the root of their H (a delay cell at
a lane's pin drives the lane's clock input and overshot every need), to up to
0.35 ns after their own arrival (groups 5.14 to 5.59 ns on the global routes).
Its antenna check then stopped (ANT-0008) after an incremental route that
ended with overflow, and the full route added to recover broke ``hclk``
(7.39 ns) and hold (-0.204 ns at ff): rejected.

Top route 4 kept that full route and cloned every clock gate whose registers
span over 1.5 mm, once for each quarter of the die that holds them
(``u_config``'s port gate into four, the vertex ring's beat and write gates
into two each). Its tree met the insertion limit at ss (6.000 ns) and missed
skew by 0.10 ns; at ff 2.245 ns and 0.384 ns. Once extracted the lanes came
last (registers 5.33 to 5.71 ns mean, the top's 4.81 to 5.28 ns), so the pad
at their H root is capped at 0.15 ns from then on.

Two figures of this table needed a fix in the flow before they could be
trusted: ``insert_buffer`` had given 41 nets the names of other far-sink
buffers, and flat timing found no parasitics for them (top route 2 read
1.549 ns of skew before the fix and 1.720 ns after). The ECO stage now
renames such nets.

8 Routed repair
===============

Top route 4's sign-off run left slew (521 pins over 0.75 ns at ss, worst
3.34 ns), capacitance (six pins, among them ``hclk``'s root inverter at
948 fF) and the AHB decode (-0.674 ns) open. A repair on its extracted
parasitics (``repair_design``, ``repair_timing``) met setup on the estimates
(+0.028 ns) with 127 buffers and 116 resized cells. Held in place, the
resized cells overlapped their neighbours (44 overlaps); set free, they
were legalized, and 489 nets were rerouted. The router stopped once on a pin
without access (DRT-1231, a register's RESET_B beside a new buffer), which
the stage now handles by destroying that net's wires and routing again. The
result was worse than the layout it came from::

   TIMING top  func  slow  setup wns -20.712 ...
     1    1.216   22.190   16.375   32.961 ^ wire20138/X (sky130_fd_sc_hd__clkbuf_1)

The legalizer had put new buffers up to 730 um from their nets beside the
crowded AHB bridge, and three nets there kept 17 shorts over ``u_lane2`` on
met4. The ECO stage now records the routed timing and changes no net; the
slew and capacitance margins moved to the repair on the global routes
(40% and 20%).

A clock ECO on the same extracted parasitics was tried outside the committed
flow: every group of top registers and every SRAM pin more than 0.45 ns
before the latest lane was to be padded at its input. On top-only timing the
twelve needs were 0.04 to 0.12 ns (``u_config``'s port gate clone 0.120 ns,
the calibration capture gates 0.056 to 0.116 ns), and every delay cell and
clock buffer, ``clkbuf_16`` included, added more than the need plus 0.1 ns,
so no cell was placed. The skew of 0.900 ns stays open.
