==============
Table of Runs
==============

Every implementation run that decided something is listed below, newest last.
Timing is at the slow corner (ss_100C_1v60) with 5% derates and the
specification's uncertainty. Clocks are ideal until a clock tree is built.
Area is the standard-cell area of the level. A dash means that the run did not
reach the stage that gives the figure.

.. table:: Runs

   ======================  =====  ================  ==========  ========  ========  ========  =====  ===========  ==============================
   Run                     Level  Stage reached     WNS (ns)    TNS (ns)  Hold      Overflow  DRC    Area (um2)   Record
   ======================  =====  ================  ==========  ========  ========  ========  =====  ===========  ==============================
   lane stock synthesis    lane   synthesis         -9.97       n/a       -         -         -      175,991      lane_adder_mapping.rst
   lane delay mapping      lane   detailed place    +2.21       0.00      -         -         -      211,761      lane_adder_mapping.rst
   top trial 1             top    global route      +0.53       0.00      +0.35     8,824     -      124,238      top_groute.rst
   top trial 2, scan       top    global route      +0.54       0.00      +0.40     3,845     -      -            top_groute.rst
   top trial 3, split hub  top    global route      +1.87       0.00      +0.55     20        -      286,708      top_groute.rst
   top trial 4, SRAM ends  top    global route      +1.55       0.00      +0.55     0         -      288,098      top_groute.rst
   lane clock tree         lane   clock tree        +1.26       0.00      +0.10     -         -      262,988      lane_clock_tree.rst
   lane route 1            lane   global route      +1.16       0.00      +0.07     2,092     -      -            lane_global_route.rst
   lane route 2, band      lane   global route      +1.28       0.00      +0.08     300       -      -            lane_global_route.rst
   lane route 3, met1      lane   detailed route    +1.28       0.00      +0.08     0         10715  -            lane_global_route.rst
   lane route 4            lane   final             +1.30       0.00      +0.085    0         0      -            lane_route.rst
   lane route 5            lane   final             +1.26       0.00      +0.086    0         0      264,477      lane_route.rst
   top clock tree 1        top    global route      +0.015      0.00      +0.098    2,608     -      -            top_clock_tree.rst
   top clock tree 2        top    global route      -1.603      -1.96     -0.021    53        -      -            top_clock_tree.rst
   top route 1             top    detailed route    -2.164      -4.46     +0.037    53        0      -            top_clock_tree.rst
   top final 1             top    final             -16.637     -935.6    +0.024    -         300    -            top_clock_tree.rst
   top route 2             top    final             -0.604      -0.80     +0.014    -         0      -            top_clock_tree.rst
   top route 3             top    final             -0.533      -1.71     -0.204    -         -      -            top_clock_tree.rst
   top route 4             top    final             -0.674      -1.00     +0.050    -         0      283,438      top_signoff.rst
   top route 4, ECO        top    detailed route    -20.712     -1116.3   +0.050    -         17     -            top_clock_tree.rst
   lane input diodes       lane   global route      -           -         -         413       -      -            lane_rebuild.rst
   lane rebuild 1          lane   final             +1.559      0.00      +0.076    0         0      -            lane_rebuild.rst
   lane rebuild 2          lane   final             +1.510      0.00      +0.066    0         0      264,786      lane_rebuild.rst
   top route 5, strip SW   top    global route      +0.845      0.00      +0.100    1,537     -      -            top_routes_5_to_9.rst
   top route 6, strip SE   top    global route      +0.072      0.00      +0.100    6,301     -      -            top_routes_5_to_9.rst
   top route 7             top    global route      +0.148      0.00      +0.094    1,129     -      -            top_routes_5_to_9.rst
   top route 8             top    final             -0.318      -0.52     +0.056    132       5      -            top_routes_5_to_9.rst
   top route 9             top    final             -0.247      -0.25     +0.034    49        0      281,431      top_routes_5_to_9.rst
   top trial 12            top    routed repair     -           -         -         51        0      -            top_route10.rst
   top trial 13            top    routed repair     -           -         -         73        -      -            top_route10.rst
   top trial 14            top    final             +0.178      0.00      -0.015    73        -      -            top_route10.rst
   top route 10            top    final             +0.221      0.00      -0.040    71        0      301,921      top_route10.rst
   top route 11            top    final             +0.068      0.00      +0.050    71        0      292,554      top_route10.rst
   top trial 16            top    global route      -0.034      -0.03     +0.022    95        -      -            top_route12.rst
   top trial 17            top    final             -0.298      -0.30     +0.052    71        -      -            top_route12.rst
   top trial 18            top    clock tree        +0.139      0.00      +0.100    -         -      -            top_route12.rst
   top trial 19            top    global route      -0.331      -0.69     -0.268    64        -      -            top_route12.rst
   top route 12            top    final             +0.350      0.00      -0.008    78        0      -            top_route12.rst
   top trial 20            top    routed repair     -0.074      -0.07     +0.050    78        -      -            top_route12.rst
   top trial 21            top    global route      -0.074      -0.07     -0.196    78        -      -            top_route12.rst
   top route 13            top    final             +0.225      0.00      +0.074    78        0      311,745      top_route12.rst
   clean rebuild, lane     lane   final             +1.510      0.00      +0.066    0         0      264,786      release_1_0.txt
   clean rebuild, top      top    final             +0.225      0.00      +0.074    78        0      311,745      release_1_0.txt
   top route 14            top    final             +0.242      0.00      +0.064    78        0      311,475      top_route14.rst
   top trial 22            top    global route      -0.076      -0.08     -1.039    0         -      -            top_route15.rst
   top route 15            top    final             +0.084      0.00      +0.079    37        0      312,780      top_route15.rst
   top route 16            top    final             +0.274      0.00      +0.080    108       0      313,670      top_route16.rst
   top route 17            top    final             -           -         -         108       -      -            top_route16.rst
   top route 18            top    final             +0.307      0.00      +0.080    108       0      313,987      top_route16.rst
   release 1.1 rebuild     both   final             +0.307      0.00      +0.080    108       0      313,987      release_1_1_rebuild.txt
   release 1.2 patch       top    patch, final      +0.303      0.00      +0.080    -         0      314,108      release_1_2.rst
   release 1.2 rebuild     both   patch, final      +0.303      0.00      +0.080    108       0      314,108      release_1_2_rebuild.txt
   lane tree 1.2 flow      lane   clock tree        +1.512      0.00      +0.096    -         -      270,123      lane_clock_gates.rst
   lane tree, gate copies  lane   clock tree        +1.476      0.00      +0.099    -         -      -            lane_clock_gates.rst
   lane 1.3 build 1        lane   final, stopped    +1.067      0.00      +0.085    0         -      260,987      lane_clock_gates.rst
   lane 1.3 build 2        lane   final             +1.011      0.00      +0.050    0         0      238,370      lane_mapping_by_block.rst
   top 1.3 trial           top    final             +0.302      0.00      +0.100    118       0      -            release_1_3_top_trial.rst
   lane 1.3 build 3        lane   detailed route    +0.010      0.00      +0.064    0         0      -            release_1_3_lane.rst
   top 1.3 trial 2         top    global route      -           -         -         0         -      -            release_1_3_lane.rst
   lane 1.3 build 4        lane   final             +0.889      0.00      +0.039    0         0      239,210      release_1_3_lane.rst
   top 1.3 trial 3         top    global route      -2.470      -11.69    -0.490    841       -      -            release_1_3_lane.rst
   lane 1.3 build 5        lane   global route      +0.002      0.00      +0.054    0         -      -            release_1_3_lane.rst
   lane 1.3 build 4 ECO    lane   antenna ECO       +0.889      0.00      +0.039    0         0      239,203      release_1_3_lane.rst
   top 1.3 trial 4         top    detailed route    +0.113      0.00      -0.204    632       109    -            release_1_3_lane.rst
   top 1.3 build 1         top    final             +0.342      0.00      +0.014    52        0      308,300      release_1_3_lane.rst
   ======================  =====  ================  ==========  ========  ========  ========  =====  ===========  ==============================

The lane's stock synthesis figure is from the netlist before placement. The
hold figure of the top trial is at the slow corner, on global-route parasitics,
with ideal clocks. The area of the split hub and SRAM end trials is that of
their placed cells, with tap cells, SRAM address drivers and repair buffers.

The lane's figures from its clock tree on are for both corners: setup at the
slow corner, hold at the fast corner. Up to the global route they are on the
flow's estimates, and for the final runs on extracted parasitics, one corner a
session. Top clock tree 1 gives its slack after the tree's repair; its
global route was stopped, and the overflow is from a run of three iterations.
Top route 1 is timed flat with extracted parasitics of the top and every lane
copy. The third lane route was stopped after three passes of the detailed
router, whose count it gives. Lane route 4 missed the slew and clock slew
limits, which route 5 repaired. Top routes 2 to 4 are timed flat like top
route 1; the DRC figures of top routes 2 and 4 are sign-off's deck counts,
and their detailed routes ended with none. The ECO row gives the detailed
router's count (17 shorts over ``u_lane2``) of the routed repair that was
left out, and its hold is that of the layout it started from; the area of
top route 4 is sign-off's cell area.
Top routes 5 to 7 give the slack of their clock tree stage on placement
estimates, and the overflow of a five-iteration global route on that stage's
database; their full global routes were stopped unconverged. Top routes 8 and 9 are
timed flat like top route 4; its overflow is that of its first full global
route, and its DRC count the detailed router's after the ECO stage. Top
trials 12 to 14 were built outside make from route 9's netlist: trials 12 and
13 stopped in the routed repair, and trial 14's slack and hold are from a
sign-off run of the antenna, slack, clock and electrical checks only. Top
routes 10 and 11 are timed flat like route 9, and their area is sign-off's
cell area. Top trials 16 to 20 are described in ``top_route12.rst``: trial 17
is timed flat on route 11's routes after both new repair rounds, trials 16 and
19 give their global route stage's last slack on its estimates (trial 19
before its hold repair stopped), trial 18 its tree stage's, and trial 20 its
first repair round's before the cells were placed; trial 21 is the first start
of route 13, stopped in its detailed route. Top routes 12 and 13 are timed
flat like route 11, and route 13's area is sign-off's cell area; route 12's
sign-off preview ran outside the repository checkout and is not recorded in
``signoff.csv``, route 13's is.

The clean rebuild rows are both levels built from an empty build folder in a
clean clone. Every database but the top's placement came out identical to
those of lane rebuild 2 and top route 13, the tree stage's included, so the
figures are the same (``release_1_0.txt``). Top route 14 reran the routed
repair on those routes and is the layout of release 1.0; it is timed flat
like route 13, and its area is sign-off's cell area.

Top trial 22 is the first start of route 15, with the clock balance of the
global route stage corrected at the moved pins alone; its figures are the
global route stage's last, on its estimates, and its overflow that of its
first route. Top route 15 was built outside make from route 14's netlist,
floorplan and grid; it is timed flat like route 14, its overflow is that of
its first global route (3 after the second), and its area is sign-off's cell
area.

Top routes 16 to 18 were built by make in the clone that built release 1.0.
Routes 16 and 18 are timed flat like route 15, their overflow is that of the
first global route (9 after the second), and their area is sign-off's cell
area. Route 17 shares route 16's detailed routes and was judged by the
classification script alone. Route 18 is the layout of release 1.1.

The release 1.1 rebuild is both levels built from an empty build folder in a
clean clone at ``da649a8``; every layout output came out with route 18's
checksum, so its figures are route 18's. The release 1.2 patch is the counter
restart ECO on that build's final top, timed flat like route 18, with
sign-off's cell area; it has no global route of its own.

The release 1.2 rebuild is both levels and the patch built from an empty
build folder in a clean clone of the release commit ``9d3d4a6``. Every
output but the top's placement database came out with release 1.2's
checksum, and that database differs only in the orientation of two
repeaters, which the tree stage sets again; its figures are the patch's
(``release_1_2_rebuild.txt``, ``doc/release.rst``, section 5).

The release 1.3 rows up to lane 1.3 build 1 are at the clock tree stage on
placement estimates, with the flow's own summary (setup at ss after the
stage's repair, hold at ff) and the stage's cell area; their workload power
is in the records. Lane 1.3 build 1 took release 1.3's first tree flow to
the final stage, where it was stopped: its outline had followed its
synthesized area to 688.16 x 690.88 um, and the detailed route of its
routed repair stood at 1,695 violations in its 17th iteration, rising from
527; its figures are from the tree stage. The top
1.3 trial is release 1.3's top on release 1.2's lane views, timed by the
flow after its second routed repair, not flat and not signed off.
Lane 1.3 build 2 is timed by sign-off, with sign-off's cell area; sign-off
failed it on three antenna nets and five pins 3 ps over the slew limit.
Lane 1.3 build 3 is timed by the flow after its routed repair at global
route; its final stage had not ended when it was recorded. The top 1.3
trial 2 is main's top placed and globally routed on the lane's trial-tree
views, and was not timed. Lane 1.3 build 4 is timed by sign-off on its final layout, with
sign-off's cell area; sign-off failed it on one antenna net. Top 1.3 trial 3 is main's top on views
of that routed database, read at its global route stage after balancing and
before that stage's repair, where it was stopped; its hold figure is at ss.
Lane 1.3 build 5 is timed by the flow after its routed repair at global
route. Lane 1.3 build 4 ECO is build 4's final stage followed by the lane's
antenna ECO stage, timed by sign-off on its final layout, which it passes. Top 1.3 trial 4 is main's
top on views of build 4's routed database, timed by the flow after its
global route stage's repair (hold at ff); it was stopped in its detailed
route, at 109 violations. Top 1.3 build 1 is main's top on lane build 4
with the ECO, timed flat (``make signoff-timing``, hold at ff), with
sign-off's cell area; its overflow is what the global route stage left.
