# ============================================================================
# global_route.tcl  Lane global route, antenna repair and routed repair
# ============================================================================

set lane_corners      {slow fast}
set clock_tree_built  1
source flow/lane/load.tcl
load_lane cts

# ----------------------------------------------------------------------------
# Layer capacity
# ----------------------------------------------------------------------------

# Set here rather than before placement, since the placer reads them too and
# would inflate the cells. met1 is held mostly for the cell pins and rails:
# at 0.45 the guides put 47,500 units of demand there, and the detailed router
# was still at 10,700 met1 shorts and spacing faults after three passes. The
# vertical layers keep most of their capacity, because the 385 vertex pins
# fill every other met2 track of the north edge's east half, and 0.45 on met2
# with 0.15 on met4 left an overflow of 300 there.
set_global_routing_layer_adjustment met1 0.70
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.05

# ----------------------------------------------------------------------------
# Clock leaves and input diodes
# ----------------------------------------------------------------------------

# Both go in ahead of the global route, so that the router builds every net
# once around them and the final stage's repairs stay small.

# Clock leaves of over 16 flops are split between two buffers in parallel,
# each beside its half. The ungated flops' one clkbuf_16 drove 21 clock pins
# over 200 um at up to 158.9 ps at the typical corner, over sign-off's 150 ps.
set block [ord::get_db_block]
set split 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sky130_fd_sc_hd__clkbuf_* [$master getName]]} continue
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} continue
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] <= 16} continue
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set half [lrange [lsort -integer -index $axis $sinks] [expr {[llength $sinks] / 2}] end]
  set twin [odb::dbInst_create $block $master "[$inst getName]_twin"]
  set net  [odb::dbNet_create $block "[$output getName]_twin"]
  $net setSigType CLOCK
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm X] connect $net
  set sum_x 0
  set sum_y 0
  foreach sink $half {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $net
    incr sum_x $x
    incr sum_y $y
  }
  $twin setLocation [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]
  $twin setPlacementStatus PLACED
  incr split
}
puts "CLOCK $split clock leaves split"

# Long input nets get a diode beside their first load. Sign-off read three
# vtx_data nets of lane 1.3 build 2 (pin to hold buffer, met3) at antenna
# ratios of 450 to 502 against 400, where the flow's own check had passed
# them with a 30% margin, so the flow's count cannot be relied on for nets
# that start at a pin. A diode on every input net overflowed the vertex pin
# rows at global route (67 overflow, lane build 3), so only nets whose pins
# span more than 60 um get one (vtx_data[279] spans 113 um).
set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set pin_diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk_core"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set box [$bterm getBBox]
  set xs [list [$box xMin]]
  set ys [list [$box yMin]]
  set load ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    if {$load eq "" && [$iterm isInputSignal]} { set load [$iterm getInst] }
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$load eq "" || $span <= 60000} continue
  set inst [odb::dbInst_create $block $diode "pin_diode_[incr pin_diodes]"]
  [$inst findITerm DIODE] connect $net
  $inst setLocation {*}[$load getLocation]
  $inst setPlacementStatus PLACED
}
puts "DIODE $pin_diodes diodes on input nets spanning over 60 um"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Overflow is reported and kept, so that a run that does not converge still
# leaves its congestion map to read
set congestion $lane_dir/reports/global_route.congestion.rpt
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $congestion
estimate_parasitics -global_routing
report_lane_timing global_route_first

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------

# Routed wires are longer and higher than the placement estimate. Setup and
# hold are repaired again on the global routes, with a smaller hold margin.
# The slew limit keeps a margin of 10%, as in the final stage's repairs.
repair_design -slew_margin 10
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10

# Legal placement of the new cells, and routes for the nets that it moved
global_route -start_incremental
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# The router writes no report when no tile is over capacity
if {![file exists $congestion]} {
  set channel [open $congestion w]
  puts $channel "no tile over capacity"
  close $channel
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# A 30% margin on the ratio covers the longer wires of the detailed route.
# With met1 at 0.80 the rerouted nets overflowed and stopped the repair
# (GRT-0232), so overflow is allowed here and left to the detailed router.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
check_antennas -report_file $lane_dir/reports/global_route.antenna.rpt
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_lane_timing global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $lane_dir/reports/global_route.electrical.rpt
report_design_area
write_db $lane_dir/global_route.odb
write_guides $lane_dir/global_route.guide

# Cell and congestion outline for the layout picture
set outline [open $lane_dir/reports/global_route.outline w]
set block [ord::get_db_block]
set die   [$block getDieArea]
puts $outline "die 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob -- [$inst getName] {
    clkbuf_* - clkdelay* - clkload* { set kind clock }
    hold*                           { set kind hold }
    default {
      if {[string match *sdlclkp* $master]} { set kind clock } else { set kind cell }
    }
  }
  if {[string match *tapvpwrvgnd* $master]} continue
  set box [$inst getBBox]
  puts $outline [format "%s %.2f %.2f %.2f %.2f" $kind [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}
close $outline
