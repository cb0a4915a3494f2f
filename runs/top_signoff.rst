==================
Top Sign-off
==================

The whole sign-off run of the top (``signoff run signoff/dpf_top.toml
--record``) on top route 4: the layout of the flow of commit ``99c9cfa``
with the lane signed off in ``runs/lane_signoff.rst``, both modes (``func``
and ``shift``), at ss, tt and ff. The pending list was brought to that
layout's misses, from a run of the same layout without ``--record``, before
this run.

Verdict
=======

The tool's own last line::

   SIGNOFF OPEN dpf_top (not signed off): 26 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

Every check that failed is on the pending list with its figure; the top is
not signed off. Routing, DRC and LVS pass at the top for the first time (the
lane and the SRAMs are black boxes there, the lane signed off on its own).

Open checks
===========

The tool's lines, the pending list's reasons left out::

   fail slew/func/ss_100C_1v60: 521 pins over; worst place8912/A 3.337 ns (at most 0.75), scan_out[18] 3.065 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 6 pins over; worst hclk_root_first/Y 948 fF (at most 836.8), output16305/X 207.3 fF (at most 100.7)
   fail slew/func/tt_025C_1v80: 61 pins over; worst place8912/A 2.321 ns (at most 0.75), scan_out[18] 1.872 ns (at most 0.75)
   fail slew/func/tt_025C_1v80: 403.04 ps (at most 150), u_ahb_bridge.state_q[3]$_DFF_PN0_/CLK; 192 of 4342 pins over
   fail setup/func/ss_100C_1v60: -0.67938 ns (at least 0), ahb_hready to u_ahb_bridge.ahb_hresp$_DFF_PN0_/D; 2 of 11423 endpoints miss, by 0.7478 ns in all
   fail nets: 1315 nets break an antenna rule: _00327_ on met3 at _17911_/B (ratio 432.87, at most 400.00), ...

The slew and capacitance lines repeat in shift mode, and slew at ff (23
pins). Figures written to ``runs/signoff.csv``: setup slack -0.679 ns, hold
slack +0.047 ns, power 231.4 mW, cell area 283,438 um2, wire length
3.65 m.

Diagnosis
=========

* slack: the AHB decode into ``ahb_hresp`` and ``ahb_hreadyout``. The
  bridge's logic sits between AHB pins spread 1.5 mm along the south edge,
  and the routed decode net runs through a chain of ``buf_16`` across that
  edge. Every clk_core path and every path at ff and in shift mode meets.
* electrical: long routed nets that the repair on the global routes saw
  within the limit; ``hclk``'s root inverter at the pin drives the wire to
  the tree's root, which the builder moved to the middle of the registers.
* clocks: clock pins on the leaves of the gated and ``hclk`` trees see up to
  403 ps at tt against 150 ps; port skew passes.
* antenna: jumpers on the global routes halve the count; the diode repair's
  legalizer fails (DPL-0036) and its diodes are taken out.

A routed repair of the slew and the AHB decode was tried and made the layout
worse (``runs/top_clock_tree.rst``, section 8).
