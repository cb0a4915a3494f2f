# dpf_top: Displaced-Photon Pointing Engine

`dpf_top` is the displaced-photon pointing engine of a Level-1 calorimeter
trigger ASIC, built in sky130hd for a 75 MHz core clock. Four cluster streams
of 96 bits, one per phi quadrant, are calibrated by seed tower and fitted in one
of four pointing lanes: a weighted straight line through three depth points,
two pipelined dividers for the beamline intercept and slope, and a flight-path
correction of the emission time. Each lane compares the result with the 16
primary vertices of the crossing and flags clusters that point to none of them.
The four displaced candidates of highest transverse energy of each frame leave
on one 64-bit stream. Configuration is a 32-bit AHB-Lite slave on its own clock.

The top level holds four copies of one hardened partition, `dpf_lane`, and six
sky130 SRAM macros (four calibration tables and two vertex ring memories).

<img src="runs/top_final.png" width="540" alt="Top level, routed (top route 18, release 1.1, which release 1.2 patches in 16 cells): metal of the top and one level down">

## Targets and results

The table gives every target of the specification and the measured figure
with the run that made it. The figures are those of release 1.2
(`doc/release.rst`): release 1.1's top route 18 on lane rebuild 2 with the
counter restart patch of 16 cells, built by `make layouts` at `afe0dd8` on a
build of release 1.1 from an empty build folder, judged by the sign-off
command and the project's scripts at `afe0dd8` and `908f7f6` (recording its
figures), `make handoff` at `afe0dd8` and `make release` at `6673019`
(`runs/release_1_2.rst`), and built again from an empty build folder in a
clean clone of the release commit `9d3d4a6` by `make layouts`,
`make signoff`, `make handoff` and `make release` with the same figures and
verdicts (`runs/release_1_2_rebuild.txt`). Release 1.1's figure is given
where the patch moved it, and an earlier route's where it did better.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss 1.60 V 100 C | 13.333 ns | lane +1.510 ns, top +0.360 ns, both signed off (release 1.1: +0.364 ns); top flat +0.303 ns, passing at every corner and mode (release 1.1: +0.307 ns) | lane rebuild 2, release 1.2 |
| Hold at ff | met | lane +0.066 ns, top +0.089 ns, both signed off; top flat +0.080 ns | lane rebuild 2, release 1.2 |
| Fabric clock | 20.0 ns, asynchronous | constrained, early sign-off passes | CI |
| Scan shift | 40.0 ns | lane +28.2 ns setup, signed off | lane sign-off |
| Uncertainty | 0.4 / 0.6 ns setup, 50 ps hold | in the constraints, sign-off `sdc` passes | lane sign-off |
| Scan chains | under 800 flops | lane 6 chains of 445 to 450; top 24 lane chains, 7 of 607 on clk_core, 1 of 97 on hclk; shift simulation passes through all 32 chains on release 1.2 | `make signoff-scan` |
| Port budgets | clusters 5.3, vertices 6.0, candidates 6.7, AHB 10 ns | constrained at mean arrival, early sign-off passes | CI |
| Clock pin | southwest corner | 24.7 um from the corner | top floorplan |
| Outline | 1.5:1, square partitions | top 3052.10 x 2034.56 um; lane 687.24 x 685.44 um | top floorplan |
| Partition utilization | 50% | 50.1% at floorplan, without fill or taps | `make signoff-physical` on lane rebuild 2 |
| Top utilization | 45% of what SRAMs and halos leave | 45.0%, channels 33.12 um | `make signoff-physical` on release 1.2 |
| Plain channels | at most 40 um | 33.12 um | top floorplan |
| Layers | lane met1 to met4, top met1 to met5 | as required | sign-off of both levels |
| Static IR drop | 3% per rail (lane 1.0%, top 2.0%) | lane 0.021% on the workload, signed off, and 0.166% at a pessimistic 97.3 mW; top 0.552% on the workload, signed off, and 1.637% at a pessimistic 435.3 mW | lane rebuild 2, `make signoff-physical` and sign-off on release 1.2 |
| Clock insertion delay | at most 6.0 ns | lane alone 2.49 ns mean at ss (plan 1.5 ns, missed, `runs/lane_rebuild.rst`); flat 5.939 ns at ss, met with 61 ps to spare, as in release 1.1 (route 14: 5.935 ns, route 12: 6.031 ns, route 10: 6.203 ns); `hclk` 2.938 ns (route 9: 7.433 ns) | lane rebuild 2, release 1.2, top routes 14, 12, 10, 9 |
| Clock skew | at most 0.8 ns | lane alone 0.29 ns; flat 0.663 ns at ss, met (0.288 ns at ff; route 16: 0.797 ns, route 14: 0.744 ns, route 13: 0.878 ns, route 10: 1.437 ns); `hclk` 0.202 ns (route 9: 3.500 ns) | lane rebuild 2, release 1.2, top routes 16, 14, 13, 10 |
| Hold buffers | under 8% of cell area | lane 2.38%, top 3.14% (route 14: 5.08%) | `make signoff-physical` on lane rebuild 2 and release 1.2 |
| Power at tt on the workload | release 1.3: lane at most 33.0 mW, engine at most 197.4 mW (15% below release 1.2) | release 1.2: lane 38.896 mW, engine 232.265 mW by sign-off (the project's report: 38.907 and 212.751 mW, without the specification's 3 mW for each SRAM); release 1.3: open, see "Release 1.3" | release 1.2 sign-off, `runs/power_release_1_2.txt` |
| Latency | 32 cycles | 26 for a lone frame, 29 worst measured | bench `frames` |
| Throughput | 300 Mclusters/s | 300.01 | bench `workload` |

Cell counts at first synthesis were 17,931 per lane with the flow's stock
settings, and 36,869 (211,761 um2) with the delay mapping that the lane
needed to meet the clock up to release 1.2. Release 1.3 maps the fit, the
time correction and the vertex match for area and the rest for delay, which
gives 31,351 cells (193,667 um2, `runs/lane_mapping_by_block.rst`). The plan
estimated 19,000 cells of about 210,000 um2. The
top had 12,614 cells of its own at first synthesis against an estimate of
12,000, before the vertex broadcast was built in two copies.
`VERTEX_COMPARATORS` is 16, the largest allowed value, since every smaller one
lies further from the estimate.

## Status

Release 1.2 is the signed-off release, built from its release commit
`9d3d4a6`. Release 1.3, which lowers power on the workload with release
1.2's function, the locked testbench and the same footprint, is in progress
on main and not signed off; its state is given under "Release 1.3" below.

### Release 1.3

Release 1.3 lowers the power at tt on the workload of the locked testbench
to at most 33.0 mW for the lane and 197.4 mW for the engine, both by the
sign-off command and 15% below release 1.2, with release 1.2's function and
footprint and every other target held. Its state at this commit:

* release 1.2's counter restart is part of the sources, and `tb/` equals the
  locked bench; the ECO stage, its sign-off configuration and its CI target
  are gone, since the patch cannot apply to sources that hold it (commits
  `bd52eab`, `2553636`);
* the project's power report (`make power-report`, `scripts/power/`)
  simulates the locked workload on the final netlists of both levels and
  breaks the power down by kind and block; on release 1.2 it gives 38.907 mW
  for the lane (sign-off 38.896) and 212.751 mW for the engine (sign-off
  232.265, which adds the specification's 3 mW for each SRAM to their
  Liberty figure) (`runs/power_release_1_2.txt`, specification section
  14.2);
* 32 clock gates at the top for held registers and for SRAM ports that are
  idle in traffic (about 12.3 mW estimated from measured enable duties), and
  in the lane one gate for stages 2 to 18 in place of a gate for each stage
  (commits `58e275a`, `73cb20d`); the locked bench, coverage and mutants pass
  as in CI, with surviving mutants 96 and 106 at the top and 91 in the lane,
  each with its cause in `runs/release_1_3_rtl.rst`;
* the lane's tree copies each gate for every group of nearby registers
  (clock network 6.84 to 3.96 mW at the tree stage), cells with slack are
  sized down, and the fit, time correction and vertex match are mapped for
  area (lane power at the tree stage on placement estimates 36.13 mW for
  release 1.2, 30.27 mW now; `runs/lane_clock_gates.rst`,
  `runs/lane_mapping_by_block.rst`);
* the lane built with these changes (lane 1.3 build 2, in a clone of
  `ffe9254`) gave 31.668 mW by sign-off (the project's report 31.675),
  which meets the lane's 33.0 mW, with +1.011 ns setup, +0.050 ns hold and
  2.305 ns mean insertion at ss; sign-off passed 26 checks and failed
  `antenna` (three `vtx_data` input nets, ratios 450 to 502 against 400),
  `electrical` (five pins at 0.753 ns against 0.75) and `record`
  (`runs/lane_mapping_by_block.rst`, section 3);
* the lane's port budgets now follow the latest flat timing whichever way
  it moves (top route 18: `out_` 9.5 to 10.5 ns, `rst_core_n` 7.5 to 8.0,
  `scan_out` 9.0 to 8.5, the other inputs looser), in the SDC and the
  sign-off configuration alike, and `make signoff-timing` fails where a
  group's flat outside share exceeds its budget; `make
  signoff-timing-budget-fault` shows it failing on route 18 against
  release 1.2's 9.5 ns (`runs/lane_rebudget.rst`);
* lane 1.3 build 4 (`49b6e26`, built in a clone, final stage 3 h 45 min)
  places the input diodes and splits the two long clock leaves before the
  global route. Its final stage left one input net over the antenna ratio
  (`vtx_data[313]`, pin to a hold delay cell on met3, ratio 511 against 400;
  `runs/lane_build4_signoff.txt`), which the lane's scripted antenna ECO
  stage after the final stage (`flow/lane/antenna_eco.tcl`; `make
  lane-repair` stops before it, `make lane-final` runs it) mends: a diode beside the gate where one fits within 10 um,
  else a cell of more gate area and no more width. On build 4 it swapped two
  hold delay cells of `vtx_data` nets in two rounds and left none
  (`runs/release_1_3_lane.rst`, section 7);
* lane 1.3 build 4 with the ECO (`86a7113`, built in a clone) is
  signed off: `signoff run signoff/dpf_lane.toml --record` gives SIGNOFF
  PASS with 28 checks passing (`runs/lane_build4_eco_signoff.txt`), setup
  +0.889 ns at ss and hold +0.039 ns at ff against the corrected port
  budgets in both modes at every corner, 31.797 mW on the workload against
  the lane's 33.0 mW target, 239,203 um2 of cells; the lane's rows of
  `runs/signoff.csv` now hold these figures. The flow's own final report
  gives a mean insertion of 2.274 ns at ss (skew 0.298 ns). The lane figures
  in the targets table stay release 1.2's until release 1.3 is released,
  and no flat figure of release 1.3 exists yet;
* diodes on every input net spanning over 30 um (`0cbc215`, lane build 5)
  ended with no fewer antenna nets in the final stage, and were reverted
  (`b291a93`), so main builds build 4's layout up to the final stage
  (`runs/release_1_3_lane.rst`, section 5);
* the top's tree stage keeps the SRAM driver nets as the global route stage
  does (`22e4406`), and gated groups and SRAM pins after the lanes lift the
  lanes' target, up to 5.2 ns (`d7fd59f`). On the signed-off lane, the
  sorter and `u_lane3`'s cluster receiver crowded `u_lane3`'s vertex pin
  field, and the global route overflowed there (top trial 4: 632 left, its
  detailed route stalled near 100 violations). The place stage now keeps a
  strip 100 um deep along each east lane's spine edge to at most 30% cells
  while the global placer runs (`1351c64`), and the first global route
  has no overflow (`runs/release_1_3_lane.rst`, section 8);
* top build 1 (make top-final, top-gds and top-final-report in a clone of
  `86a7113` with that place stage, on lane build 4 with the ECO) is built to
  its GDS: detailed route without violations, and +0.297 ns setup at ss and
  +0.030 ns hold at ff by the flow's final report. Flat timing (`make
  signoff-timing`, extracted parasitics of the top and every lane copy,
  `runs/top_1_3_build1_flat.txt`) gives +0.342 ns setup at ss and +0.014 ns
  hold at ff in func mode and fails three limits: clk_core insertion
  6.526 ns at ss against 6.0 (skew 0.772 ns, within 0.8), and the lane port
  groups `in_` (6.531 ns against the lane's 6.50 ns budget) and `vtx_`
  (3.913 against 3.50); every other group fits its budget. All three come
  from the top's tree, whose gated groups launch after the lanes while the
  lanes were lifted towards them; the budgets were not moved to this top;
* sign-off of top build 1 (`signoff run signoff/dpf_top.toml` at
  `2eb4dce`, after the lane's own run in the same build folder,
  `runs/top_1_3_build1_signoff.txt`) passes 28 checks, among them `slack`,
  `drc`, `lvs`, `levels`, `antenna`, `ir` and `power`, and fails
  `electrical` (11 pins at up to 0.813 ns of slew at ss, all on one tree
  buffer's net), `clocks` (clock pin slew at tt up to 174 ps at 9 pins) and
  `record` (release 1.2's figures). Its power figure for the engine on the
  workload, with each lane at 31.8 mW, is 189.79 mW against release 1.3's
  target of 197.4 mW (release 1.2: 232.26), on a top that is not signed
  off;
* the GDS of top build 1, measured flat with the metal and gates inside
  the lanes and SRAMs (outside this project), breaks the antenna ratio on
  13 nets into or beside lane pins, up to 1041 on met2 against 400, which
  the flow's check and sign-off's `antenna` passed: the lane's abstract gave
  each input pin the gate area summed over its net and the diffusion area
  of the lane's diodes and drivers on it, while such a diode or driver
  protects the top's wire only from the metal that joins it. The abstract
  now gives every input pin a gate area of 0.06 um2 and no pin a diffusion
  area, sign-off names the SRAMs' run-time LEFs (the same gate area on each
  input) under their `[[macro]]`, and `make check-macro-antenna` checks
  every macro LEF that the top reads, with `make
  check-macro-antenna-fault` failing on an abstract of the former kind
  (both in CI; commit `10368b8`). The lane, built again by `make` from an
  empty build folder at `10368b8` (about 4 h at eight threads, 2 h 50 min of
  it in the final stage), gives the same figures and ECO rounds as build 4
  and `SIGNOFF PASS dpf_lane` with 29 checks, its record compared
  (`runs/lane_build4_rebuild_signoff.txt`); its abstract passes `make
  check-macro-antenna`. Top trial 5 (7 threads, on lane views from the
  lane's routed and global route databases, `runs/top_1_3_trial5_antenna.rst`)
  shows the flow's own repair on that abstract: 570 lane pins over a ratio
  at the global route, 354 after the jumpers, 209 pins in all after the
  detailed route's diode round (top build 1: 120 nets), 71 after the first
  routed repair, the worst on millimetre-long configuration and scan nets
  into the lanes. Tops built to their GDS on the new abstract
  (`runs/top_1_3_builds_2_to_4_antenna.rst`): top build 2 (`make layouts`
  at `aa9c660` from an empty build folder) left two lane pins over a ratio
  after three antenna buffer passes, and sign-off's `antenna` failed on
  them; top build 3 (`d627322`) left one register input; top build 4
  (`6e89dfe`, the buffer pass repeats while any pin is left, up to six
  times) ends with no pin over a ratio in the flow's check after four
  passes, and its sign-off (`runs/top_1_3_build4_signoff.txt`) passes 28
  checks, `antenna`, `drc` and `lvs` among them, with `electrical`,
  `clocks` and `record` open on their pending rows (figures within a few
  ps of top build 1's); flat timing of build 4 gives +0.274 ns setup at ss,
  +0.087 ns hold at ff, insertion 6.514 ns against 6.0, and the `vtx_` group
  4.035 ns against its 3.50 ns budget, while `in_` now fits
  (`runs/top_1_3_build4_flat.txt`). No GDS has been measured flat by the
  project, and the lanes' own wires from a pin to its gates are counted by
  no check here (`signoff/pending`, row `top_antenna_gds`);
* a review of the clock gates and power figures (review rows G1 to G3 in
  `doc/design_review.rst`) found that an SRAM port gate enabled by the
  port's select alone stopped the macro's clock with its select register
  set, which holds a wordline open; each port gate now also passes the edge
  after the last access and every edge of a core reset, with assertions on
  the macros' select registers (`make sram-trail`, and `make
  sram-trail-fault` failing on the old gates); SRAM power figures are
  marked as estimates on the kit's select-blind, typical-only Liberty, and
  glitch power is counted in no figure;
* the top built on release 1.3's RTL with release 1.2's lane views (a trial,
  `runs/release_1_3_top_trial.rst`, before the SRAM gate change) closes at
  +0.302 ns setup and +0.100 ns hold by the flow's own timing and routes
  without a violation, and its own cells and SRAMs take 43.63 mW on the
  workload against 57.39 in release 1.2 (SRAM figures are Liberty
  estimates); on sign-off's count the engine then meets 197.4 mW with lanes
  of up to about 33.4 mW each;
* the lane floorplan holds release 1.2's outline, and `make handoff`
  compares both levels' hand-off LEFs with release 1.2's outline and pins
  (`make handoff-footprint`, with its failing case);
* the top's place stage no longer runs `optimize_mirroring`.

`signoff/pending` lists every check that main fails, with its figure and the
build that gave it. Closed for release 1.3: the lane's build and sign-off
against the corrected budgets, and the flat timing of a top built on that
lane against them (top build 1, which fails as listed). Open for release
1.3: the top's tree (insertion and the two budget misses), the clock slew
misses, the top's sign-off and with it the engine's power target (189.79 mW
on top build 1, not signed off), a flat measurement of top build 4's GDS (the antenna faults of top
build 1's GDS), scan and
four-state checks of the new netlists (`make signoff-scripts`), the
hand-off views, the release notes, the stage record of two builds from
empty build folders, and the clean rebuild of the release commit. `make
signoff`, `make handoff` and `make release` have not been run on release
1.3 as wholes.

### Release 1.2

Release 1.2 (`doc/release.rst`): the sign-off command gives
`SIGNOFF PASS dpf_lane` with 29 checks and `SIGNOFF PASS dpf_top_eco` with
31 checks on the patched top, among them `frozen` against release 1.1's
final top, and every one of the project's own scripts passes on the patched
top, flat timing across both levels included (insertion 5.939 ns, skew
0.663 ns at ss, release 1.1's to the picosecond). The patched netlist is
proven equivalent to the patched RTL. `make release` gives the same verdicts
with the release bars (29 and 32 checks, the record of release 1.2's
figures included). `signoff/pending` holds no item. Both levels are signed
off.

Release 1.2 changes one function after release 1.1: a write to a counter
restarts it at the events of its own core cycle, where release 1.1 cleared
it and lost them. The change was a patch in `eco/` on a copy of the sources
(at `9d3d4a6`), and a script on release 1.1's final top that adds one `a21o_1` for each of
the 16 counter bits an event reaches, reroutes only the 58 nets it changed,
and leaves every other cell, wire and clock arrival as it was
(`runs/release_1_2.rst`). Release 1.1 was first built again from an empty
build folder, and every layout output of both levels came out with its
checksum (`runs/release_1_1_rebuild.txt`). Release 1.2 was then built from
an empty build folder in a clean clone of its release commit `9d3d4a6`:
`make -j2 layouts` 7,551 s, `make signoff` 2,149 s, `make handoff` 347 s
and `make release` 1,147 s, with both levels signed off and 65 of the 66
stage outputs carrying release 1.2's checksums; the top's placement database
differs in the orientation of two repeaters, which the tree stage sets
again, so every later output is identical (`doc/release.rst`, section 5).

Release 1.0 (top route 14) had left slew (184 pins at ss), capacitance (1
pin) and antennas (8 nets) open on the top. Routes 15 to 18 took them at
their causes (`runs/top_route15.rst`, `runs/top_route16.rst`), and route 18
is release 1.1.

RTL freeze: the RTL of both levels was frozen at commit `627d215`. One change
followed, for a fault found after freeze: the AHB bridge took `hresetn`
through a synchronizer and answered a transfer in the first two `hclk` edges
OKAY without performing it. It now takes `hresetn` from the pin, released on
`hclk` as AHB-Lite defines it, and holds early transfers with wait states
(commit `ba3466b`, review rows A2 and A3). Any further RTL change needs a
reason from a report, a review finding or a failing test. The counter
restart of release 1.2 is such a change, made as an ECO on a copy of the
sources (`eco/counter_restart.patch` at `9d3d4a6`), reviewed (review rows F1
to F8), and part of the sources since release 1.3's first commit. The clock
gates of release 1.3 are such changes too, with the power report as their
reason (commits `58e275a` and `73cb20d`).

Closed:

* release 1.2: the counter restart change with its bench run, which fails
  on release 1.1's RTL (`runs/counter_restart_bench.txt`); the patch on the
  routed top with its record, GDS comparison and equivalence proof
  (`runs/release_1_2.rst`, `make eco` and `make signoff-eco` at `9d3d4a6`);
  sign-off of the patched top with a frozen table (`signoff/dpf_top_eco.toml`
  at `9d3d4a6`); release 1.1
  rebuilt from an empty build folder with every layout output's checksum
  (`make -j2 layouts`, 7,826 s); release 1.2 rebuilt from an empty build
  folder in a clean clone of `9d3d4a6` by `make layouts`, `make signoff`,
  `make handoff` and `make release`, signed off at both levels with the
  same figures (`runs/release_1_2_rebuild.txt`);
* the top's Liberty models are characterized on the flat netlists with every
  lane copy's own parasitics, and meet flat timing within 2 ps on all 4,113
  port figures (release 1.1: 259 misses up to 0.27 ns on the lane chains);
  the integration notes' pin, clock and clock-tree tables are generated from
  the release's views (`make integration-tables`);
* top sign-off (release 1.1): slew, capacitance and antennas closed at
  their causes, with every check of both levels passing at the release bars
  (`doc/release.rst`); the global route gives met1 40% of its tracks, far
  loads of a sparse-tree net take copies of its driver, the detailed route
  fails on any net left without wires, and the routed repair buffers
  detoured routes at their middle, moves a register hung above its leaf
  buffers and ends with antenna buffers where diodes fall short (review rows
  E7 to E12; `runs/top_route16.rst`, `runs/top_placement.png`,
  `runs/top_congestion.png`);
* both levels rebuilt from an empty build folder by `make layouts` in a clean
  clone (169 minutes on 15 cores, eight threads a stage), identical to the
  databases of lane rebuild 2 and top route 13; `make signoff` now builds
  both levels, runs the sign-off command on each and then the project's
  scripts, and `make release` applies the release bars (`doc/release.rst`);
* flat clock skew: the routed repair balances far-sink registers below a
  clock gate as groups of their own (route 14: 0.744 ns at ss against 0.8,
  route 13: 0.878 ns), with the insertion at 5.935 ns
  (`runs/top_route14.rst`);
* specification, interface, integration notes and review table (`doc/`);
  the AHB bridge's reset change after freeze (release on `hclk`, transfers
  in the first four edges held with wait states) was reviewed again from
  the requirements alone, and the findings (B1 to B6) are fixed in the
  specification (`doc/design_review.rst`, section 4);
* RTL of both levels, reference model and self-checking testbench: the
  bench covers every reset case of the requirements (`doc/design_review.rst`,
  section 5), including transfers at the first five `hclk` edges after
  `hresetn` rises; 30 of 30 mutants and 20 of 20 control mutants are caught
  at the top, 30 of 30 and 19 of 20 in the lane, where a second lane in the
  top bench, checked at its own ports, catches mutant 94, so the lane stands
  at 19 of 20 at a release too (commit `786827c`); coverage runs in CI;
  random case selectors are drawn once, and no run, mutant verdict or
  coverage figure changed with that;
* two builds give byte-identical GDS and SPEF (dates zeroed), and
  `make release` records each stage output's checksum and run time
  (`make stage-record`, commit `48b1283`);
* route 14's slew and capacitance misses classified by net and cause
  (`runs/top_route14_violators.txt`), and the ratio of extracted to
  global-route slew measured on its nets over 300 um (1.37 at the 90th
  percentile, `runs/top_route14_gr_ratio.txt`), which sets the global route
  stage's repair margin;
* placement without stale placer buffers, configuration nets routed along
  the spine and down each SRAM column, and every cell legal before the
  repair: the largest legalizer move before the placement repair is 34.7 um
  (route 14: 715 um), no route 15 violator runs along the strip under the
  south lanes, and the global route repair moves 14 new cells over 50 um
  (review rows E1 to E6; `runs/top_route15.rst`, `runs/top_placement.png`);
* the flow's final report reads the parasitics before the SDC and gives the
  sign-off figure (+0.200 ns on route 14, was +0.082), and the top's Liberty
  models take their clock-tree paths with the lanes' own trees
  (`doc/integration.rst`, section 6; commit `0dbe898`);
* the lane: rebuilt from the committed files with the rebudgeted port set and
  signed off again, `SIGNOFF PASS dpf_lane` with 28 checks in both modes at
  ss, tt and ff (`runs/lane_rebuild.rst`, `runs/signoff.csv`), and in
  releases 1.0 and 1.1 with 29, the release bars included;
* the lane's abstract gives every input pin a gate area of 0.06 um2 and no
  pin a diffusion area, so that the top's antenna check judges the top's
  wires into a lane with no protection from inside it (`10368b8`; the
  releases up to 1.2 were built with the areas summed over each pin's net
  and the lane's diffusion, and their GDS was not measured flat for
  antennas);
* thread counts are pinned in the Makefile (8 for every OpenROAD stage, 3
  for flat timing);
* `make handoff` builds the hand-off views and checks each Liberty model
  against flat timing (`scripts/handoff.mk`);
* an ECO stage on the routed top that places every new cell within 50 um
  (a buffer within 100 um) of where the repair put it and reroutes only the
  nets it changed (`flow/top/eco.tcl`); it runs twice, the second round on
  the first one's extracted parasitics, balances the clock on the extracted
  routes (taking out or exchanging a late group's own delay cells), repairs
  hold, and ends with antenna diodes on the nearest free sites, in up to
  three passes in the second round (985 antenna nets on route 9, 52 on route
  11, 4 on route 13, 8 on route 14); setup and hold meet in sign-off on
  routes 13 and 14, and so do the clock port skews and clock-pin slew at
  every corner;
* the west strip beside the west calibration SRAMs widened to 60 um, a
  three-stage clock trunk, and a buffer of its own for every gate and SRAM
  clock pin on a clock net over 400 um (review rows D1 to D7): route 13's
  longest net into such a pin is 48 um (route 12: 2,731 um);
* the core test and reset pins on the east edge across the spine, stray AHB
  bridge cells moved into the southwest gap, and spread clock nets below the
  gates and on `hclk` split by 80 um squares (review rows C1 to C16);
* project scripts under `make signoff`: flat timing with each lane copy's
  extracted parasitics and the clock report (`scripts/timing/`), hold-buffer
  area, utilization and channels, IR drop per level (`scripts/physical/`),
  scan chain report and shift simulation (`scripts/scan/`), four-state reset
  simulation (`scripts/four_state/`); each is seen to fail on a case in
  `tests/cases/`.

Open:

* three rebuilds before route 8 stopped in their global route without
  converging: with the AHB bridge held in a strip at either end of the south
  row (routes 5 and 6), and with a driver every 400 um on long nets (route 7);
* the lane's insertion of 2.49 ns against the plan's 1.5 ns: three hand-built
  trees came out later than the builder's (`runs/lane_rebuild.rst`);

Known weaknesses:

* the top's antenna check sees no wire inside a lane: with 0.06 um2 on each
  lane input it judges the top's wires against less than half the smallest
  cell input (0.126 um2), but a lane's own wires from the pin to its gates
  add to the same ratio in the flat GDS, and no check of the project
  measures the flat GDS; the hand-off abstract of `dpf_top` (`make
  handoff`) still gives each port the gate area summed over its net and the
  diffusion of the drivers and diodes on it, which an integrator's check
  credits in the same way;
* sign-off's engine power adds the specification's 3 mW for each SRAM
  (`power.macro_mw` of the locked limits) to the macros' Liberty figure,
  18.08 mW in all, where the Liberty already charges every clock edge; the
  project's report leaves that sum out and says so, and it reads the top's
  own cells of release 1.2 2.1 mW lower than sign-off, a difference whose
  cause was not found (`runs/power_release_1_2.txt`);
* the power report's activity comes from runs without cell delay, so glitch
  power is left out (review row G3: the area mapping of the fit, time
  correction and vertex match may glitch more, and no delay-annotated run
  measured it), and half of the lane's power is given to blocks by
  connectivity, since synthesis renames most cells;
* every SRAM power figure is an estimate on the kit's typical-only Liberty,
  which gives a deselected clock edge an access's energy, so the saving
  from gating the SRAM ports is smaller in silicon (review row G2);
* with the SRAM gate change the top's mutant draw has a new survivor, 17
  (the lane's pipeline gate enable stuck at 1 in one lane copy), which
  changes power only, like every gate enable stuck at 1; no check of the
  project counts gated clock edges, so none can catch it;
* the lane's utilization at the floorplan is 46.2%, 1.2 points above the
  45% floor of the fixed outline, and its delay-mapped part sits at a step
  of the dividers' area between required times of 3.5 and 4.0 ns
  (`runs/lane_mapping_by_block.rst`);
* the lane's tree stage pads each of about 300 gate copies one delay cell at
  a time with a full timing update, 9 to 21 minutes at eight threads, and
  the detailed routes of its routed repair converge slowly in the north
  edge's east half (one met1 short held for over 20 iterations in lane 1.3
  build 2; 31 iterations for the first repair round of build 3, whose
  first antenna round found 46 nets); the final stage takes over two hours,
  since even a repair of 51 cells (build 4) gives its detailed route over
  4,000 violations to clear, about an hour, and each antenna round costs
  another 30 to 40 minutes;
* the lane's final stage repairs slew on wire load models for the nets it
  changes (EST-0027); on build 4's routed lane one such repair left 66 pins
  over the limit on six `vtx_data` input nets driven by the port's driving
  cell and loaded with up to nine antenna diodes each, and sign-off found
  none on the final layout, so a later step of the stage cleared them
  without any check of the project showing which;
* the top's global route left 118 overflow to the detailed router on the
  top trial (release 1.2: 9), which the detailed router cleared, and 841 on
  top trial 3 on release 1.3's lane, where the gated SRAM clock pins also
  came up to 0.77 ns after the balancing target;
* the documents allow either clock to run slower than rated, with reset
  lengths given for that case, but the testbench keeps `hclk` at 20.0 ns and
  is run with `clk_core` at 13.333 ns, so the slower-clock reset lengths
  rest on the specification's arguments (sections 2.2 and 9.4);

* the sorter ranks the four lane results before its input register, so the
  lane's `out_` ports get a budget of 10.5 ns, which leaves the lane 2.83 ns
  from its mean clock arrival;
* the flow times `scan_en` with a multicycle of three core cycles and leaves
  out `test_mode`'s own paths, which sign-off does not see, since it holds both
  by case analysis in both modes; no at-speed capture is timed;
* the testbench holds `test_mode` high for the first 2 ns, while both resets
  are asserted, so that a reset synchronizer that powers up low still gives
  its registers a reset edge in simulation;
* the bench holds only legal AHB transfers through the start-up count, so a
  held transfer of a wrong size is not tested (review row B4);
* the top's clock nets route on met3 to met5; the router may put the trunk's
  run along the spine on met3, where met5 was planned;
* lane control mutant 91 (the quotient-overflow test) survives, since no
  input reaches it with 10-bit z (specification, section 4.2);
* the global route stage routes the repaired placement a second time in full
  when the incremental route ends with overflow, because the antenna checker
  then finds no routes (ANT-0008); with met1 at 40% of its tracks route 16
  ended its first route with 108 overflow and left 9 to the detailed router
  (route 15: 37 and 3), mostly along the south edge of the spine, and the
  southwest and ring gaps stay at 90 to 100% of their tracks
  (`runs/top_congestion.png`);
* the global route still sends some nets around those gaps, with about 1 mm
  of met1 each; the routed repair buffers them at the middle of their routes
  (17 on route 18), which is a repair after the fact, not a cure of the
  crowding, and the gaps were not widened;
* the global route stage pads the register groups for a cut of the common
  pad that only the routed repair makes; the padding there stopped on
  inconsistent parasitics (EST-0104) after cells were swapped or moved
  outside the resizer, and now estimates again after its moves;
* the routed repair buffers long nets along their Steiner trees; only the
  detour search sees a route longer than its estimate, and it takes only
  nets already over the slew limit on the extracted routes; it hands every
  violating load of a net to one buffer on the way to the farthest, and its
  half-perimeter test also takes nets with loads on both sides of their
  driver (review row E14);
* the antenna buffer pass does not leave out clock nets, may buffer a
  `buf_8` of its own again, and keeps the result of a pass that raised the
  count; on route 18 all its buffers are on signal nets and the count went
  from 7 to 1 to 0 (review rows E16 and E17);
* far loads of a sparse-tree net are split by quadrant around the driver,
  so loads on either side of a macro in one quadrant share a copy; on route
  18 no clock pin is over the slew limit;
* release 1.2's top place stage did not repeat exactly: its
  `optimize_mirroring` flipped one of two repeaters on `ahb_hwdata[7]` whose
  nets have the same length, and which one differed between builds with the
  same inputs and the same log; the tree stage's legalization set every cell
  to its row's orientation again (6,862 mirrored cells before, none after)
  (`doc/release.rst`, section 5). Release 1.3's place stage has no mirroring
  pass; two builds of release 1.3 from empty build folders have not been
  compared yet;
* the tree builder's dummy loads (`clkload`) drive nothing by design; the
  final stage fails on any other cell without a load (route 18: none);
* the patch's event taps, clear nets and D nets were routed again whole,
  1,589 um more wire on 58 nets, most of it on the ten clear nets with 16
  gates each; the new paths' hold was checked before the route with pin
  loads only, and after it by sign-off (+0.089 ns at ff overall);
* the fillers of the patch's windows are taken out and put back under new
  names (1,309 and 1,308), which the GDS comparison sees as changed shapes
  inside the patch's boxes;
* the bench's model leaves events near a counter write to its slack, so only
  the `counters` run checks a restart exactly, one counter at a time, with
  saturation on DROPPED_CLUSTERS only (review row F6); the `counters` run
  locks `hclk` to `clk_core` in a 2:3 ratio;
* release 1.2's equivalence proof was one induction step on register
  correspondence, with scan and test mode tied off (`formal/eco_equiv.md`
  at `9d3d4a6`);
* release 1.1's bench keeps a Verilator fault that the patch's bench fixes:
  the last entry of a stimulus plan was never driven, with no figure
  changed by the fix;
* every script of `make signoff` at `9d3d4a6` passes on release 1.2 (flat
  timing at both corners and modes, four-state reset simulation of the RTL
  and the patched netlist, scan shift through all 32 chains, hold buffers,
  utilization, channels, IR drop, the patch record, the GDS comparison and
  the equivalence proof), each with its failing case; the four-state
  simulation of the RTL reads release 1.1's RTL, which the patch does not
  touch at reset.

## Build and test

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with its Slang front end, Verilator, Icarus
Verilog, KLayout, SymbiYosys with Z3, and the sky130A kit with
`sky130_fd_sc_hd` and `sky130_sram_macros` (`$PDK_ROOT`). Only `signoff run`
gives a sign-off.

The test command, which CI runs through `.ci/run`, is:

    make -j4 ci

It runs the testbench, coverage and mutants on both levels, the lane through
global placement with its structural check, early sign-off of both levels,
the floorplan and scan check with the case that it must fail, the lane
budget check on top route 18 with the case that it must fail, and the gated
SRAM port check with the cases that it must fail. It passed in 814 s on the
build machine at commit `943e4d4`, from a clean clone with an empty home, on
four make jobs while a layout build used other cores.

`make layouts` builds both levels to GDS from the RTL (`make lane-gds
lane-views` and `make top-final top-gds` alone), and `make handoff` the
hand-off views. Each stage is redone when the content of its inputs changes,
and build products go to `build/`. `make signoff` builds both levels, runs the
sign-off command on each level (`signoff run signoff/dpf_lane.toml`, then
`signoff/dpf_top.toml`) and then the project's own scripts
(`make signoff-scripts`), carrying on past a failure so that one run lists
every miss. `make release` applies the release bars to both levels
(`signoff run --release`) and writes the stage record, which
`make stage-compare` compares with another. `make stage-compare-fault` shows
the comparison failing on a changed checksum.

Release 1.2 is built from its release commit: `git checkout 9d3d4a6`, then
`make layouts`, `make signoff`, `make handoff` and `make release` as above.
There the counter restart is a patch in `eco/` that `make eco` applies to a
copy of the sources and to release 1.1's routed top. A sign-off run at that
commit now fails its `lock` check, because its `tb/` is release 1.1's bench
and the locked bench is release 1.2's. Release 1.2's recorded verdicts
(`runs/release_1_2.rst`, `runs/release_1_2_rebuild.txt`) stand as they were
made.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | shared wrappers; `rtl/lane/` the partition; `rtl/top/` the top level |
| `tb/` | reference model, testbench and SRAM behavioural models |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and Tcl stages, `lane/` and `top/` |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | view preparation, floorplan and scan check, project sign-off scripts |
| `formal/` | divider proof (`make formal-divider`), outside CI |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `runs/` | table of runs and records of deciding runs |
| `tests/cases/` | inputs that the project's own checks must reject |
