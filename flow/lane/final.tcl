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
set before [net_pins]

global_route -start_incremental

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
global_connect

# A margin of 10% on the slew limit: the detailed route after the repair
# lengthens some nets, and lane 1.3 build 2 left five pins at 0.753 ns
# against 0.75 at sign-off with none.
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
puts "ECO $changed nets rerouted"
global_route -end_incremental
detailed_route -output_drc $lane_dir/reports/final.drc.eco.rpt -verbose 1
global_connect

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The detailed route makes some nets longer on a layer than their guides did.
# Each round places diodes on what is left and routes the changed nets again.
set round 0
while {[check_antennas -report_file $lane_dir/reports/final.antenna.$round.rpt] && $round < 3} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
  detailed_route -output_drc $lane_dir/reports/final.drc.$round.rpt -verbose 1
  incr round
}
puts "ANTENNA $round repair rounds"

# Diodes load their nets, and one such net came to 0.82 ns of slew at the slow
# corner after the rounds above. The repair runs once more, and the nets that
# it changes are routed again.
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
puts "ECO $changed nets rerouted after the antenna rounds"
if {$changed > 0} {
  global_route -end_incremental
  detailed_route -output_drc $lane_dir/reports/final.drc.last.rpt -verbose 1
  global_connect
} else {
  global_route -end_incremental
}

# That route moves the wires of every net whose pins moved, and lane 1.3
# build 2 came out of it with three input nets (vtx_data to their hold
# buffers, met3, ratios 450 to 502 against 400) that no later check saw.
# The rounds repeat on what it left.
set round 0
while {[check_antennas -report_file $lane_dir/reports/final.antenna.last$round.rpt] && $round < 3} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
  detailed_route -output_drc $lane_dir/reports/final.drc.last$round.rpt -verbose 1
  incr round
}
puts "ANTENNA $round repair rounds after the last repair"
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
