# ============================================================================
# final.tcl  Lane routed repair, antennas, fillers and final database
# ============================================================================

set lane_corners      {slow fast}
set clock_tree_built  1
source flow/lane/load.tcl
load_lane route

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Placement and global-route estimates left some long nets over the 0.75 ns
# slew limit at the slow corner once extracted. They are repaired on the
# extracted parasitics, and every net whose pins changed or moved loses its
# wires, since the detailed router keeps the routes of nets that have them.
read_spef -corner slow $lane_dir/route.slow.spef
constrain_lane

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# One repair round: a margin of 10% on the slew limit, since the detailed
# route after the repair lengthens some nets (lane 1.3 build 2 left five pins
# at 0.753 ns against 0.75 at sign-off with none). Nets whose pins changed or
# moved are routed again; the detailed route runs only when there are any.
proc repair_round {label} {
  global lane_dir
  set before [net_pins]
  global_route -start_incremental
  repair_design -slew_margin 10
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  set changed 0
  dict for {name terms} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
  }
  puts "ECO $changed nets rerouted ($label)"
  global_route -end_incremental
  if {$changed > 0} {
    detailed_route -output_drc $lane_dir/reports/final.drc.$label.rpt -verbose 1
    global_connect
  }
}

# The detailed route makes some nets longer on a layer than their guides did.
# Each round places diodes on what is left and routes the changed nets again.
proc antenna_rounds {label} {
  global lane_dir
  set round 0
  while {[check_antennas -report_file $lane_dir/reports/final.antenna.$label$round.rpt] && $round < 3} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    detailed_route -output_drc $lane_dir/reports/final.drc.$label$round.rpt -verbose 1
    incr round
  }
  puts "ANTENNA $round repair rounds ($label)"
}

repair_round eco

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

antenna_rounds first

# Diodes load their nets, and one such net came to 0.82 ns of slew at the slow
# corner after the rounds above, so the repair runs once more. Its route moves
# the wires of every net whose pins moved, and lane 1.3 build 2 came out of it
# with three input nets (vtx_data to their hold buffers, met3, ratios 450 to
# 502 against 400) that no later check saw, so the antenna rounds repeat.
repair_round last
antenna_rounds last
puts "ANTENNA [check_antennas -report_file $lane_dir/reports/final.antenna.rpt] nets left by the flow's count"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Filler cells carry no metal but the rails, so they go in after the route
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db      $lane_dir/final.odb
write_def     $lane_dir/final.def
write_verilog $lane_dir/final.v
