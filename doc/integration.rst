==========================
dpf_top: Integration Notes
==========================

``dpf_top`` is the displaced-photon pointing engine of a Level-1 calorimeter
trigger ASIC, a hard block in sky130hd. It receives four 96-bit cluster streams
and a 64-bit vertex stream on the 75 MHz core clock ``clk_core``, sends the four
displaced candidates of highest transverse energy of each frame on a 64-bit
stream, and is configured through a 32-bit AHB-Lite slave on the 50 MHz fabric
clock ``hclk``. It holds four copies of the hardened partition ``dpf_lane`` and
six SRAM macros, and routes on met1 to met5. The layout of release 1.2 is
release 1.1's top route 18 with a functional patch of 16 cells in the
configuration block, which keeps route 14's floorplan and pins. The tables
of sections 1, 2 and 6 are generated from release 1.2's views. Other
figures are from top route 14, the layout of release 1.0, where that run is
named. The block is signed off (section 7).

1 Outline and pins
==================

The die is 3052.10 x 2034.56 um, with its origin at the southwest corner and
the core inset by 5.52 um at the west and east edges and 5.44 um at the south
and north edges. The abstract blocks every routing layer over the whole
outline, so the chip routes nothing across the block. The pin script fixes
each group to a region set by the macro positions, and the pin placer orders
the pins within it, so a later build can move pins inside their region. The
table gives the regions and the spans of the pin centres in |table layout|,
read by ``make integration-tables`` from that layout's floorplan log and
hand-off abstract, which holds the exact pins of its own build.

.. include:: generated/integration_tables.rst
   :end-before: .. Clock pins

2 Clocks
========

Each clock enters on a plain pin and has its own tree inside the block.
``clk_core`` is fixed 24.7 um from the southwest corner, beside the chip's
clock pad, and ``hclk`` enters on the south edge with the AHB pins. The clocks
are asynchronous to each other. The table gives the insertion delay (latest
arrival at a register or SRAM clock pin, with the 5% late derate) and skew of
|table layout|, flat with the extracted parasitics of the top and every lane
copy, as ``make signoff-timing`` reports them. The pin centres are those of
the hand-off abstract and the periods those of the hand-off SDC.

.. include:: generated/integration_tables.rst
   :start-after: .. Clock pins
   :end-before: .. Arrival and slew inside the block

Periods and delays are in ns, against the specification's limits of 6.0 ns
insertion on both clocks and 0.8 ns skew on ``clk_core``. The figures assume
a ``sky130_fd_sc_hd__buf_2`` driving each clock pin, as the constraints put
on every input, so a slower edge from the chip's tree adds to them. Each lane
takes its clock early by its own mean insertion (2.198 ns at ss), so that its
registers are clocked with the top's. Once extracted, the lanes' registers
had arrivals of 5.09 to 5.45 ns at ss and the top's own registers 4.91 to
5.65 ns, taken midway between early and late.

The next table was read with OpenSTA on the hand-off views of |table layout|,
one corner a session, with the lanes as their Liberty views and the
constraints' derates (late arrival and rising slew, ns). The reference
registers are those that the hand-off SDC names.

.. include:: generated/integration_tables.rst
   :start-after: .. Arrival and slew inside the block
   :end-before: .. Clock-tree paths against flat timing

3 Port budgets
==============

Every port budget counts from its clock's reference register, the register
whose clock arrival lies nearest the mean arrival over that clock's registers
at every corner. The constraints choose it with ``-reference_pin``, and the
hand-off SDC names the one of its build. In release 1.2 these are
``u_vertex_bcast.g_fill[3].east_pair_q[21]$_DFF_PN0_`` for ``clk_core`` and
``u_ahb_bridge.request_wdata[14]$_DFFE_PP_`` for ``hclk``, with the arrivals
of section 2. Counted from the edge at the ``clk_core`` pin, a cluster input
therefore has 5.59 + 5.3 = 10.89 ns at ss. The budgets are listed below.

.. table:: Port budgets, from the reference register's clock edge

   =================================  =====  ========  =============  ========
   Ports                              Edge   Clock     Max (ns)       Min (ns)
   =================================  =====  ========  =============  ========
   ``clu*``                           west   clk_core  input 5.3      0.0
   ``vtx_*``                          north  clk_core  input 6.0      0.0
   ``cand_*``                         east   clk_core  output 6.7     0.0
   ``ahb_*`` inputs, ``hresetn``      south  hclk      input 10.0     0.0
   ``ahb_*`` outputs                  south  hclk      output 10.0    0.0
   ``test_mode``, ``scan_en``,        east   clk_core  input 5.0      0.0
   ``scan_in`` 0 to 30
   ``scan_out`` 0 to 30               east   clk_core  output 5.0     0.0
   ``scan_in[31]``, ``scan_out[31]``  south  hclk      5.0 each way   0.0
   =================================  =====  ========  =============  ========

For an input, the chip must deliver a new value at the pin no later than the
maximum after the reference register's edge, and no earlier than that edge.
For an output, the chip's path from the pin to its capturing register, with
that register's setup, may take up to the maximum before the next edge at the
reference register, and its hold need at the pin must be zero or less. The
budgets assume a ``sky130_fd_sc_hd__buf_2`` on every input and 20 fF on every
output, at most 0.75 ns of slew on any pin, setup uncertainty of 0.4 ns on
``clk_core`` and 0.6 ns on ``hclk``, 50 ps hold uncertainty and 5% derates.

``rst_core_n`` is not timed to a clock. Its assertion must reach every core
register within one ``clk_core`` period (a 13.333 ns bound from the pin), and
it has no hold relation. ``scan_en`` switches between shift cycles, and
``test_mode`` holds one value in each mode. Chains 0 to 23 run through the
lanes (six a lane, 445 to 450 flops each), chains 24 to 30 hold 607 top flops
each on ``clk_core``, and chain 31 holds the bridge's 97 flops on ``hclk``.

4 Resets
========

Both resets are active low and asserted asynchronously. The table gives their
minimum lengths and how each is released.

.. table:: Resets

   ==========  ========  ============================  =============================================
   Reset       Clock     Minimum length                Release
   ==========  ========  ============================  =============================================
   rst_core_n  clk_core  3 clk_core cycles, and 3      at any time, through a two-stage synchronizer
                         hclk cycles with an hclk      (bypassed while ``test_mode`` is 1)
                         period over 20.0 ns
   hresetn     hclk      3 hclk cycles and 60 ns, and  synchronous to ``hclk``, within the AHB input
                         7 clk_core cycles with a      budget
                         clk_core period over
                         13.333 ns
   ==========  ========  ============================  =============================================

Either clock may run slower than its rated period, and the minimum lengths
then count in the slower clock. Both clocks must run continuously, and a
reset of one domain alone leaves the other running. The fabric may rely on the following
(specification, sections 2.2 and 9.4):

* While ``hresetn`` is low the fabric must start no transfer. The bridge then
  drives ``ahb_hreadyout`` high, ``ahb_hresp`` low and ``ahb_hrdata`` zero.
* Edge 1 is the first rising edge of ``hclk`` at which ``hresetn`` is high. A
  transfer sampled at edges 1 to 4 is held with wait states until edge 5 and
  then proceeds as one sampled at edge 5. No transfer is answered OKAY without
  being performed.
* Until the core-ready flag has reached ``hclk`` after ``rst_core_n`` is
  released, every transfer is answered ERROR and not performed. A transfer
  cut by either reset is performed once or not at all.
* Cluster and vertex inputs sampled at the first two rising edges of
  ``clk_core`` after ``rst_core_n`` rises are ignored, and those from the third
  are taken (from the fourth when the release meets the first edge). The
  vertex ring then drops beats up to and including the first with
  ``vtx_last``, and clusters are dropped until the first frame start.
* The calibration tables are not initialized at power-up and keep their
  contents through a core reset. They must be loaded before the stream enables
  in CTRL are set.
* In shift mode both reset pins must be held high.

5 Power
=======

The block has one supply pair, ``VPWR`` and ``VGND``, to which the SRAMs'
supplies are joined inside. Stripes of met5, 3.2 um wide at a pitch of 27.2 um,
cross the die from west to east with the two nets alternating 13.6 um apart,
over met4 stripes of 1.6 um at 27.14 um. The lanes and SRAMs are joined from
met5 through their own macro grids. Every met5 stripe ends in a supply pin on
the west and the east edge, and the north and south edges have none. In top
route 14 each net has 71 such pins on the west edge and 72 on the east, each
1.6 x 3.2 um at the die edge, and each of those stripes carries a second pin
of 3.2 x 3.2 um where it crosses the core edge. The straps of the turned
calibration SRAMs end in 1.6 um met5 pins at the core edge, four a net on the
west and two on the east, which makes 292 pin shapes a net. The chip must feed
both ends of every stripe, since the block's drop was analysed with both edges
fed.

The specification's static IR-drop limit is 3% of the supply per rail, shared
as 1.0% inside a lane and 2.0% at the top with 3 mW assumed for each SRAM
macro, so the shares use the whole 3%. Sign-off's power figure for top route
14 is 233.5 mW on the workload. The higher figure of each level takes an input
activity of 0.2 at 1.60 V with the slow corner's parasitics, which puts each
lane at 97.3 mW. The measured drops are given below.

.. table:: Static IR drop per level

   =====  =====  ==========================================  ========================================================
   Level  Share  Measured                                    Run
   =====  =====  ==========================================  ========================================================
   lane   1.0%   0.021% on the workload, 0.166% at 97.3 mW   lane rebuild 2 (handed off), sign-off and
                                                             ``make signoff-physical``
   top    2.0%   0.553% on the workload, 1.637% at 434.3 mW  top route 14, sign-off and ``make signoff-physical``
   =====  =====  ==========================================  ========================================================

6 Views
=======

``make handoff`` builds the views into ``build/handoff/`` from the routed
databases of both levels, and ends with a check of each timing model against
flat timing at the same corner (``check.txt``). The views are listed below.

.. table:: Hand-off views

   =====================================  ===========================================================
   File                                   Contents
   =====================================  ===========================================================
   ``dpf_top.gds``                        assembled layout, read back with every reference resolved
   ``dpf_top.lef``                        abstract, with the antenna areas on each pin's net
   ``dpf_top_{slow,typical,fast}.lib``    timing model, functional mode only, at ss 100C 1.60 V,
                                          tt 25C 1.80 V and ff -40C 1.95 V
   ``dpf_top.v``, ``dpf_lane.v``          netlists without supply pins or physical-only cells
   ``dpf_top.pg.v``, ``dpf_lane.pg.v``    netlists with supply pins and every cell, for LVS
   ``dpf_top.{slow,typical,fast}.spef``   top parasitics, lanes as instances
   ``dpf_lane.{slow,typical,fast}.spef``  parasitics of one lane, for every copy
   ``dpf_top.{func,shift}.sdc``           constraints of each mode, with the reference registers
   =====================================  ===========================================================

The SRAM timing views are typical only and derated by 10% either way, so every
timing figure of a path through an SRAM is an estimate. The abstract gives no
antenna area on ``ahb_htrans[0]``, which reaches no instance. An integrator
places the block from the abstract and a model, and times the chip flat from
the netlists and every lane copy's parasitics, one corner a session:

.. code-block:: tcl

   # Placement and routing
   read_lef $tech_lef
   read_lef $cell_lef
   read_lef build/handoff/dpf_top.lef
   read_liberty build/handoff/dpf_top_slow.lib

   # Flat timing, with $engine the block's instance in the chip
   foreach lib [concat $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib $sram_libs] {
     read_liberty $lib
   }
   read_verilog build/handoff/dpf_lane.v
   read_verilog build/handoff/dpf_top.v
   read_verilog chip.v
   link_design chip
   read_sdc chip.sdc
   read_spef chip.slow.spef
   read_spef -path $engine build/handoff/dpf_top.slow.spef
   foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
     read_spef -path $engine/$lane build/handoff/dpf_lane.slow.spef
   }

Each model gives ``clk_core`` and ``hclk`` a ``min_clock_tree_path`` and a
``max_clock_tree_path``, the earliest and latest arrival at a clock sink
inside the block, from an ideal edge at the pin and without derates. The
models are characterized on the flat netlists with every lane copy's own
parasitics, one corner a session, so each lane counts with its own tree under
the slew that the top delivers at its clock pin. The rising-edge figures of
``clk_core`` are compared below with the earliest and latest register of flat
timing under the same conditions (|table layout|, ns).

.. include:: generated/integration_tables.rst
   :start-after: .. Clock-tree paths against flat timing

Every clock-tree figure of both clocks equals flat timing within 0.1 ps. The
earliest register is ``u_vertex_ring.ring_write_addr[0]`` and the latest
``u_lane3/valid[1]``. The models of release 1.1 read the lanes as their
Liberty views, characterized with an ideal edge at the lane's clock pin, and
put the latest register 17 to 75 ps early.

The port budgets count from a reference register near the mean clock arrival
(section 3), and that mean depends on how the lanes are read. With the lanes
as their Liberty views, as in the hand-off SDC, the flow's final report and
sign-off, the mean is taken over the top's own 4,249 registers (5.274 ns at
ss, midway between early and late). Flat timing also counts the lanes'
10,780 registers, which gives 5.236 ns, and picks a register inside a lane.
Its budgets therefore start earlier, and the worst setup path at ss, from
``clu0_data[2]`` to the clock gate ``u_config.u_port_gate.u_cell_clone2``,
has 0.04 ns more slack. The figures of top route 14 are given below.

.. table:: Setup slack at ss by the reading of the lanes, top route 14

   ==================  ==============  ====================================  ============  ======
   Timing              Lanes           Reference register of ``clk_core``    Late arrival  Slack
   ==================  ==============  ====================================  ============  ======
   flow final report   Liberty views   ``u_sorter.g_queue[0].frame_q[160]``  5.539         +0.200
   sign-off            Liberty views   ``u_sorter.g_queue[0].frame_q[160]``  5.541         +0.199
   flat timing         netlists, SPEF  ``u_lane2/u_match.s17_key[86]``       5.498         +0.242
   ==================  ==============  ====================================  ============  ======

The hand-off SDC picks its register at all three corners at once, which in
release 1.2 gives ``u_vertex_bcast.g_fill[3].east_pair_q[21]$_DFF_PN0_``
(section 3).

7 Known weaknesses
==================

Sign-off of release 1.2, release 1.1's top route 18 with the counter
restart patch, ended ``SIGNOFF PASS dpf_top_eco`` with every check passed,
among them routing, DRC, LVS, antennas, slew and capacitance at every corner,
slack at every corner and mode (setup +0.360 ns at ss, hold +0.089 ns at ff),
clocks (clock-pin slew 136 ps at tt against 150 ps, port skews) and IR drop.
Flat timing across both levels meets every limit at both corners (insertion
5.939 ns, skew 0.663 ns at ss, as in release 1.1). The models of every corner
meet flat timing within 20 ps on all 4,113 port figures. The remaining faults
of the views are listed below.

.. table:: Known weaknesses

   ====================  ============================  ==============================================================
   Item                  Run                           Figure
   ====================  ============================  ==============================================================
   Scan pins untimed     constraints                   ``scan_en`` and ``test_mode`` held by case analysis in both
                                                       modes, no at-speed capture timed
   Reset in simulation   testbench                     ``test_mode`` held high for the first 2 ns of reset
   ====================  ============================  ==============================================================

The models of release 1.1 missed flat timing by up to 0.27 ns on the lane
chains' ``scan_in`` and ``scan_out`` pins, and placed the latest register up
to 75 ps early, because they read the lanes as their Liberty views; the
models of release 1.2 are characterized flat and carry neither fault. Only
the flow times ``scan_en`` (three core periods for setup), so the chip must
time its own ``scan_en`` distribution. The testbench holds ``test_mode`` high while both
resets are asserted, so that a reset synchronizer that powers up low still
gets a reset edge, and a chip-level simulation needs the same.
