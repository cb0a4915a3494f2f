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
repair_design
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
