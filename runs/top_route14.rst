=============================================
Top route 14: far-sink registers in the ECO
=============================================

Top route 13, which release 1.0 rebuilt identically, missed the flat clock
skew (0.878 ns against 0.8 at ss) while its insertion met (5.934 ns against
6.0). Route 14 changes the routed repair alone. It was built by make at eight
threads from commit ``c560625`` in a worktree whose build folder held the
release build's databases, so only the two repair rounds, the final stage and
the GDS were redone on route 13's routes.

1 Cause
=======

The flat clock report of route 13 put the earliest registers at the slow
corner well apart from the rest:

::

   clk_core    5.012    4.773  u_ring0.read_data[14]$_DFF_P_/CLK
   clk_core    5.079    4.837  u_ring1.read_data[13]$_DFF_P_/CLK   (and [14], [15], [19])
   clk_core    5.152    4.906  u_vertex_ring.ring_write_addr[0]$_DFF_P_/CLK

The five are capture registers of the ring SRAMs that the tree stage had
given far-sink buffers of their own (``clk_far17641`` for one, ``clk_far17640``
for four), below the capture gates. The balance counts a register below a
gate in the gate's group and pads the group by its mean, so these five kept
their lead over the gate's other registers. Without them, the spread was
0.745 ns. As groups of their own at the tree stage, in a trial before route
13, one was padded through delay cells that the legalizer spread 700 um
apart, and came 2.3 ns late.

2 Fix
=====

The routed repair (``flow/top/eco.tcl``) takes a register that a far-sink
buffer drives below a gate as a group of its own, padded at that buffer's
input. The routed repair places each new cell within 50 um of its pin, so the
legalizer problem of the tree stage does not arise. The first round padded
68 groups where route 13 padded 65, and both rounds together added three
delay cells to route 13's count.

3 Results
=========

The table compares route 13 with route 14 (flat figures from
``make signoff-timing``, sign-off figures from a run of the antenna,
electrical, clocks and slack checks in the worktree and then from
``make signoff``).

.. table:: Route 13 against route 14

   ===============================  ===========  ===========
   Figure                           Route 13     Route 14
   ===============================  ===========  ===========
   Flat ``clk_core`` skew, ss       0.878 ns     0.744 ns
   Flat ``clk_core`` insertion, ss  5.934 ns     5.935 ns
   Flat skew, ff                    0.339 ns     0.285 ns
   Flat setup, ss                   +0.225 ns    +0.242 ns
   Flat hold, ff                    +0.074 ns    +0.064 ns
   Earliest register, ss            4.773 ns     4.908 ns
   Slew over 0.75 ns, ss            197 pins     184 pins
   Slew over 0.75 ns, tt / ff       7 / 3        4 / 1
   Capacitance over, ss             2 pins       1 pin
   Antenna nets                     4            8
   ===============================  ===========  ===========

The flat timing script of ``make signoff`` passes at both corners and modes,
so the specification's skew and insertion limits are met flat. The earliest
register is now ``u_vertex_ring.ring_write_addr[0]`` at 4.908 ns, under a
split buffer of its own square, not a far-sink buffer.

The antenna count rose from 4 to 8. The repair rerouted about 1,470 nets in
its first round, and the diode passes of the second round ended at 8 pins
(route 13: 4). The nets are long met1, met3 and met4 runs into register,
buffer and SRAM data pins (``u_cal1.u_macro/din0[14]`` and ``din0[23]``, the
first of them also open on route 13). Slew, capacitance and antennas stay in
``signoff/pending``. The records in ``top_route14_clock.txt``,
``top_route14_flat_summary.txt``, ``top_route14_lane_ports.txt`` and
``top_route14_paths.txt`` come from the flat timing run of route 14.
