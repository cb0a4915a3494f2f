=====================
Lane Port Rebudget
=====================

The lane's first port budgets came from the trial top placement (``make
lane-budgets``): the worst outside delay over the four lanes at the slow
corner, plus half of what the lane's own paths left spare. They were
rebudgeted once from flat timing of the routed top (top route 1 in
``runs/runs.rst``), read by ``make signoff-timing`` with the extracted
parasitics of the top and of every lane copy. The table of outside shares is
the script's own (``build/timing/lane_ports.txt``)::

   mode  corner check group         slack  arrival required lane clk  outside  lane pin
   func  slow  setup in_           3.806   11.834   15.640    5.481    6.354  u_lane3/hold4766/A
   func  slow  setup cal_          7.026    8.532   15.558    5.481    3.051  u_lane3/hold5360/A
   func  slow  setup vtx_          7.623    8.585   16.208    5.388    3.196  u_lane0/input4575/A
   func  slow  setup cfg_          3.716   10.916   14.632    5.368    5.548  u_lane1/input4052/A
   func  slow  setup out_          2.161    6.975    9.135    5.388    9.186  u_lane0/output4588/X
   func  slow  setup rst_core_n    4.578   12.193   16.771    5.473    6.720  u_lane2/hold4764/A
   func  slow  setup scan_in      -1.671   17.512   15.841    5.388   12.124  u_lane0/hold5034/A
   func  slow  setup scan_out      0.738    7.184    7.922    5.473   10.484  u_lane2/output4638/X

A new budget is the worst outside share plus 0.5 ns, rounded up to 0.5 ns,
where that is below the first budget. It then gives the lane more of the cycle
than before, so the routed lane, built to the first budgets, still meets it.
The scan pins keep their first budgets: their flat outside shares come from
detours of the top's own scan nets (``scan_in[5]`` through the southwest gap),
which the top's final stage moves, and a budget raised to them would leave the
lane less than a nanosecond.

.. table:: Budgets before and after, ns outside the lane at ss

   ============  ======  ============  =====
   Group         Before  Flat outside  After
   ============  ======  ============  =====
   in\_          8.5     6.35          7.0
   cal\_         6.0     3.05          4.0
   vtx\_         7.5     3.20          4.0
   cfg\_         6.5     5.55          6.5
   out\_         9.5     9.19          9.5
   rst_core_n    9.5     6.72          7.5
   scan_in       9.0     12.12         9.0
   scan_out      9.0     10.48         9.0
   ============  ======  ============  =====

Every minimum stays at 0.0 ns: at ff the earliest outside arrival of each
group is at least 0.048 ns (``in_``).

The signed-off lane layout was built to the first budgets. A build from the
committed files uses the new ones, which reruns the lane from its floorplan.

Rebudget from top route 18
==========================

The rule above only ever gave the lane more of the cycle. For ``out_``, top
route 1's 9.19 ns would have raised the budget to 10.0 ns and so tightened
the lane, so the first budget of 9.5 ns stayed, and the outside share then
grew past it over the later routes. Flat timing of top route 18, the top of
releases 1.1 and 1.2 (``runs/top_route18_lane_ports.txt``), reads 9.753 ns
there::

   func  slow  setup out_   1.446   7.172   8.618   5.438   9.753  u_lane2/output4523/X

Release 1.2 passed flat only because its lane's own ``out_`` paths were
faster than the budget allowed. A lane that used all of its 9.5 ns budget
would have missed the top by up to 0.253 ns.

A budget now follows the latest flat outside share whichever way it moves:
the worst share of the group over the four lanes and both modes at ss, plus
0.5 ns, rounded up to 0.5 ns. The scan pins follow the rule too, since
route 18's shares there are well inside their budgets. ``test_mode`` and
``scan_en`` are constants under case analysis in both flat modes, so flat
timing reads no share for them, and they keep ``scan_in``'s budget. The
minimum budgets stay at 0.0 ns: the earliest outside share at ff on route 18
is 0.036 ns (``in_``). The lane's SDC and its sign-off configuration carry
the same figures.

.. table:: Budgets before and after the route 18 rebudget, ns outside the lane at ss

   ============  ======  ======================  =====
   Group         Before  Flat outside, route 18  After
   ============  ======  ======================  =====
   in\_          7.0     5.724                   6.5
   cal\_         4.0     2.462                   3.0
   vtx\_         4.0     2.992                   3.5
   cfg\_         6.5     5.041                   6.0
   out\_         9.5     9.753                   10.5
   rst_core_n    7.5     7.285                   8.0
   scan_in       9.0     8.086                   9.0
   scan_out      9.0     7.869                   8.5
   ============  ======  ======================  =====

``make signoff-timing`` now fails where a group's flat outside share exceeds
its budget (``scripts/timing/budgets.py``), so a top that outgrows a budget
is caught there. ``make signoff-timing-budget-fault``, which CI runs, shows
the check passing route 18 against these budgets and failing it against
release 1.2's, on ``out_`` in both modes. The lane built to these budgets is
lane 1.3 build 3 (``runs/runs.rst``).
