=====================================
Clock Gating RTL Changes, Release 1.3
=====================================

Release 1.3 changes the RTL of both levels after freeze, with the power
report as the reason (``runs/power_release_1_2.txt``). The function stays
release 1.2's, and the locked testbench judges it unchanged.

1 Top
=====

At the top, 327 bits of registers that hold their value in most cycles sat
behind a feedback multiplexer on the free clock, and the six SRAM macros
took their clocks free, although the Liberty charges a macro's clock pin on
every edge, selected or not. The enable duty of each candidate was measured
over the workload window (6,846 to 34,379 ns, 2,065 core edges) in a
Verilator run of the testbench with a counting module bound into the design
(build folder only). The table gives the groups that were gated.

.. table:: Top clock gates added

   ==============================  ===========  ==========  =============
   Group                           Bits, pins   Duty        Estimate (mW)
   ==============================  ===========  ==========  =============
   calibration SRAM ``clk0`` x4    4 pins       0.0%        8.28
   ring SRAM ``clk0`` x2           2 pins       35.0%       1.86
   ring SRAM ``clk1`` x2           2 pins       69.6%       0.86
   ring slot states, 8 groups      192          13.1%       0.51
   counters 0 to 8                 144          0 to 25.8%  0.42
   framer record                   13           8.7%        0.04
   sorter head and next            26           8.7%        0.07
   sorter candidate beat           64           42.9%       0.11
   AHB bridge address, data        79           0.0%        0.17
   ==============================  ===========  ==========  =============

The estimates take 3.2 uW of clock-pin power for a flop at 75 MHz and the
Liberty's 13.81 pJ (2 KB) and 9.59 pJ (1 KB) for each edge of an SRAM clock,
less the gate's own power, and leave out the clock buffers that stop with a
gate. Groups under 8 bits or with a duty over about 50% stay on the free
clock (49 bits, among them the CANDIDATES counter at 98.8% and the
calibration read ports at 99.9%).

2 Lane
======

In the lane, every stage register was already gated by the valid bit of the
stage before it, and every stage gate is open in 99.9% of the workload's
cycles. The gates cost power instead: the registers of one stage spread
over the whole lane, and each gate needed a tree of its own
(``runs/lane_clock_gates.rst``). Stages 2 to 18 now share one gate, open
while any of stages 1 to 17 holds a cluster. Stage 1 keeps its gate on
``in_valid``, which arrives 7.0 ns into the period and would otherwise have
to reach every copy of the shared gate, and the result register keeps its
gate on the valid bit of stage 18, so the result holds between clusters. A
stage of the shared group now also loads in a cycle that carries no cluster,
and such a value never reaches the result register.

3 Checks
========

Each change was run with ``signoff run --only lock,design,bench,coverage,mutants``
at both levels, as CI runs it. The table compares the runs.

.. table:: Function checks before and after

   ==================  =============================  =============================
   Check               Release 1.2's RTL              Release 1.3's RTL
   ==================  =============================  =============================
   top bench           15 of 15, 300.01 Mclusters/s   15 of 15, 300.01 Mclusters/s
   top coverage        lines 99.52%                   lines 99.52%
   top mutants         30 of 30, 20 of 20             29 of 30, 18 of 20
   lane bench          13 of 13                       13 of 13
   lane coverage       100% lines and branches        100% lines and branches
   lane mutants        100%, 95% (survivor 91)        100%, 95% (survivor 91)
   ==================  =============================  =============================

The mutants are drawn afresh from the changed RTL, so the draws differ. The
surviving mutants and their causes are:

- 96 (control, top): the enable of counter 7's gate stuck at 1. It changes
  power only, since a counter with the gate open adds zero. Every gate
  enable stuck at 1 is such a mutant.
- 106 (control, top): bit 0 of the value that ring slot 17 holds stuck at 0.
  It turns a held FILLING into EMPTY, which acts the same, and a held BAD
  into COMPLETE. The hold path now acts only when the slot's group is
  clocked without loading it; in the testbench slot 17 is BAD for 3 cycles
  (test ``ring``), and its group's only edge then is the read that empties
  it, so the mutant never acts.
- 11 (top, in one draw): the bridge loads its write data in every wait
  cycle. AHB-Lite holds HWDATA through wait states, so a testbench that
  keeps to the protocol cannot see it.
- 91 (control, lane): the quotient-overflow test stuck at 1, as in every
  release (specification, section 4.2).

Outside sign-off, for the top's changes, the output signature of old and
new RTL (candidate, lane, vertex-load and AHB outputs at every clock edge)
was the same in the eleven runs of the testbench and in 32 more with other
seeds, and every gate of the elaborated design has its test enable on
``scan_en``; the lane's change came after that run and was not compared so.
The four-state reset simulation of the RTL of both changes passes
(``make four-state-rtl``: 4 control outputs, 0 unknown).

Not run on the new RTL at this point: gate-level simulation, equivalence,
crossings, timing, scan shift and power of the final netlists, which
sign-off and the project's scripts run on the built layouts.

4 SRAM port gates after review
==============================

Review row G1 found that a port gate enabled by the port's select alone
stops the macro's clock with the macro's own select register set, which
holds a wordline open. Each SRAM port gate now also passes the edge after
the last access and every edge of a core reset (specification, section
2.3). Assertions in both wrappers model the macros' select registers on the
gated clocks; ``make sram-trail`` passes on the RTL, and ``make
sram-trail-fault`` fails on copies whose gates pass only the access edges,
in the ring wrapper and in the calibration wrapper. The top's function
checks on the changed RTL (``signoff run signoff/dpf_top.toml --only
lock,design,bench,coverage,mutants``) pass: bench 15 of 15 at 300.01
Mclusters/s, coverage, and mutants 2 of 2 with survivors 11, 17, 97 and
107. Survivors 97 and 107 are 96 and 106 above, renumbered by the two new
registers; 11 is the bridge's write data load above; 17 is the lane's
pipeline gate enable stuck at 1 in one lane copy, which changes power only.
