==========================
dpf_top: Interface Details
==========================

1 Top-level ports
=================

The ports are grouped by interface. Every input is sampled on the rising edge
of its clock and every output is driven from a register. The number of scan
chains at the top, ``SCAN_CHAINS``, is 32.

.. table:: Cluster interface, west edge, clk_core

   ======================  =====  ======  ==============================================
   Port                    Dir    Width   Description
   ======================  =====  ======  ==============================================
   clu0_valid..clu3_valid  in     1       a cluster is on ``cluN_data``
   clu0_data..clu3_data    in     96      cluster word (specification, section 3.1)
   clu_frame_start         in     1       a frame starts in this cycle
   clu_frame_bx            in     5       the frame's crossing, read with the start
   ======================  =====  ======  ==============================================

.. table:: Vertex interface, north edge, clk_core

   ==========  =====  ======  ==============================================
   Port        Dir    Width   Description
   ==========  =====  ======  ==============================================
   vtx_valid   in     1       a beat is on ``vtx_data``
   vtx_last    in     1       last beat of the crossing
   vtx_bx      in     5       crossing of the beat
   vtx_data    in     64      two vertex words (specification, section 3.3)
   ==========  =====  ======  ==============================================

.. table:: Candidate interface, east edge, clk_core

   ==========  =====  ======  ==============================================
   Port        Dir    Width   Description
   ==========  =====  ======  ==============================================
   cand_valid  out    1       a beat is on ``cand_data``
   cand_last   out    1       fourth beat of the frame
   cand_data   out    64      candidate beat (specification, section 3.5)
   ==========  =====  ======  ==============================================

.. table:: Configuration interface, south edge, hclk

   ==============  =====  ======  ==============================================
   Port            Dir    Width   Description
   ==============  =====  ======  ==============================================
   ahb_hsel        in     1       slave select
   ahb_haddr       in     16      byte address
   ahb_htrans      in     2       transfer type, bit 1 marks NONSEQ or SEQ
   ahb_hwrite      in     1       1 for a write
   ahb_hsize       in     3       must be 2 (32 bits)
   ahb_hready      in     1       the bus's ready, from the fabric
   ahb_hwdata      in     32      write data, in the data phase
   ahb_hrdata      out    32      read data, zero outside a completing OKAY read
   ahb_hreadyout   out    1       0 inserts a wait state
   ahb_hresp       out    1       1 for ERROR
   ==============  =====  ======  ==============================================

.. table:: Clock, reset and test

   ===========  =====  ============  ==========================================
   Port         Dir    Width         Description
   ===========  =====  ============  ==========================================
   clk_core     in     1             core clock, southwest corner
   hclk         in     1             fabric clock, south edge
   rst_core_n   in     1             core reset, active low
   hresetn      in     1             fabric reset, active low, released on ``hclk``
   test_mode    in     1             1 in scan modes, bypasses the core reset synchronizer
   scan_en      in     1             1 shifts the scan chains
   scan_in      in     SCAN_CHAINS   chain inputs
   scan_out     out    SCAN_CHAINS   chain outputs, 0 in the RTL until stitched
   ===========  =====  ============  ==========================================

Chains 0 to 23 belong to the lanes, six to each lane in instance order, and
chains 24 to 31 to the top level.

2 Lane ports
============

``dpf_lane`` has the parameters ``VERTEX_COMPARATORS`` (16) and
``SCAN_CHAINS`` (6). All its ports are on ``clk_core``.

.. table:: Lane ports

   ===============  =====  ======  ==================================================================
   Port             Dir    Width   Description
   ===============  =====  ======  ==================================================================
   clk_core         in     1       core clock
   rst_core_n       in     1       synchronized core reset, active low
   test_mode        in     1       scan mode
   scan_en          in     1       scan shift
   scan_in          in     6       chain inputs
   scan_out         out    6       chain outputs, 0 in the RTL until stitched
   in_valid         in     1       an accepted cluster is on ``in_data``
   in_data          in     96      cluster word
   cal_data         in     32      calibration word of the cluster that is in stage 2
   vtx_load         in     1       load the vertex register and the shadow registers
   vtx_data         in     384     16 broadcast entries
   cfg_win_z        in     8       z window, 4 mm
   cfg_win_t        in     10      time window, 100 ps
   cfg_et_min       in     12      displaced threshold on et
   cfg_d_min        in     16      smallest valid determinant, read while the cluster is in stage 4
   out_valid        out    1       a result is on ``out_data``
   out_fit_valid    out    1       the fit was valid, 0 while ``out_valid`` is 0
   out_displaced    out    1       the cluster is a displaced candidate, 0 while ``out_valid`` is 0
   out_data         out    54      result fields, below
   ===============  =====  ======  ==================================================================

The vertex, shadow and result registers have no reset. ``out_data`` is
undefined until the first result after reset, and ``vtx_load`` must come
before the first cluster after reset reaches stage 16.

.. table:: Lane result ``out_data[53:0]``

   =======  ======  ======================================
   Bits     Field   Meaning
   =======  ======  ======================================
   [8:0]    tower   seed tower
   [20:9]   et      transverse energy
   [33:21]  z       clamped intercept, signed
   [45:34]  t       clamped emission time, signed
   [53:46]  dz      clamped nearest in-time distance
   =======  ======  ======================================

3 Register map
==============

Registers are 32 bits wide at word addresses. Bits not listed read as zero and
ignore writes. Every address not listed answers ERROR.

.. table:: Registers

   ========  ================  ======  ==========  ========================================
   Address   Name              Access  Reset       Description
   ========  ================  ======  ==========  ========================================
   0x0000    ID                R       0x44504601  design identifier
   0x0004    CTRL              RW      0x0         [3:0] stream enables
   0x0008    WIN_Z             RW      12          [7:0] z window, 4 mm
   0x000C    WIN_T             RW      5           [9:0] time window, 100 ps
   0x0010    ET_MIN            RW      40          [11:0] displaced threshold, 0.25 GeV
   0x0014    D_MIN             RW      1           [15:0] smallest valid determinant
   0x0020    FRAMES            RC      0           accepted frame starts
   0x0024    EARLY_STARTS      RC      0           ignored frame starts
   0x0028    FRAME_TIMEOUTS    RC      0           frames closed by timeout
   0x002C    DROPPED_CLUSTERS  RC      0           valid clusters outside a frame
   0x0030    INVALID_FITS      RC      0           lane results with an invalid fit
   0x0034    LATE_BEATS        RC      0           beats outside the ring's lead
   0x0038    OVERRUN_BEATS     RC      0           beats to a complete slot
   0x003C    OVERLONG_LISTS    RC      0           ninth beats
   0x0040    INCOMPLETE_LISTS  RC      0           frames read with an incomplete list
   0x0044    CANDIDATES        RC      0           displaced lane results
   0x2000    CAL               RW      undefined   calibration words, below
   ========  ================  ======  ==========  ========================================

RC registers are 16-bit saturating counters in bits [15:0]. Any write
restarts a counter at the events that it counts in the core cycle of the
write, which a read in that cycle does not return, so no event is lost at a
clear (specification section 9.5). A write to ID is ignored with an OKAY response.

Calibration word ``tower`` of table ``n`` is at ``0x2000 + 0x800 n + 4 tower``,
for ``n`` from 0 to 3 and ``tower`` from 0 to 511. Table ``n`` serves stream
``n``. The tables are not initialized at power-up and keep their contents
through a core reset. Load them before enabling the streams.

4 Timing of the ports
=====================

.. table:: Port budgets, from the mean clock arrival at the port registers

   ====================  ======  ============  ==========
   Ports                 Edge    Clock         Budget
   ====================  ======  ============  ==========
   clu*                  west    clk_core      input 5.3 ns
   vtx_*                 north   clk_core      input 6.0 ns
   cand_*                east    clk_core      output 6.7 ns
   ahb_*                 south   hclk          10 ns each way
   hresetn               south   hclk          input 10 ns
   ====================  ======  ============  ==========

The release of ``hresetn`` is timed against ``hclk`` (recovery and removal at
the bridge's registers) within the same budget as the AHB inputs. Its
assertion is asynchronous. ``rst_core_n`` is asynchronous at the port and is
released through the core reset synchronizer.

5 Requests that meet
====================

Where two requests can meet on one address or resource, the table below gives
the outcome, or says that the order is free.

.. table:: Collisions

   ========================================================  ==================================================================
   Requests                                                  Outcome
   ========================================================  ==================================================================
   calibration write and receiver read of the same word      write held one cycle, cluster gets the old word
   the same, with the receiver reading that word again       the receiver reuses the word read the cycle before and the write goes ahead
   calibration write and receiver read of other words        both in the same cycle
   calibration read by AHB and receiver read                 both in the same cycle, any address
   ring write and ring read of the same slot                 cannot happen: a beat for the slot being read is late
   beat for a slot in the cycle its read starts              late, dropped and counted
   second list for a complete slot                           dropped and counted in OVERRUN_BEATS
   AHB transfer decided while the core-ready flag is low      ERROR, not performed (the flag is low while rst_core_n is low)
   AHB transfer waiting when rst_core_n falls                ERROR, performed once or not at all
   AHB transfer sampled at edges 1 to 4 after hresetn rises  held with wait states to edge 5, then as a transfer sampled there
   AHB transfer sampled at edge 5 or later after hresetn     performed, or ERROR and not performed while the core-ready flag is low
   core access under way when hresetn falls                  completes in the core once, no response on the bus
   AHB transfer waiting or held when hresetn falls           performed once or not at all, no response on the bus
   write to CTRL during traffic                              applies from a cluster that the order leaves free
   write to WIN_Z, WIN_T or ET_MIN during traffic            applies from the next frame's vtx_load
   write to D_MIN during traffic                             applies from a cluster that the order leaves free
   counter clear and a counted event in one cycle            the counter restarts at that cycle's events, none is lost
   two frame starts closer than 11 cycles                    the later one is ignored and counted
   frame without a start within 12 cycles                    closed with framing_error, clusters dropped until a start
   ========================================================  ==================================================================
