===================================================
Top route 15: placement and global route at cause
===================================================

Top route 14, the layout of release 1.0, missed sign-off on slew (184 pins
over 0.75 ns at ss on 51 nets, worst 5.13 ns), capacitance (one SRAM read
data pin) and antennas (8 nets). Its repairs had worked on the routed
database. Route 15 changes the placement and global route stages, where the
long nets were made, and is judged at the global route before any detailed
route. It was built outside make at eight threads (four for the placement
and tree stages) in a worktree of this repository, from route 14's
synthesized netlist, floorplan and power grid and the lane of release 1.0.

1 Cause
=======

Every violator of route 14 was classified by net
(``top_route14_violators.txt``, ``scripts/physical/classify_electrical.tcl``).
The classes, taken in this order, were:

.. table:: Slew and capacitance violators of top route 14 by class

   ====================================================  ====  =========
   Class                                                 Nets  Slew pins
   ====================================================  ====  =========
   clock net of the sparse tree                          4     48
   SRAM output over its capacitance limit                1     0
   SRAM port 0 input (write data, select, write enable)  10    17
   port or port buffer                                   4     5
   net along the strip under the south lanes             12    31
   route over 1.5 times its placement estimate           15    43
   route of 500 um or more, close to its estimate        5     38
   route under 500 um                                    1     2
   ====================================================  ====  =========

Reading the nets behind the classes gave four causes upstream of the routed
repair:

- The timing-driven placer keeps the buffers of its own repair, made while
  cells were still moving. The place stage then moved the AHB bridge's
  registers into their gap, the capture registers beside the SRAM outputs and
  the reset synchronizer to the channel mouth, and left those buffers where
  they were. The bridge register of ``ahb_hrdata[1]`` stood 20 um from its
  pin, and its net ran through ``place9371`` at x 1,983 um along the south
  edge and back (5.13 ns, 4,942 um of route for 1,468 um between its pins).
  Buffers of the placer between an SRAM's read data pin and its capture
  register kept that register from moving, so ``u_ring1``'s ``dout1[0]`` drove
  a buffer 110 um away (31.4 fF).
- A configuration net of the calibration SRAMs goes to the same port 0 pin
  of all four, which face the west margin or the gaps beside the ring SRAMs.
  The repair buffered it along its Steiner tree, which ran straight across
  the lanes, and the legalizer moved the buffers to the channel's ends and
  along the strip under the lanes (``cal_addr[7]`` ran from the spine to the
  southwest gap, east under both south lanes and back).
- The placer left the bridge's read data multiplexer over ``u_lane3``; the
  legalizer put it at the channel's south end, 700 um from its registers.
- ``buffer_ports`` without a cell named took ``clkdlybuf4s15_1`` delay cells
  as port buffers.

The first global route of route 14 ended with 78 overflow, 49 of it where
the AHB pins enter the southwest gap, whose rows held those chains.

The extracted slew of route 14's 4,779 nets over 300 um came out 1.15 times
their slew on the global routes at the median, 1.37 times at the 90th
percentile and 1.72 times at the 99th (``top_route14_gr_ratio.txt``,
``scripts/physical/gr_ratio.tcl``). A limit of 0.436 ns on the global routes
keeps 99% of them under 0.75 ns once extracted.

2 Fix
=====

The place stage (``flow/top/place.tcl``):

- takes out the placer's buffers on every net of a cell that it moves, and
  buffers those nets again from the final places;
- moves every gate that the placer left over the south lanes, and that
  reaches a bridge register through nets of at most 16 pins, into the
  bridge's gap at its own height;
- gives every SRAM write data pin a ``buf_4`` beside it, and each
  calibration SRAM's share of a configuration net a ``buf_8`` at the spine
  end of its pin column, with the registers that drive those nets in the
  middle of the spine (specification, section 12);
- moves gates over 150 um from the median of their pins to that median and
  legalizes every cell before the repair;
- buffers the ports with ``buf_4``.

The global route stage (``flow/top/global_route.tcl``) repairs slew and
capacitance with margins of 40% and 25% from the ratio above, routes in full
a second time only when the incremental route leaves overflow, and moves
each clock group's mean on the global routes by the change that the pins
moved up the tree made to it on placement estimates. Both stages report the
cells that the legalizer moved over 50 um (``flow/top/legalize.tcl``). The
clock tree's bypassed cells are now removed, and the final stage fails on a
cell that drives nothing (``flow/top/clock.tcl``, ``flow/top/final.tcl``).

3 Placement and global route
============================

The figures below are from the stage logs.

.. table:: Top route 14 against route 15 before the detailed route

   ===============================================  ==============  ==============
   Figure                                           Route 14        Route 15
   ===============================================  ==============  ==============
   placement, largest legalizer move                715.1 um        34.7 um before
                                                                    the repair,
                                                                    262.5 um after
   placement, new cells moved over 50 um            not reported    204
   placement setup at ss (estimates)                +2.077 ns       +2.356 ns
   first global route, overflow                     78              37
   global route repair, new cells moved over 50 um  not reported    14, largest
                                                                    238 um
   overflow left to the detailed route              49              3
   slew pins over 0.75 ns, global-route parasitics  114             59
   setup / hold at ss on the global routes          -0.075 /        +0.200 /
                                                    -0.038 ns       -0.267 ns
   cells that drive nothing                         63              0
   ===============================================  ==============  ==============

The lines behind the figures, from the route 15 logs:

::

   DISPLACEMENT placer all cells: 0 over 50 um, largest 34.7 um
   DISPLACEMENT place new cells: 204 over 50 um, largest 262.5 um
   DISPLACEMENT repair new cells: 14 over 50 um, largest 238.0 um
   GRT overflow after the incremental route, routed again in full
   GRT overflow left to the detailed route: 3
   TIMING global_route   slow  wns    0.200 ns  tns      0.000 ns  hold   -0.267 ns

The placement repair still moves 204 new buffers over 50 um, the largest
from inside ``u_lane0`` to the spine's edge and from over ``u_lane2`` to the
southwest gap. They buffer nets whose Steiner tree crosses a lane; those nets
were not traced one by one. Of the 59 slew pins on the global routes, 25 are on the
sparse clock tree, where a gate or SRAM pin moved up the tree leaves a net of
up to 1.4 mm from a ``clkbuf_16`` to the pin's own ``clkbuf_4`` (1.43 ns at
its input); the repair does not touch clock nets. The rest are AHB bridge
gates in the southwest gap, the select and write enable of ``u_cal3`` at the
far end of its column (0.98 to 1.08 ns), and vertex broadcast registers.

A first trial of route 15 (top trial 22) balanced the clock on the global
routes with the moved pins' own change alone. The second queue gate of
``u_sorter`` was padded from 4.74 to 6.25 ns against a target of 5.05 ns,
and 762 hold misses (-1.29 ns) were left to the repair, which ended at
-1.04 ns. With every group corrected for the moves, the latest group after
the balance is 6.06 ns (the same gate) and the hold left at the global
route is -0.267 ns. The gate's own delay cells are taken out by the routed
repair when it stays late there.

The detailed route ended with no violation (top route 14: none) and 128
antenna nets before the routed repair (route 14: 175).

4 Detailed route and sign-off
=============================

.. image:: top_route15.png
   :width: 600
   :alt: Top route 15, routed: metal of the top and one level down

The detailed route and both rounds of the routed repair ran unchanged
(``flow/top/route.tcl``, ``flow/top/eco.tcl``). Each round placed every new
cell within 50 um of where the repair wanted it (127 and 254 cells, largest
moves 49.9 and 38.4 um); route 14 left about 20 buffers a round without a
site. The three diode passes of the second round took the antenna pins from
34 to 14, 13 and 7. The final stage found no cell without a load and took
out 222 nets that the repair had emptied.

The figures below come from ``make signoff-timing``,
``make signoff-physical-top``, the classification script and a whole run of
``signoff run signoff/dpf_top.toml`` on route 15, all in the worktree.

.. table:: Top route 14 against route 15 on the final layout

   ======================================  ==================  ==================
   Figure                                  Route 14            Route 15
   ======================================  ==================  ==================
   flat setup at ss / hold at ff           +0.242 / +0.064 ns  +0.084 / +0.079 ns
   flat clk_core insertion / skew at ss    5.935 / 0.744 ns    5.964 / 0.765 ns
   slew pins over 0.75 ns, ss / tt / ff    184 / 4 / 1         113 / 43 / 2
   nets behind the slew pins at ss         51                  19
   capacitance pins                        1                   0
   antenna nets                            8                   7
   hold buffers, share of logic cells      5.08%               4.31%
   static IR drop, VPWR (pessimistic)      1.637%              1.637%
   ======================================  ==================  ==================

::

   CLOCK  top  func  slow  clk_core 15041 sinks  insertion  5.964 ns (limit 6.0)  skew  0.765 ns (limit 0.8)  PASS
   TIMING top  func  slow  setup wns   0.084 tns    0.000  hold wns   0.298 tns    0.000  extracted parasitics, 0 unannotated  PASS
   TIMING top  func  fast  setup wns   5.124 tns    0.000  hold wns   0.079 tns    0.000  extracted parasitics, 0 unannotated  PASS
   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   13 of 19 items passed
         fail slew/func/ss_100C_1v60: 113 pins over; worst _10523_/A 1.883 ns (at most 0.75), _10529_/A 1.852 ns

The 113 pins at ss are on 19 nets (``top_route15_violators.txt``): 69 on
three nets of the sparse clock tree (40 of them antenna diode pins), 28 on
14 signal nets whose routes run 1.5 to 4.7 times their placement estimate,
15 on one long net that the first repair round added (14 of them diode
pins), and one SRAM write enable. No net
runs along the strip under the south lanes any more, and no violator's
driver was moved over 50 um. The two worst pins are AHB read data gates
that the place stage moved into the southwest gap at their own height
(300 um up the gap); their inputs come from the spine, and the routes down
the gap, whose rows and tracks the SRAM and bridge nets fill, are 2.8 and
3.1 mm for 0.66 mm of estimate. The antenna misses are met3 runs into five
receiver input registers on the spine (``u_rx0`` and ``u_rx2``), a met4 run
into a repair buffer and a met3 run into a lane configuration pin.

The whole run ended ``SIGNOFF FAIL dpf_top`` with 26 checks passed, antenna
and electrical open, and lvs, levels and record failed:

::

   ERROR lvs          12 of 13 items passed
         error inside/dpf_lane: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  levels       0 of 1 items passed
         fail dpf_lane: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       15 of 18 items passed
         fail power_mw: 75.815, recorded as 233.48 (within 4.67)
         fail wire_length_um: 3.4156e+06, recorded as 3.6191e+06 (within 7.24e+04)

The worktree's build folder held no sign-off run of the lane, so the lane's
GDS was unjudged there and its power came from its Liberty view alone
(233.5 mW on route 14 counts each lane at the 38.89 mW of its own run).
Run again with the release build's lane and its own sign-off run in view
(``--only lvs,levels,power,record``), LVS passed (12 of 12 items), levels
passed, and the power came to 231.4 mW (record 233.48, within its
tolerance). The wire length is 5.6% under route 14's
record, and 5,692 endpoints are excepted against 5,700 recorded; the record
was not renewed, since route 15 is not released.

5 Not done
==========

- The sparse clock tree: a pin moved up the tree on the global routes can
  leave a net of up to 1.4 mm from a ``clkbuf_16`` to the pin's own
  ``clkbuf_4``, which no repair buffers. A repeater on such nets, or a limit
  on the move by distance, was not tried.
- The AHB read data gates should stand at the spine end of the southwest
  gap, next to their inputs, not at their own height; not changed.
- The global route stage still routes in full a second time, since the
  incremental route after the repair leaves overflow (3 left after the
  second route; 37 after the first).
- Route 15 was built outside make from route 14's netlist, floorplan and
  grid, with each stage run by hand in the order of ``flow/top/top.mk``; a
  clean rebuild by ``make layouts``, ``make handoff`` and ``make release``
  was not run, so there is no release 1.1. The hand-off views were not
  written for route 15.
- ``make signoff-scan`` and ``make signoff-four-state`` were not run on
  route 15.
