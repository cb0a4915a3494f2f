==========================================
Displaced-Photon Pointing Engine (dpf_top)
==========================================

1 Design
========

The engine receives four calibrated calorimeter cluster streams and one
primary-vertex stream, fits a straight line through the three depth points of
each cluster, extrapolates it to the beamline and flags the cluster as displaced
when no primary vertex of its crossing lies inside programmable z and time
windows. The four displaced candidates of highest transverse energy of each
frame leave on one 64-bit stream.

The block is one top level, ``dpf_top``, that holds four copies of one hardened
partition, ``dpf_lane`` (instances ``u_lane0`` to ``u_lane3``), and six sky130
SRAM macros. It is built in sky130hd. The core runs at 75 MHz, so with one
cluster per lane per cycle the engine takes 300 million clusters per second.

The chip sees every sixth bunch crossing. Each seen crossing is one frame of
11 or 12 cycles of ``clk_core``, opened by ``clu_frame_start``.

The blocks below are listed in data-flow order.

.. table:: Units

   ==================  =========  ==================================================================
   Unit                Level      Function
   ==================  =========  ==================================================================
   dpf_rx (x4)         top        cluster input register, calibration read, forwarding to its lane
   dpf_framer          top        frame start check, frame timeout, per-frame record for the sorter
   dpf_vertex_ring     top        vertex beats into two 256x32 SRAMs, slot states, late-list rules
   dpf_vertex_bcast    top        reads a frame's slot, fill buffer and broadcast register, one copy a column of lanes
   dpf_lane (x4)       partition  fit, division, time correction, vertex match
   dpf_sorter          top        top four by ET per frame, frame close, output beats
   dpf_ahb_bridge      top        AHB-Lite slave on hclk, four-phase handshake into the core domain
   dpf_config          top        registers, counters and calibration access in the core domain
   ==================  =========  ==================================================================

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

.. table:: Clocks

   ==========  ===========  ============================================================
   Clock       Period       Use
   ==========  ===========  ============================================================
   clk_core    13.333 ns    every register except the AHB bridge, all SRAM ports, lanes
   hclk        20.0 ns      AHB bridge only, asynchronous to clk_core
   ==========  ===========  ============================================================

In scan shift mode both clocks run at 40.0 ns. Either clock may run slower
than its period above, and the reset lengths of section 2.2 then count in the
slower clock. The AHB wait bound of section 9.1 holds only at the periods
above. Both clocks run continuously in every mode, and stopping either one is
not supported. Every register is clocked on the rising edge. The SRAMs read on the falling edge and deliver read data late in
the cycle, so every SRAM read port is followed by a capture register that sits
beside the macro, with no logic between the macro and that register.

2.2 Resets
----------

Both resets are active low and asserted asynchronously. ``rst_core_n`` is
released through a two-stage synchronizer in ``clk_core``
(``dpf_reset_sync``). In ``test_mode`` that synchronizer is bypassed and the
pin drives the registers directly. ``hresetn`` is released synchronously to
``hclk`` by the fabric, as AHB-Lite defines it, and drives the bridge's
registers directly in every mode. Its release is timed at the port like the
other AHB inputs (interface details, section 4).

.. table:: Reset behaviour

   ============  ============================  ===================================================
   Reset         Min. length                   What it clears
   ============  ============================  ===================================================
   rst_core_n    3 clk_core cycles, and 3      lanes, receivers, framer, ring states, broadcast,
                 hclk cycles with an hclk      sorter, registers, counters, core side of the
                 period over 20.0 ns           handshake, core-ready flag
   hresetn       3 hclk cycles and 60 ns, and  AHB bridge, its request flag, its two
                 7 clk_core cycles with a      synchronizers and its start-up count
                 clk_core period over
                 13.333 ns
   ============  ============================  ===================================================

A reset of one domain alone leaves the other domain running. The minimum
length of ``rst_core_n`` covers the two synchronizer stages and one further
edge. After ``rst_core_n`` is asserted, the bridge can still raise a request
at the next two ``hclk`` edges, on the core-ready flag as it stood before the
assertion, and it lowers that request at the edge after. The core's request
synchronizer leaves reset high and the core sets its flag only after sampling
the request low, so such a request is never performed as long as the core
stays in reset past the last edge that can raise it. With ``hclk`` at 20.0 ns
the 3 ``clk_core`` cycles and the synchronized release do so, and 3 ``hclk``
cycles do so with any slower ``hclk``. The minimum length of ``hresetn``,
together with the bridge's start-up count, lets a core access that the reset
cuts finish before the bridge raises its next request (section 9.4). The
calibration tables keep their contents through a core reset,
because every SRAM input is driven from a register without reset whose input
is gated by the reset state; a calibration write that is being handed over
when the core reset is asserted lands once or not at all (section 9.4). The
ring SRAM contents are not used after a core reset, because every slot returns
to empty.

After ``rst_core_n`` is released:

* cluster and vertex inputs sampled at the first two rising edges of
  ``clk_core`` after ``rst_core_n`` rises are ignored, and those from the third
  are taken (from the fourth when the release meets the first edge);
* the ring drops vertex beats up to and including the first beat with
  ``vtx_last`` (section 7.2);
* clusters are dropped until the first frame start;
* the bridge answers every AHB transfer with ERROR until the core-ready flag
  has passed its synchronizer into ``hclk`` (section 9.4).

While ``hresetn`` is low the bridge drives ``ahb_hreadyout`` high,
``ahb_hresp`` low and ``ahb_hrdata`` zero, as AHB-Lite requires of a slave in
reset, and the fabric starts no transfer. The edges of ``hclk`` after the
release are numbered from the first rising edge at which ``hresetn`` is high,
edge 1. The bridge accepts transfers from edge 1 on and answers none of them
OKAY without performing it:

* a transfer whose address phase is sampled at edge 1, 2, 3 or 4 is held with
  wait states (``ahb_hreadyout`` low, ``ahb_hresp`` low) until edge 5, and
  from edge 5 on proceeds exactly as a transfer sampled at edge 5 would, so it
  completes in the same cycle as that transfer;
* a transfer sampled at edge 5 or later is handled normally: performed when
  the core-ready flag is high in ``hclk``, otherwise answered with ERROR and
  not performed.

A held transfer is thus decided at edge 5 on the core-ready flag as it then
stands in ``hclk``, and proceeds from there as section 9.1 gives. It can be
performed when ``rst_core_n`` was low at its own address phase but the flag
has risen by edge 5, because the core is then out of reset. It has
``5 - n`` more data-phase cycles than a transfer sampled at edge 5, where
``n`` is the edge at which it was sampled. Section 9.4 gives the reason for
the count.

2.3 Modes
---------

.. table:: Modes

   ======  ====================  ===========  =========
   Mode    Clocks                test_mode    scan_en
   ======  ====================  ===========  =========
   func    both at speed         0            0
   shift   both at 40.0 ns       1            1
   ======  ====================  ===========  =========

Both reset pins must be held high (inactive) in ``shift`` mode.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells inside ``dpf_clock_gate``,
with the test enable on ``scan_en``, so that scan shift clocks every register
and SRAM port. A gate's enable is high in the cycle before the edge that it
passes. Registers behind a gate keep their asynchronous reset, and no
register with a synchronous reset is gated. The SRAM macros register
their selects on the port's own clock and hold the wordline of a selected
port open while that clock is low. An SRAM port gate therefore passes the
edges at which the macro samples an active select, the edge after the last
of them, at which it samples the deselect, and every edge of a core reset.
A stopped port clock rests low with the port deselected. The table lists
the gates.

.. table:: Clock gates

   =======================================  =====  ==========================================  ==================================
   Gate                                     Clock  Enable                                      Clocks
   =======================================  =====  ==========================================  ==================================
   dpf_lane u_input_gate                    core   ``in_valid``                                lane stage 1 data registers
   dpf_lane u_pipeline_gate                 core   any of ``valid[17:1]``                      lane stages 2 to 18 data registers
   dpf_lane u_result_gate                   core   ``valid[18]``                               lane result register (stage 19)
   dpf_lane u_vertex_gate                   core   ``vtx_load``                                vertex and shadow registers (414)
   dpf_rx u_data_gate (x4)                  core   cluster valid and stream enabled            cluster input register (96)
   dpf_cal_sram u_port0_gate (x4)           core   port 0 select, or in the cycle before       macro ``clk0``
   dpf_cal_sram u_capture0_gate, 1 (x4)     core   read on port 0, 1 in the cycle before       read capture registers (32 each)
   dpf_ring_sram u_write_gate (x2)          core   write select, or in the cycle before        macro ``clk0``
   dpf_ring_sram u_read_gate (x2)           core   read select, or in the cycle before         macro ``clk1``
   dpf_ring_sram u_capture_gate (x2)        core   read in the cycle before                    read capture register (32)
   dpf_vertex_ring u_beat_gate              core   ``vtx_valid``                               beat input register (70)
   dpf_vertex_ring u_write_gate             core   beat written                                SRAM write registers (72)
   dpf_vertex_ring g_slot_group[g] (8)      core   read start, or a beat to its four slots     slot states and counts (24 each)
   dpf_vertex_bcast fill gates (16)         core   fill phase of word k                        fill buffer words (48 each)
   dpf_vertex_bcast u_move_west_gate, east  core   move phase                                  broadcast registers (384 each)
   dpf_framer u_record_gate                 core   frame record written                        frame record fields (13)
   dpf_sorter u_sorted_gate                 core   any displaced input                         sorted input (228)
   dpf_sorter u_run_gate                    core   close or any sorted candidate               running four (232)
   dpf_sorter g_queue[e] (3)                core   close into entry e                          output queue entry (235 each)
   dpf_sorter u_head_gate, u_next_gate      core   record into head, into next                 frame record queue (13 each)
   dpf_sorter u_beat_gate                   core   beat sent, or the cycle after the last      ``cand_data`` (64)
   dpf_config u_port_gate                   core   calibration access issued                   calibration port 0 registers (42)
   dpf_config g_setting[i] (5)              core   write of CTRL to D_MIN                      that setting (4 to 16)
   dpf_config u_rdata_gate                  core   read data ready                             read data register (32)
   dpf_config g_counter[i] (9)              core   clear or event, counters FRAMES-INCOMPLETE  that counter (16)
   dpf_ahb_bridge u_address_gate            hclk   address phase taken                         request address and direction (15)
   dpf_ahb_bridge u_data_gate               hclk   data phase before the request               request write data (32)
   dpf_ahb_bridge u_hrdata_gate             hclk   read completes, or BRIDGE_DONE              ``ahb_hrdata`` register (32)
   =======================================  =====  ==========================================  ==================================

The calibration read ports (``clk1``) and the CANDIDATES counter run on the
free clock, because they are active in nearly every cycle of traffic. The
layout copies a gate for each group of nearby registers (section 13), each
copy with the same clock, enable and test enable.

Scan chains are stitched by location after
placement, never mix clock domains or partitions, and hold at most 700 flops.
No chain ends on the first stage of a synchronizer.

3 Number formats
================

All fields are two's complement where marked signed, otherwise unsigned. A z
unit is 4 mm and a time unit is 100 ps throughout.

3.1 Cluster word
----------------

Each cluster stream carries one 96-bit word per cycle with ``cluN_valid``. The
three layers sit at radii 1472, 1536 and 1600 mm, which the fit uses as
positions -1, 0 and +1 in units of 64 mm about the middle layer.

.. table:: Cluster word ``cluN_data[95:0]``

   ==============  ======  ===============================================
   Bits            Field   Meaning
   ==============  ======  ===============================================
   [8:0]           tower   seed tower, index of the calibration word
   [20:9]          et      transverse energy, 0.25 GeV
   [28:21]         w0      layer 0 energy weight
   [38:29]         z0      layer 0 z centroid, signed, 4 mm
   [45:39]         t0      layer 0 arrival time, signed, 100 ps
   [53:46]         w1      layer 1 energy weight
   [63:54]         z1      layer 1 z centroid, signed
   [70:64]         t1      layer 1 arrival time, signed
   [78:71]         w2      layer 2 energy weight
   [88:79]         z2      layer 2 z centroid, signed
   [95:89]         t2      layer 2 arrival time, signed
   ==============  ======  ===============================================

Layer ``k`` occupies bits ``[21+25k+24 : 21+25k]`` as weight (8), z (10) and
time (7), from the least significant end.

3.2 Calibration word
--------------------

Each receiver owns one 512-word table, indexed by the seed tower. Times are
relative to the arrival of a prompt photon from the nominal interaction point,
so the offsets include the prompt flight time of that tower.

.. table:: Calibration word

   =======  ======  =========================================
   Bits     Field   Meaning
   =======  ======  =========================================
   [7:0]    toff0   layer 0 time offset, signed, 100 ps
   [15:8]   toff1   layer 1 time offset, signed
   [23:16]  toff2   layer 2 time offset, signed
   [31:24]  zoff    z alignment, signed, 4 mm
   =======  ======  =========================================

3.3 Vertex beat
---------------

A beat carries two vertex words, the even vertex in ``vtx_data[31:0]`` and the
odd one in ``vtx_data[63:32]``. Beat ``k`` of a crossing holds vertices ``2k``
and ``2k+1``.

.. table:: Vertex word

   =======  ========  ===================================
   Bits     Field     Meaning
   =======  ========  ===================================
   [11:0]   z         signed, 4 mm
   [22:12]  t         signed, 100 ps
   [30:23]  quality   0 means no vertex
   [31]     reserved  ignored
   =======  ========  ===================================

3.4 Broadcast vertex
--------------------

Each of the 16 broadcast entries is 24 bits: ``z`` in [11:0], ``t`` in [22:12]
and ``present`` in [23]. Entry ``j`` sits at ``vtx_data[24j+23 : 24j]`` of the
lane port.

3.5 Candidate beat
------------------

.. table:: Candidate beat ``cand_data[63:0]``

   =======  ===============  ===================================================
   Bits     Field            Meaning
   =======  ===============  ===================================================
   [0]      present          1 for a displaced candidate
   [1]      list_incomplete  the frame's vertex slot was not complete when read
   [2]      framing_error    the frame was closed by timeout
   [4:3]    lane             stream of the cluster
   [9:5]    bx               the frame's ``clu_frame_bx``
   [18:10]  tower            seed tower
   [30:19]  et               transverse energy
   [43:31]  z                beamline intercept after alignment, signed, clamped
   [55:44]  t                emission time, signed, clamped
   [63:56]  dz               z distance to the nearest in-time vertex, clamped
   =======  ===============  ===================================================

A beat with ``present`` = 0 carries the frame's ``list_incomplete``,
``framing_error`` and ``bx``, and zero in every other field. ``cand_data`` is
zero in every cycle in which ``cand_valid`` is 0.

4 Lane arithmetic
=================

This section defines every result bit exactly. All operations are on integers
of unbounded width unless a width is given; the widths given are sufficient and
nothing in this section wraps.

4.1 Sums
--------

With weights ``w0, w1, w2``, z centroids ``z0, z1, z2`` and positions -1, 0, +1:

.. table:: Sums

   ======  =========================  ===================
   Name    Value                      Width
   ======  =========================  ===================
   S       w0 + w1 + w2               10 bits
   Sr      w2 - w0                    9 bits signed
   Srr     w0 + w2                    9 bits
   Sz      w0 z0 + w1 z1 + w2 z2      21 bits signed
   Srz     w2 z2 - w0 z0              20 bits signed
   ======  =========================  ===================

4.2 Cross terms
---------------

.. table:: Cross terms

   ======  ============================  ======================================
   Name    Value                         Meaning
   ======  ============================  ======================================
   D       S Srr - Sr^2                  determinant, equal to w0 w1 + w1 w2 + 4 w0 w2, 19 bits
   Na      Srr Sz - Sr Srz               D times the intercept at the middle layer
   Nb      S Srz - Sr Sz                 D times the slope, z units per 64 mm
   Nz      Na - 24 Nb                    D times the intercept at the beamline
   ======  ============================  ======================================

The middle layer lies 24 steps of 64 mm from the beamline, hence the factor 24.
``Nb`` fits 30 bits signed and ``Nz`` 35 bits signed.

The fit is valid when all three of these hold: ``D >= D_MIN``,
``|Nz| < D * 2^16`` and ``|Nb| < D * 2^16``. ``D`` is zero when fewer than two
layers carry weight, so the reset value of ``D_MIN``, 1, already marks those
clusters invalid.

With 10-bit ``z`` the two quotient tests never decide alone. Over every weight
triple, ``|Nz|`` stays below 25,088 ``D`` and ``|Nb|`` below 1,024 ``D``, and
with ``D = 0`` both numerators are zero. No input can therefore reach a fault
that holds either test at its failing value (lane mutant 91), and the tests
stay in the RTL as a guard against a wider ``z``.

4.3 Division
------------

For a valid fit the two quotient magnitudes are ``qz = floor(|Nz| / D)`` and
``qs = floor(|Nb| / D)``, each 16 bits. The intercept is
``zbl = sign(Nz) * qz`` and the slope is ``s = sign(Nb) * qs``, both 17 bits
signed. Rounding is therefore toward zero.

For an invalid fit the quotients saturate: ``zbl`` is -65535 when ``Nz`` is
negative and +65535 otherwise, and ``s`` is -65535 when ``Nb`` is negative and
+65535 otherwise. An invalid fit is never a displaced candidate.

The dividers produce two quotient bits per pipeline stage over eight stages,
most significant first, by restoring division.

4.4 Time correction
-------------------

The slope ``s`` is in units of 1/16 of dz/dr. The photon's direction cosine to
the beam axis for a slope ``i/16`` is ``(i/16) / sqrt(1 + (i/16)^2)``. The
table below gives that cosine divided by the distance that light travels in one
time unit (29.979 mm, or 7.4948 z units), scaled by 4096 and rounded:
``K[i] = round(4096 / 7.49481145 * (i/16) / sqrt(1 + (i/16)^2))``.

.. table:: Flight-path table K[i]

   ======  ===  ===  ===  ===  ===  ===  ===  ===
   i       +0   +1   +2   +3   +4   +5   +6   +7
   ======  ===  ===  ===  ===  ===  ===  ===  ===
   0       0    34   68   101  133  163  192  219
   8       244  268  290  310  328  345  360  374
   16      386  398  408  418  427  435  442  449
   24      455  460  465  470  475  479  482  486
   ======  ===  ===  ===  ===  ===  ===  ===  ===

The steps are:

1. ``zal = zbl + zoff`` (18 bits signed).
2. ``k*`` is the layer of largest weight, the lowest index among equal
   weights. ``tcal = t(k*) + toff(k*)`` (9 bits signed).
3. ``i = min(|s|, 31)`` and ``p = zal * K[i]``, negated when ``s < 0``.
4. ``corr = floor(p / 4096)``, an arithmetic shift right by 12.
5. ``temit = tcal + corr`` (16 bits signed).

A photon emitted at ``zbl`` arrives later than a prompt one by
``-zbl cos(theta) / c``, so the emission time adds that term back.

4.5 Vertex match
----------------

For each broadcast entry ``j`` with ``present``, ``z_j`` and ``t_j``:

* ``dz_j = |zal - z_j|`` and ``dt_j = |temit - t_j|``;
* ``key_j = min(dz_j, 256)`` when ``present`` is 1 and ``dt_j <= WIN_T``, and
  511 otherwise.

Then ``m = min over j of key_j``, and:

* the cluster matches a vertex when ``m <= WIN_Z``;
* ``displaced = fit_valid and et >= ET_MIN and not matched``;
* the result fields are ``z = clamp(zal, -4096, 4095)``,
  ``t = clamp(temit, -2048, 2047)`` and ``dz = min(m, 255)``.

``WIN_Z``, ``WIN_T`` and ``ET_MIN`` are the lane's shadow copies (section 7.4).

5 Lane pipeline
===============

Stage ``k`` of the lane holds a cluster ``k`` cycles after the cycle in which it
was on the lane's ``in_`` ports. Every stage carries a valid bit. The data
registers of stage 1 are clock-gated by ``in_valid``, those of stage 19 (the
result register) by the valid bit of stage 18, and those of stages 2 to 18
share one gate that is open while any of stages 1 to 17 holds a cluster. A
stage in that group loads in a cycle without a cluster of its own too, and
such a value never reaches the result register, which keeps the last result
between clusters. One gate for the group lets the clock tree reach its
registers by location, where a gate for each stage needed a tree across the
whole lane for each stage (section 14.2).

.. table:: Lane stages

   ========  ======  ====================================================
   Stage     Name    Work
   ========  ======  ====================================================
   1         in      cluster input register
   2         sums    products w z, layer of largest weight
   3         sums    S, Sr, Srr, Sz, Srz, D; calibration word captured
   4         cross   partial products of the cross terms, tcal
   5         cross   Nb, Nz, magnitudes, D >= D_MIN
   6 to 13   div     two restoring dividers, two quotient bits a stage, overflow test
   14        time    signs applied, zal, K lookup
   15        time    zal K with tcal added
   16        time    correction shifted, temit
   17        diff    dz and dt to all 16 vertices, window tests, clamps
   18        min     16 keys to 4
   19        out     4 keys to 1, matched and displaced, result register
   ========  ======  ====================================================

The calibration word is on ``cal_data`` in the cycle in which its cluster is in
stage 2 and is captured with stage 3. A lane result leaves on the ``out_``
ports in the cycle in which its cluster is in stage 19, that is 19 cycles after
the lane's ``in_`` ports. The lane has no back-pressure.

The vertex register and the shadow registers feed the logic between stages 16
and 17, so a cluster that is in stage 16 in the cycle after ``vtx_load`` is
the first to see the new list and windows.

The parameter ``VERTEX_COMPARATORS`` is 16. The values 8 to 15 are allowed by
the plan but are not implemented: below 16 the diff stage would need two
passes and the streams would accept clusters only on cycles of one parity.

6 Frames
========

6.1 Frame start
---------------

A frame opens in the cycle in which ``clu_frame_start`` is 1 and the start is
accepted. ``clu_frame_bx`` in that cycle names the frame's crossing and ring
slot. ``clu_frame_bx`` counts the crossings that the chip sees modulo 32, one
step for each frame, and ``vtx_bx`` numbers them the same way. Clusters in the
cycle of the start belong to the new frame.

.. table:: Start rules, for a start ``k`` cycles after the last accepted start

   =====================  =============================================
   Case                   Outcome
   =====================  =============================================
   no frame open          accepted
   k <= 10                ignored, counted in EARLY_STARTS
   k = 11 or 12           accepted, the previous frame closes
   =====================  =============================================

Counting the start cycle as cycle 0, a frame covers cycles 0 to 10 when the
next start is accepted in cycle 11, and cycles 0 to 11 otherwise. A frame with
no start in cycle 11 or 12 times out. It still covers cycles 0 to 11, is
counted in FRAME_TIMEOUTS, and its beats carry ``framing_error``. From cycle 12
no frame is open, and clusters are dropped and counted in DROPPED_CLUSTERS
until the next start. A start held at 1 opens a frame every 11 cycles.

6.2 Cluster acceptance
----------------------

A cluster on stream ``N`` is accepted when ``cluN_valid`` is 1, stream ``N`` is
enabled in CTRL and a frame is open in that cycle. Accepted clusters are
forwarded to lane ``N`` and counted for their frame. A valid cluster on an
enabled stream with no frame open is dropped and counted. Clusters on a
disabled stream are ignored and not counted.

6.3 Frame record
----------------

When a frame ends, by a start or by timeout, the framer hands the sorter one
record: the number of accepted clusters of the frame over all four streams,
its ``bx``, its ``list_incomplete`` flag from the ring read and its
``framing_error`` flag. The record reaches the sorter two cycles after the
start that ends the frame is on the pins, or two cycles after cycle 12 of a
timed-out frame.

7 Vertex ring and broadcast
===========================

7.1 Storage
-----------

The ring has 32 slots, one per value of ``bx``. Each slot holds up to eight
beats. Beat ``k`` of slot ``b`` is written at address ``{b, k}`` of both ring
SRAMs, the even vertex word into ``u_ring0`` and the odd one into ``u_ring1``.
Port 0 of each ring SRAM writes, port 1 reads.

Each slot has a state, EMPTY, FILLING, COMPLETE or BAD, and a beat count of 0
to 8. All slots are EMPTY with count 0 after a core reset.

7.2 Beat acceptance
-------------------

The read pointer ``p`` is the slot of the most recent ring read, and a read of
slot ``S`` moves it to ``S`` in the cycle in which that read starts. Before the
first read after reset every slot counts as ahead. With ``d = (bx - p) mod 32``
and a lead of 16, a beat is handled as below, in this order.

.. table:: Beat rules

   ==========================================  =========================================
   Case                                        Outcome
   ==========================================  =========================================
   core released, no ``vtx_last`` seen since   dropped; the beat with vtx_last is dropped too
   d = 0 or d > 16                             dropped, counted in LATE_BEATS
   slot COMPLETE                               dropped, counted in OVERRUN_BEATS
   slot BAD                                    dropped
   slot count is 8                             dropped, slot becomes BAD, counted in OVERLONG_LISTS
   otherwise                                   written at word ``count``; count + 1; slot becomes
                                               COMPLETE with vtx_last, else FILLING
   ==========================================  =========================================

A beat on the pins in cycle ``y`` is handled in cycle ``y + 1``, after a read
that starts in that cycle, so it sees the new pointer and the slots that the
read empties. A beat on the pins in cycle ``y`` is therefore accepted for slot
``S`` only when ``y <= c0 + 2``, where ``c0`` is the cycle of the start naming
``S``.

7.3 Ring read
-------------

Four cycles after an accepted start naming slot ``S`` is on the pins, the ring
starts the read of ``S``. In that cycle:

* the slot's state and count are taken as the frame's list, and
  ``list_incomplete`` is set unless the state is COMPLETE;
* slot ``S`` and every slot skipped since the previous read, that is each slot
  in ``(p, S]`` going round the ring, becomes EMPTY with count 0 (only ``S``
  when ``S`` equals ``p`` or when no read has happened since reset);
* when a frame has timed out since the previous read, every slot becomes EMPTY;
* the pointer ``p`` moves to ``S``.

A frame that is read with an incomplete list is counted in INCOMPLETE_LISTS.
The eight words of both SRAMs are then read in eight consecutive cycles.

7.4 Broadcast and shadow registers
----------------------------------

Vertex ``2k + h`` (``h`` = 0 or 1) of the list becomes broadcast entry
``2k + h``, present when ``k < count`` and its quality is nonzero. The fill
buffer collects the 16 entries and, once complete, moves them to the broadcast
register. ``vtx_load`` is 1 for one cycle, 16 cycles after the accepted start
was on the pins, and in that cycle every lane loads its vertex register from
the broadcast register and its shadow ``WIN_Z``, ``WIN_T`` and ``ET_MIN`` from
the configuration registers. The first cluster of the frame is in lane stage
16 in the next cycle, and the last cluster of the previous frame is in stage 16
in the cycle of ``vtx_load``.

The broadcast is built twice, as a west copy of the fill buffer and broadcast
register that feeds ``u_lane0`` and ``u_lane2`` and an east copy that feeds
``u_lane1`` and ``u_lane3``. Both copies load the same words in the same
cycles, so every lane sees the same list. Each copy sits between its two lanes'
vertex pins, and each broadcast bit then crosses the spine straight, where a
single register placed at the centre crowded the pin fields of the east lanes.

Because the shadow registers load with the list, a window or threshold write
applies from the first frame whose ``vtx_load`` follows it, and never splits a
frame. ``D_MIN`` is used in stage 5 without a shadow copy: write it only while
every stream is disabled, since the cluster at which a write during traffic
takes effect is not defined.

8 Sorter and output
===================

A lane result is in the sorter's input register in the cycle after the lane's
``out_`` stage, and in the running four one cycle later. Results of one frame all reach the
sorter before any result of the next frame, because every lane has the same
latency and frames do not overlap.

A frame's candidates are its displaced results, ordered by ``et`` descending.
Equal ``et`` values keep arrival order: an earlier cycle first, and within one
cycle the lower lane first. The frame's first four candidates, padded with
absent beats, are its output.

A frame closes once its record has arrived and the number of results received
equals the record's count. Closed frames are sent in frame order, four beats in
four consecutive cycles, with ``cand_valid`` on each and ``cand_last`` on the
fourth. The output holds the frame being sent and up to two closed frames
waiting behind it. Frame starts at least 11 cycles apart close no more than
three frames within any eight cycles, so it never overflows.

The first beat of a frame whose last result is in the sorter input register in
cycle ``r`` is on the pins in cycle ``r + 2`` when the output is free. A frame
with no result closes in the cycle after its record arrives, or in the cycle
after the previous frame closes when that is later. Its first beat is then on
the pins in the next cycle when the output is free, that is two cycles after
the record at the earliest.

9 Configuration
===============

9.1 AHB-Lite slave
------------------

The bridge accepts a transfer when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are all 1. Only 32-bit aligned transfers are supported. The
response is OKAY with wait states while the access runs in the core domain, or
the two-cycle ERROR response, whose first cycle has ``ahb_hreadyout`` = 0 and
``ahb_hresp`` = 1 and whose second has both at 1.

.. table:: ERROR cases

   ==================================================  ======================
   Case                                                Access performed
   ==================================================  ======================
   core-ready flag low in ``hclk``                     no
   ``ahb_hsize`` other than 2, or ``haddr[1:0]`` != 0  no
   address not in the register map                     no
   core reset asserted while the transfer waits        once or not at all
   ==================================================  ======================

``ahb_hrdata`` is zero except in the cycle that completes an OKAY read. With
both clocks at their periods, every transfer has at most 14 data-phase cycles,
counting the one that completes it. A transfer held after the release of
``hresetn`` has the further wait states that section 2.2 gives.

The bound follows the longest access, a calibration read whose address phase
is sampled at the edge that completes the previous transfer, so that its
request waits for the previous acknowledge to fall and cross back. Each
crossing allows the synchronizer's first flop one period to resolve late. The
table gives the latest time of each step from that address phase.

.. table:: AHB wait bound

   ==================================================================  ========
   Step                                                                Latest
   ==================================================================  ========
   previous request falls, one ``hclk`` before                         -20.0 ns
   acknowledge falls, 4 ``clk_core`` periods later                     33.3 ns
   request raised at the fourth ``hclk`` edge after                    100.0 ns
   acknowledge rises, 7 ``clk_core`` periods later (READ1 to READ3)    193.3 ns
   transfer completes at the fifth ``hclk`` edge after                 280.0 ns
   ==================================================================  ========

That is 14 cycles of ``hclk``. A transfer whose address phase is sampled at
least four ``hclk`` cycles after the previous transfer completes finds the
acknowledge low, raises its request one edge after the address phase, and has
at most 10.

9.2 Handshake
-------------

The bridge holds the address, write data and direction in registers without
reset and raises its request. The core side synchronizes the request, performs
the access once, holds read data in registers without reset and raises its
acknowledge. The bridge synchronizes the acknowledge, completes the transfer,
and lowers its request; the core then lowers its acknowledge. A new request is
raised only when the synchronized acknowledge is low.

9.3 Calibration access
----------------------

A configuration write or read of calibration word ``(table, tower)`` goes
through port 0 of that table's SRAM. A write is held for one cycle when
receiver ``table`` reads the same word in that cycle. When the receiver reads
that word again in the next cycle, the receiver skips that SRAM read and reuses
the word it has just read, and the write goes ahead. A write is therefore held
for at most one cycle, the cluster always gets the old word, and no SRAM ever
sees a read and a write of one address in one cycle.

9.4 Core-ready flag
-------------------

The core-ready flag is cleared by ``rst_core_n``. It is set in the first cycle
after the synchronized core reset release in which the synchronized request is
low, so a request left over from before a reset of the minimum length of
section 2.2 is never performed after it. The flag reaches the bridge through two ``hclk`` flops reset only by
``hresetn``, and no bridge logic reads it before those flops. While the
synchronized flag is low the bridge answers ERROR, and a transfer waiting for
the core ends with ERROR and lowers the request.

After ``hresetn`` is released, the flag's flops and the acknowledge's flops
show their reset value (low) at edges 1 and 2 whatever the core's state. The
bridge therefore counts four edges from the release (its start-up count), and
no transfer reads the flag or enters the handshake before edge 5. Transfers
sampled earlier are held with wait states (section 2.2).

The count also covers a core access that ``hresetn`` cuts. The request falls
when ``hresetn`` is asserted. With ``clk_core`` at speed the core sees it fall,
finishes its longest access (a calibration read) and lowers its acknowledge,
and the low acknowledge reaches the bridge, within seven ``clk_core`` periods
(93.3 ns) of the request flop clearing: one period for the request to cross,
up to one to the next edge, four to the falling acknowledge and one for the
acknowledge to cross back. The first acknowledge that the bridge reads before
raising a request is sampled at edge 4, at least 120 ns after ``hresetn``
fell when it is held for its minimum length of 60 ns. The remaining 26.7 ns
cover the reset's own delay to the request flop, which the recovery check on
``hresetn`` keeps near 10 ns. With a slower ``clk_core`` the seven periods
grow, and ``hresetn`` held for seven of them puts edge 4 at least 60 ns later
than seven periods after its fall, which covers that delay. Such an access is
therefore performed once in the core, with no response on the bus, and the
next request finds the handshake idle.

9.5 Counters
------------

Every counter is 16 bits, saturates at 0xFFFF and adds every event of a cycle
(up to four for per-stream events). Events reach the counters through a
register, so a counter adds in core cycle n the events that its source
signalled in cycle n - 1. The table below gives the cycle in which each
counter adds an event, from the cycle ``c`` in which its cause is on the pins.

.. table:: Counter events

   ================  ==============================================  ============
   Counter           Cause on the pins in cycle ``c``                Added in
   ================  ==============================================  ============
   FRAMES            an accepted frame start                         ``c + 2``
   EARLY_STARTS      an ignored frame start                          ``c + 2``
   FRAME_TIMEOUTS    no frame start in cycle 12 of a frame, ``c``    ``c + 2``
   DROPPED_CLUSTERS  a valid cluster on an enabled stream, no frame  ``c + 2``
   LATE_BEATS        a late beat                                     ``c + 2``
   OVERRUN_BEATS     a beat to a COMPLETE slot                       ``c + 2``
   OVERLONG_LISTS    a ninth beat                                    ``c + 2``
   INCOMPLETE_LISTS  the start whose ring read finds the list        ``c + 5``
                     incomplete
   INVALID_FITS      a cluster whose fit is invalid                  ``c + 22``
   CANDIDATES        a cluster that the lane finds displaced         ``c + 22``
   ================  ==============================================  ============

An access to a counter takes effect in the core cycle in which the core starts
it, the first cycle in which the synchronized request is high while the core
is idle and the core-ready flag is set. A read returns the count held at the
start of that cycle. A write restarts the counter at the events that it adds
in that same cycle, so the counter then holds the events of that cycle (none
to four) and counts on from there. The events of a cycle are therefore either
in the value that a read started in that cycle returns or in the count that a
write started in that cycle leaves, and no event is lost or counted twice at a
clear. A restart never saturates, since a cycle adds at most four events.
Release 1.1 cleared the counter in that cycle instead, and lost its events.
Release 1.2 made the change as a patch on release 1.1's routed top, and from
release 1.3 it is part of the RTL.

The table below gives the count after a write in core cycle n, for the events
that the counter adds in cycles n and n + 1.

.. table:: Count after a write to a counter

   ====================  =================================  ==================
   Counter kind          Events added in cycle n, n + 1     Count after n + 1
   ====================  =================================  ==================
   one event a cycle     1, 0                               1
   one event a cycle     0, 1                               1
   one event a cycle     1, 1                               2
   per-stream count      k, 0 (k from 1 to 4)               k
   per-stream count      k, j                               k + j
   any, saturated        k, 0                               k
   ====================  =================================  ==================

10 Latency
==========

The budget counts from the cycle in which a cluster is on the input pins to the
cycle in which the fourth beat of its frame is on the output pins.

.. table:: Latency

   ==================================  ======
   Step                                Cycles
   ==================================  ======
   Receiver input register             1
   Lane input register                 1
   Lane stages 2 to 19                 18
   Sorter input register               1
   Top-four merge                      1
   Four output beats                   4
   Total                               26
   ==================================  ======

A lone frame therefore delivers its fourth beat 26 cycles after its last
cluster, and a frame that waits behind one other frame 30 cycles after it.
Three closes fall at least three cycles apart (section 8), so a frame behind
two others delivers its fourth beat at most 31 cycles after its last cluster,
within the specification's 32. The bound holds once the frame's vertex list
has arrived before the frame, as section 7.2 requires.

11 Test
=======

Every flop of both domains is a scan flop. The lanes have six chains each,
brought to top-level scan pins 0 to 23, and the top's own flops form chains 24
to 31, at most 700 flops a chain against the specification's limit of 800.
Chains are stitched by location after global placement and never mix clock
domains or partitions, so no lockup latch is needed. In ``shift`` mode both
clocks run at 40 ns, ``test_mode`` bypasses the core reset synchronizer, and
``scan_en`` opens every clock gate.

12 Floorplan
============

Data flows west to east. Clusters enter on the west edge and candidates leave
on the east edge, vertices come from the north and configuration from the
south. The four lanes sit in two rows on either side of a horizontal spine,
which holds the top's own logic.

.. table:: Placement of the large objects

   =============  =====================================  ===========
   Object         Position                               Orientation
   =============  =====================================  ===========
   u_lane0        north row, west                        MX
   u_lane1        north row, east                        R180
   u_lane2        south row, west                        R0
   u_lane3        south row, east                        MY
   u_cal0..3      beside the outer edge of each lane     quarter turn, port 1 toward the lane
   u_ring0        north row, east end                    MX
   u_ring1        south row, east end                    R0
   =============  =====================================  ===========

In its own frame a lane has its cluster, vertex, configuration, result, test
and clock pins on its north edge, the clock pin at the centre, and its
calibration pins on its west edge. The orientations above turn the north edge
toward the spine and the west edge toward the calibration SRAM. The receivers'
input registers sit at the west end of the spine, the two copies of the vertex
broadcast at its centre on either side of the channel between the lanes, and
the sorter at its east end. The channel between the two lanes of a
row is a plain channel of at most 40 um.

The west calibration SRAMs stand about 60 um from the core's west edge. Their
port 0 data side faces that strip with 72 pins (write data, read data, write
masks and two address bits of each port), and the strip also holds their port
0 capture registers and the clock trunk. Every macro east of the strip sits
20 um further east than at 40 um, so the gaps and the channel keep their
widths and the east margin beside the ring SRAMs narrows from about 70 to
about 50 um. The ring SRAMs' east sides carry four pins each (port 1 address
and select, no clock), and the east edge's signal pins are at the spine's
height. The east calibration SRAMs' port 0 data sides face the 50 um gaps to
the ring SRAMs, which open north and south of the ring SRAMs.

The AHB pins, ``hclk`` and ``hresetn`` enter on the south edge, in the 80 um
gap between the southwest calibration SRAM and ``u_lane2``, with scan chain
31, which holds the bridge's registers. The bridge is placed by the
timing-driven placer with the rest of the spine, and any of its cells that the
placer leaves east of that gap and south of the spine is moved into the gap at
its own height before legalization. Two fixed places for the whole bridge were
tried (a strip at the spine end of that gap, and one below the southeast ring
SRAM), and in both the global route did not converge, because the bridge's
nets then crowded one gap with the SRAM and lane nets already there.

The core reset, ``test_mode``, ``scan_en`` and scan pins 0 to 30 enter on the
east edge across the spine, beside the candidate pins, since the lanes' test
pins and the core reset synchronizer are on the spine. ``scan_en`` and
``test_mode`` are buffered at their pins.

Every SRAM input pin is driven by a cell beside it. Address pins get a chain
of a ``buf_8``, an ``inv_16`` and a ``clkinv_16`` for their 0.04 ns slew
limit, and write data pins a ``buf_4``, so that the net into the pin stays a
few microns long and the long net ends on a cell gate that a diode can
protect. Port 0 of a calibration SRAM has its data, mask and most address
pins on the SRAM's outer side and its select, write enable and clock at the
end away from the spine, so all of them lie along one column: the west
margin, or the gap east of the SRAM. Address, write data and write enable go
to all four SRAMs, and each SRAM has a select of its own. Each SRAM's share
of such a net is driven by a ``buf_8`` at the spine end of that column, and the configuration registers that drive those
nets stand in the middle of the spine, between the four columns. A net then
runs along the spine and down each column, where there are rows for its
repair buffers. Buffered along its Steiner tree instead, it ran straight
across the lanes, and the legalizer moved its buffers up to 400 um, to the
ends of the channel and along the strips under the lanes. For the same
reason the read data capture registers stand beside their SRAM pins, and
every cell is made legal before the placement repair buffers its nets. A
gate that the placer leaves over the south lanes or in the strip under them,
and that reaches an AHB bridge register through nets of at most 16 pins
(clock nets aside) and other such gates, goes into the bridge's gap at its
own height.

Each lane input is buffered inside the lane by a ``buf_4`` (the lane's
hold repair may add delay cells ahead of it). The lane's abstract gives every
input pin a gate area of 0.06 um2, below the smallest input of the cell
library (0.126 um2), and no pin a diffusion area: a diode or driver inside
the lane protects the top's wires only from the metal that joins it, which
an abstract cannot state. The top's antenna check therefore judges its own
wires into a lane with no protection from inside it, and the SRAMs' run-time
LEFs give their input pins the same gate area.
The routed repair buffers long nets along their Steiner trees, which do not
show a route that the global router sent around a crowded gap. A net over
the slew limit on the extracted routes whose route runs over 1.5 times the
distance to its farthest violating load, or over 1.5 times its pins' half
perimeter, therefore gets a ``buf_8`` aimed at the middle of its routed
way to that load, which drives the violating loads. Like every new cell of
the routed repair it takes the nearest free row site within 50 um of that
point, or within 100 um, and is taken out again where there is none; rows
stop a halo short of every macro and partition.
Antenna violations on the routes are repaired with diodes beside the gate,
in up to three passes in the last round of the routed repair. A pin still
over its ratio then gets a ``buf_8`` beside it, whose input has 4.7 times
the gate area of a register's data input, and the long run ends on that
input with its diodes. That pass repeats while its count falls.

Utilization is read at the floorplan, from the synthesized cells with their
scan flops, before the clock tree, SRAM pin drivers, repair buffers and decap cells are
added.
A lane fills 50% of its core. The top's own cells and the four lane footprints
fill 45% of the core area that the SRAMs and their 5 um halos leave free.

The planned size is about 37,000 cells per lane and about 12,000 of the top's
own. The lane is mapped for delay without the kit's adder cells, which gives
about twice as many cells as the stock mapping in the same area, about
210,000 um2, that the estimate of 19,000 cells stood for. The sign-off limits
hold each level's cell count under a ceiling of about twice its estimate
(38,000 for a lane, 24,000 for the top).

13 Clocking
===========

``clk_core`` enters at the southwest corner. A trunk of three ``clkbuf_16``
stages runs north along the west edge and east along the middle of the spine
to a tap between the four lane clock pins, with stages at the pin, at the turn
into the spine and at the tap, about 1,000 and 1,250 um apart. A stage's delay
hardly depends on its wire at these lengths, so fewer stages give a faster
trunk. Its speed must stay at or below 0.85 ns/mm at the slow corner.

Three branches leave the trunk:

- at the tap, an H of ``clkbuf_16`` cells to the four lane clock pins,
- at the tap's input, one stage earlier, a tree to the top's ungated
  registers,
- at the tap's input, a sparse tree to the clock gates and the four
  calibration read clock pins (``clk1``); the other eight SRAM clock pins are
  behind gates (section 2.3).

A clock gate whose registers spread over more than 1.5 mm is cloned once for
each quarter of the die that holds them, each clone on the same clock, enable
and test enable. Clock sinks over 700 um from their driver get a buffer of
their own.

Inside a lane, each of its four gates is copied for every group of up to 15
registers within 60 um (half-perimeter), and each copy (``sdlclkp_4``)
drives its group directly. One tree of ``clkbuf`` cells carries the lane's
clock pin to the copies and to a buffer for the 21 ungated valid registers,
and each copy is padded with delay cells toward the latest one at the slow
corner.

Each lane has its own tree behind its clock pin, so the top delivers the lane
pins earlier than its own registers by the lane's mean insertion delay. Every
group of top registers (one clock gate, or one leaf net of the ungated tree)
and every SRAM pin is padded with delay cells to the mean arrival at the lane
registers, first on placement estimates, again on the global routes, and last
on the extracted parasitics of the detailed routes, in both rounds of the
routed repair. The first round pads to 0.1 ns before the lane registers, since
its delay cells are measured without parasitics on their own new nets. A gate or SRAM pin that would still come later is moved up its
tree at the tree stage (up to four moves) and once more on the global routes,
and a tree cell that such a move leaves without a load is removed.
All balancing is done at the slow corner, and hold is read flat at the fast
one. In both rounds of the routed repair, a group that the routes made late
loses delay cells of its own, nearest the group first, as long as it stays
within 50 ps before the lane registers; a late group with no delay cells of
its own stays late, and flat skew shows it. In the routed repair, registers
that a far-sink buffer drives below a gate form a group of their own, padded
at that buffer's input, since in the gate's group they stayed up to 0.9 ns
before the latest registers. The router gives a clock net
that drives a latch or SRAM clock pin the signal layers, and such nets of the
sparse tree up to 2.7 mm long were routed on met1 and met2. A gate or SRAM
clock pin that a net over 400 um drives directly therefore gets a
``clkbuf_4`` of its own beside it on the global routes, before the routes
that the detailed router follows, and the last cell in front of a gate or
SRAM clock pin always stays in the routed repair. Those moves leave a tree
buffer near the spine's middle driving such cells up to 1.4 mm away in
several directions, more wire than one ``clkbuf_16`` drives within the slew
limit. Where the loads of a tree net lie more than 2 mm from its driver in
all, the loads over 600 um away are taken by quadrant, and each quadrant
gets a copy of the driver beside it, on the same input net. A copy adds no
stage, so no sink comes later. This is done on the global routes after the
moves and before the groups are padded there. A register that the tree
builder hangs on a net of leaf buffers is clocked a stage before its group,
so before the clock balance of the routed repair it moves to the net of the
nearest leaf buffer on that net. On the global routes the
lanes' clock is padded toward the latest gate or SRAM pin by up to 0.5 ns. The ungated tree has a common pad in front of its root. Where its
latest leaf comes after the lane registers on the detailed routes, the first
round of the routed repair takes cells of that pad out before the groups' own
cells, as long as that leaf stays within 50 ps before the lane registers. On
the global routes the register groups are padded that much later.
Insertion delay is at most 6.0 ns from the pin to every flop and SRAM clock
pin, and skew at most 0.8 ns over the whole domain, both read flat.
``hclk`` has its own tree from a pair of inverters to the bridge, the first
at its pin on the south edge and the second halfway up the gap to the
bridge's registers, with its groups padded to the latest, and its insertion
delay is held to the same 6.0 ns. Leaves of every tree are ``clkbuf_16``
cells driving at most 16 sinks within 60 um (about 0.07 pF, 139 ps at the
slow corner), so that every clock pin of the tree stays within the 150 ps
slew that sign-off reads at the typical corner, with margin at the slow one.
The tree builder does not keep that bound below the gates and on ``hclk``,
so any net there whose sinks spread over more than 100 um gets one
``clkbuf_8`` for every 16 of its sinks in each 80 um square. This is done at
the tree stage, before the groups are padded. A group whose net also drives
clock buffers gets one ``clkbuf_8`` for every 16 of its registers in each 80
um square before it is padded, as the split nets do (126 to 139 ps at the
typical corner on top route 11), and each of those buffers takes the rest of
the group's pad.

14 Power
========

14.1 Supply grid
----------------

The lanes route on met1 to met4 and bring their supplies out on met4 stripes.
The top routes on met1 to met5 with met4 and met5 stripes, and joins the lanes
and the SRAMs from met5 through macro grids. Its global route gives met1 40%
of its tracks, met2 65% and the layers above 85%, so that long horizontal
runs take met3, whose wire has about a sixth of met1's resistance per um.
The clock tree's nets to registers route on met3 to met5, and those to a
gate or SRAM clock pin on the signal layers (section 13). The static IR-drop limit of 3% of
the supply is shared as 1.0% inside a lane and 2.0% at the top, with 3 mW for
each SRAM macro.

14.2 Consumption
----------------

Power is read at the typical corner (tt, 25 C, 1.80 V) on the activity of the
testbench's ``workload`` run (seed 1), counted from ``workload_from_ns`` to
``workload_to_ns``, in which every stream carries a cluster in every cycle.
The sign-off figure adds the specification's 3 mW for each SRAM macro to the
Liberty figure of the macros, and counts each lane copy with the lane's own
run. The project's own report (``make power-report``, ``scripts/power/``)
simulates the final netlists of both levels and gives the breakdown. The
table gives release 1.2's figures from that report
(``runs/power_release_1_2.txt``) and the sign-off command's, in mW.

.. table:: Release 1.2 power at tt on the workload

   ===============================  ==========  ==========  ==========
   Part                             Report      Sign-off    Target 1.3
   ===============================  ==========  ==========  ==========
   one lane                         38.9        38.9        33.0
   four lanes in the engine         155.4       155.6
   calibration SRAMs and wrappers   17.8
   top-level repeaters              11.8
   top clock tree                   11.2
   vertex ring with its SRAMs       7.3
   rest of the top                  9.3
   SRAM power from the limit        (none)      18.1
   engine                           212.8       232.3       197.4
   ===============================  ==========  ==========  ==========

The three largest consumers and the plan for each are:

1. The four lanes (73% of the report's engine figure). In each lane the
   clock network took 9.3 mW, because each of its 20 clock gates (one for
   each pipeline stage and the vertex list) drove a tree across the whole
   lane, while every stage gate is open in 99.9% of the workload's cycles.
   Stages 2 to 18 now share one gate, and the layout copies each gate for
   every group of nearby registers (sections 5 and 13). Cells on paths with
   more than 0.5 ns of slack are sized down at the tree stage. The lane's
   combinational logic (11.8 mW) and repeaters (7.9 mW) followed from its
   mapping for delay throughout. The fit, the time correction and the vertex
   match are now mapped for area and the rest for delay, within the 45% to
   55% utilization that the fixed outline allows.
2. The calibration SRAMs with their wrappers (17.8 mW). The Liberty charges
   a macro's clock pin on every edge, selected or not, and port 0 is never
   selected in traffic. Port 0 of each calibration SRAM and both ports of
   each ring SRAM are clocked only in the cycles that access them and the
   cycle after (section 2.3).
3. The top-level repeaters (11.8 mW), 8.1 mW of them on the cluster inputs
   from the pins to the receivers, which toggle in 46% of the cycles. The
   pins and the receivers stay where the footprint puts them, so these are
   left as they are. The top's clock tree (11.2 mW) loses the leaves of the
   registers that the new gates stop (section 2.3).

Every SRAM figure, and every saving taken from one, is an estimate. The kit
gives the macros a typical corner only, and its Liberty gives a clock edge
the same energy whether the port is selected or not. In the macro a
deselected edge clocks only the port's input registers and clock drivers,
so the saving from gating the SRAM ports is smaller in silicon than the
Liberty figure. The power simulation gives logic no delay, so glitch power
is counted in no figure.
