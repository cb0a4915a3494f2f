# ============================================================================
# cts.tcl  Top clock trunk, trees, balancing and repair at both corners
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] constrain.tcl]
read_timing_views {slow fast}
read_db $::env(TOP_BUILD)/place.odb
constrain_top
source $platform/setRC.tcl

# Non-leaf clock nets, the trunk among them, route on met4 and met5
set_routing_layers -signal met1-met5 -clock met4-met5
set_wire_rc -clock -layer met4

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
file mkdir $::env(TOP_BUILD)/reports

# Mean insertion of the lane's own tree at each corner
source [file join [file dirname [info script]] clock.tcl]
set lane_insertion [read_lane_insertion $::env(TOP_LANE_CLOCK)]
puts "CLOCK lane insertion $lane_insertion"

# ============================================================================
# Clock gates
# ============================================================================
# The RTL names the smallest scan gate, and a gate drives the root of its own
# branch
set gates [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_1"]
foreach gate $gates {
  replace_cell $gate sky130_fd_sc_hd__sdlclkp_4
}
puts "CLOCK [llength $gates] gates"

# The placer leaves a gate where its enable logic is, and the SRAM capture
# registers were moved beside their macros after it, so a gate stood up to
# 500 um from its registers and its branch came 1.5 ns after its clock pin.
# Each gate is moved to the middle of its registers before the tree is built.
foreach gate $gates {
  set inst [sta::sta_to_db_inst $gate]
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  $inst setLocation [expr {round($sum_x / $sinks)}] [expr {round($sum_y / $sinks)}]
}

# A gate whose registers spread over the die cannot be balanced as one group:
# u_config's port gate clocks the calibration write registers beside all four
# calibration SRAMs, and on top route 2 its registers in the southeast corner
# came 0.6 ns after the rest of the group and set both the insertion (6.90 ns)
# and the skew (1.72 ns). Such a gate is cloned for each quarter of the die
# that holds its registers, each clone on the same clock, enable and test
# enable, beside its registers.
set die     [$block getDieArea]
set mid_x   [expr {([$die xMin] + [$die xMax]) / 2}]
set mid_y   [expr {([$die yMin] + [$die yMax]) / 2}]
set clones  0
foreach gate $gates {
  set inst  [sta::sta_to_db_inst $gate]
  set gated [[$inst findITerm GCLK] getNet]
  set quarters {}
  set xs {}
  set ys {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    dict lappend quarters "[expr {$x > $mid_x}][expr {$y > $mid_y}]" [list $iterm $x $y]
  }
  if {[llength $xs] == 0} continue
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span < 1500000 || [dict size $quarters] < 2} continue
  # The quarter with most registers stays on the gate
  set largest ""
  dict for {key sinks} $quarters {
    if {$largest eq "" || [llength $sinks] > [llength [dict get $quarters $largest]]} { set largest $key }
  }
  set number 0
  dict for {key sinks} $quarters {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
      lassign $sink iterm x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / [llength $sinks])}]
    set y [expr {round($sum_y / [llength $sinks])}]
    if {$key eq $largest} {
      $inst setLocation $x $y
      continue
    }
    incr number
    set name  "[$inst getName]_clone$number"
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
  }
  puts "CLOCK [$inst getName] spans [expr {$span / 1000}] um: [expr {$number + 1}] gates"
}
puts "CLOCK $clones gate clones"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {1500 1000}

# ============================================================================
# Trunk
# ============================================================================
# clkbuf_16 stages from the southwest pin north along the west edge and east
# along the middle of the spine to the tap between the lanes' clock pins.
# A clkbuf_16 stage takes about 0.24 ns at the slow corner almost whatever
# its wire, so stages about 270 um apart gave 1.10 ns/mm, and stages about
# 500 um apart 0.787 ns/mm once routed, with each stage's net at 0.06 to
# 0.11 pF. A wire of 1 mm on met4 adds about 0.2 pF and 0.01 ns of its own,
# so the stages stand at the pin, at the west edge's turn into the spine and
# at the tap, about 1,000 and 1,250 um apart. Four stages 620 to 990 um apart
# gave 0.63 ns/mm on route 11, and left flat insertion 8 ps inside its limit.
proc lane_pin {name} {
  return [sta::sta_to_db_pin [get_pins $name/clk_core]]
}
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
lassign [pin_centre [lane_pin u_lane0]] west_x  north_y
lassign [pin_centre [lane_pin u_lane1]] east_x  north_y
lassign [pin_centre [lane_pin u_lane2]] west_x  south_y
set tap_x [expr {($west_x + $east_x) / 2}]
set tap_y [expr {($north_y + $south_y) / 2}]
set edge_x 20.0

set trunk_points [list [list $edge_x 30] [list $edge_x $tap_y]]

set core_net  [$block findNet clk_core]
set lane_pins {}
set top_pins  {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[[[$iterm getInst] getMaster] getName] eq "dpf_lane"} {
    lappend lane_pins $pin
  } else {
    lappend top_pins $pin
  }
}
puts "CLOCK [llength $lane_pins] lane pins, [llength $top_pins] top pins"

# From the sinks back to the pin: the tap buffer first, then each stage in
# front of the one after it
set tap [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -buffer_name clk_tap -net_name clk_tap \
  -load_pins [concat $lane_pins $top_pins] -location [list $tap_x $tap_y]]
set next $tap
foreach point [lreverse $trunk_points] {
  set next [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -buffer_name clk_trunk -net_name clk_trunk \
    -load_pins [get_pins -of_objects $next -filter "direction == input"] -location $point]
}
puts "CLOCK trunk of [expr {[llength $trunk_points] + 1}] stages to ($tap_x, $tap_y)"

# ============================================================================
# Lane branch
# ============================================================================
# A small H from the tap: one buffer in the spine below the north lanes and
# one above the south lanes, each feeding the two lane pins of its row
set lane_root [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -buffer_name clk_lane -net_name clk_lane \
  -load_pins $lane_pins -location [list $tap_x $tap_y]]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -buffer_name clk_lane_north -net_name clk_lane_north \
  -load_pins [get_pins {u_lane0/clk_core u_lane1/clk_core}] -location [list $tap_x [expr {$north_y - 15}]]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -buffer_name clk_lane_south -net_name clk_lane_south \
  -load_pins [get_pins {u_lane2/clk_core u_lane3/clk_core}] -location [list $tap_x [expr {$south_y + 15}]]

# ============================================================================
# Register trees
# ============================================================================
# The top's registers hang on a root of their own at the tap, so that their
# tree can take the delay that the lanes' trees have inside. The gates and
# SRAM pins get a second root and a sparse tree, so that each of them can
# take its own delay: on the register tree's leaves a gate came 0.8 to 1.8 ns
# after the ungated registers. Each root is a pair of inverters, because the
# builder leaves alone a net that a buffer drives (CTS-0105). The roots take
# the tap's input, one trunk stage (0.38 ns) ahead of the lanes' H, since the
# sparse tree's five levels to the SRAMs in the die's corners came after the
# lanes from the tap's output.
proc add_cell {master name input output x y} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}
proc add_root {name pins x y} {
  global tap
  set block    [ord::get_db_block]
  set tap_net  [[sta::sta_to_db_pin [get_pins -of_objects $tap -filter "direction == input"]] getNet]
  set inverted [odb::dbNet_create $block ${name}_inverted]
  set net      [odb::dbNet_create $block $name]
  $inverted setSigType CLOCK
  $net setSigType CLOCK
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
  add_cell sky130_fd_sc_hd__clkinv_8 ${name}_first $tap_net $inverted $x $y
  add_cell sky130_fd_sc_hd__clkinv_16 ${name}_root $inverted $net $x $y
  return $net
}
set register_pins {}
set early_pins    {}
foreach pin $top_pins {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[$master isBlock] || [string match *sdlclkp* [$master getName]]} {
    lappend early_pins $pin
  } else {
    lappend register_pins $pin
  }
}
set top_net   [add_root clk_top $register_pins $tap_x $tap_y]

# hclk enters on the south edge, but the builder put its root buffer at the
# middle of its registers, 1.2 mm east and 740 um north, and the port's
# driving cell took 2.8 ns at the slow corner to drive that wire (0.49 pF,
# 3.7 ns slew). Its tree now starts at the pin, again as a pair of inverters.
set hclk_box  [[$block findBTerm hclk] getBBox]
set hclk_x    [expr {([$hclk_box xMin] + [$hclk_box xMax]) / 2000.0}]
set hclk_y    [expr {[$hclk_box yMax] / 1000.0 + 15}]
set hclk_net  [[$block findBTerm hclk] getNet]
set hclk_pins {}
foreach iterm [$hclk_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend hclk_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
set hclk_inverted [odb::dbNet_create $block hclk_root_inverted]
set hclk_root     [odb::dbNet_create $block hclk_root]
$hclk_inverted setSigType CLOCK
$hclk_root setSigType CLOCK
foreach pin $hclk_pins {
  set iterm [sta::sta_to_db_pin $pin]
  $iterm disconnect
  $iterm connect $hclk_root
}
# The second inverter stands halfway to the registers, so that neither
# drives the whole way from the pin: in top route 4 the pair stood at the pin
# and the second drove 948 fF up the gap, over its capacitance limit.
set sum_x 0.0
set sum_y 0.0
foreach pin $hclk_pins {
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x / 1000.0}]
  set sum_y [expr {$sum_y + $y / 1000.0}]
}
set hclk_mid_x [expr {($hclk_x + $sum_x / [llength $hclk_pins]) / 2}]
set hclk_mid_y [expr {($hclk_y + $sum_y / [llength $hclk_pins]) / 2}]
add_cell sky130_fd_sc_hd__clkinv_8 hclk_root_first $hclk_net $hclk_inverted $hclk_x $hclk_y
add_cell sky130_fd_sc_hd__clkinv_16 hclk_root_root $hclk_inverted $hclk_root $hclk_mid_x $hclk_mid_y
puts "CLOCK hclk root at its pin ($hclk_x, $hclk_y) and ($hclk_mid_x, $hclk_mid_y) for [llength $hclk_pins] pins"
set early_net [add_root clk_early $early_pins $tap_x $tap_y]
set top_root  [get_cells clk_top_root]
puts "CLOCK [llength $register_pins] ungated registers, [llength $early_pins] gates and SRAM pins"

# The builder is given the nets to build: the top root, hclk and every gated
# net. Left off the list, a gated net would get no tree, and the trunk would
# be buffered again. The builder's own balancing is switched off, as in the
# lane, and the groups are balanced below in finer steps.
set tree_nets [list [$top_net getName] [$early_net getName] hclk_root]
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# The builder splits the names at spaces, so the list goes in without the
# braces that Tcl puts around escaped names
# Leaves are clkbuf_16 cells of up to 16 sinks within 60 um. The builder's
# own clusters left 196 register clock pins over the 150 ps slew limit at the
# typical corner on top route 4 (up to 403 ps), behind clkbuf_16 leaves of
# spread sinks.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers \
  -clk_nets [join $tree_nets " "] -no_insertion_delay \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 60 \
  -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_16

# The builder hangs a gated branch's few registers on nets up to 2.5 mm long
# when they spread over the die: registers of u_config's port gate in the
# southeast corner hung on a level-two net from the spine and came 0.5 ns
# after the rest of their group once routed. Sinks far from their driver get
# a buffer of their own, and one more halfway where the way is long.
buffer_far_sinks 700 300 1000

# Spread nets below the gates and on hclk, split by 80 um squares
split_spread_leaves 100 80

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {1500 1000}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Trunk speed at the slow corner, over the Manhattan length from pin to tap
set first_stage [lindex $trunk_points 0]
set trunk_delay [expr {[pin_arrival [get_pins -of_objects $tap -filter "direction == input"] clk_core slow] \
  - [pin_arrival [get_pins -of_objects $next -filter "direction == input"] clk_core slow]}]
set trunk_length [expr {($tap_x - [lindex $first_stage 0] + $tap_y - [lindex $first_stage 1]) / 1000.0}]
puts [format "CLOCK trunk %.3f ns over %.3f mm, %.3f ns/mm at the slow corner" $trunk_delay $trunk_length \
  [expr {$trunk_delay / $trunk_length}]]
report_insertion clk_core $::env(TOP_BUILD)/reports/cts.built.txt

# ============================================================================
# Balancing
# ============================================================================
# Every group is padded to the latest one, the lanes' registers at their
# pins' arrival plus the lanes' own mean insertion. The common part goes in
# front of the top root first, so that each group needs only a small rest.
# Routing makes the top's branches slower than the placement estimates here
# by more than the lanes' H (top route 1: register leaves 0.25 ns, gates and
# SRAM pins 0.45 ns, lane pins 0.1 ns). Balancing each group that much ahead
# of the lanes was tried (0.15 ns for leaves, 0.3 ns for the sparse tree):
# on the global routes its groups spread over 0.85 ns, against 0.66 ns
# without, since the raised gates load the sparse tree's upper nets. The
# groups are balanced to the lanes here, and the global route stage pads what
# is still early on the routes.
set means  [group_means]
set target 0.0
set latest 0.0
set latest_pad ""
dict for {group entry} $means {
  if {[string match pin:u_lane* $group]} {
    set target [expr {max($target, [lindex $entry 1])}]
  } elseif {[string match net:* $group] && [lindex $entry 1] > $latest} {
    set latest [lindex $entry 1]
    set latest_pad [lindex $entry 0]
  }
}
# Gates and SRAM pins that come after the lanes set a later target, up to
# target_cap, and the lanes' H is padded by the difference before anything
# else. Release 1.3's lane has 0.26 ns less insertion than release 1.2's
# (1.938 ns at ss), so the lanes' target fell to 4.457 ns on top trial 3, and
# the groups behind gates and the SRAM pins, built up to 5.430 ns, were moved
# up the tree in 201 steps, each onto a longer net from a higher buffer. 48
# still came after the target, the global route stage read its groups over
# 1.4 ns apart, and its first route overflowed by 841, almost all of it in
# the sorter's part of the spine and over u_lane3's north edge. The cap
# leaves room under the specification's insertion limit of 6.0 ns for the
# global route stage's lift of up to 0.5 ns, the spread of the lanes'
# registers about their mean (0.12 ns at ss) and the routes' own delay.
set target_cap 5.2
set late_mean  $target
dict for {group entry} $means {
  if {[string match gate:* $group] || ([string match pin:* $group] && ![string match pin:u_lane* $group])} {
    set late_mean [expr {max($late_mean, [lindex $entry 1])}]
  }
}
set lift [expr {min($late_mean, $target_cap) - $target}]
if {$lift > 0.03} {
  set h_driver [[[sta::sta_to_db_pin [get_pins u_lane0/clk_core]] getNet] getFirstOutput]
  set h_root   [[[[$h_driver getInst] findITerm A] getNet] getFirstOutput]
  set before   [pin_arrival u_lane0/clk_core clk_core slow]
  set cells    [pad_pin "[[$h_root getInst] getName]/A" $lift clk_core slow 0.03 u_lane0/clk_core]
  estimate_parasitics -placement
  set lifted   [expr {[pin_arrival u_lane0/clk_core clk_core slow] - $before}]
  puts [format "CLOCK latest gate or SRAM pin %.3f ns: lanes' target %.3f ns lifted by %.3f ns with %d delay cells" \
    $late_mean $target $lifted $cells]
  set target [expr {$target + $lifted}]
}
puts [format "CLOCK target %.3f ns, latest register leaf %.3f ns at the slow corner" $target $latest]
# Measured at the latest leaf: measured at the root's input, two delay cells
# for 0.57 ns put the leaves 0.4 ns past the target on the placement trial
set common [pad_pin [get_pins -of_objects $top_root -filter "direction == input"] \
  [expr {$target - $latest}] clk_core slow 0.03 $latest_pad]
puts "CLOCK $common delay cells in front of the register root"

# The sparse tree takes about 2 ns from its root to the gates, and a gate and
# its branch another 1.0 to 1.5 ns, so some gated groups come after the
# target. Such a gate is moved up its tree one buffer at a time, each saving
# about a buffer's delay, until its registers are within the target. SRAM
# clock pins are moved the same way: with the shorter trunk, three of them
# came up to 0.6 ns after the lanes.
# A raised gate loads the net above, which delays the other gates below it,
# so the groups are measured again after each round of moves.
set raised 0
for {set round 0} {$round < 4} {incr round} {
  set moved 0
  dict for {group entry} [group_means] {
    lassign $entry pad mean
    if {!([string match gate:* $group] || ([string match pin:* $group] && ![string match pin:u_lane* $group]))
        || $mean <= $target + 0.03} continue
    if {[raise_group $pad]} {
      incr moved
    }
  }
  if {$moved == 0} break
  estimate_parasitics -placement
  incr raised $moved
  puts "CLOCK round $round: $moved gates moved up the tree"
}
puts "CLOCK $raised gate moves up the tree"

set needs {}
set late  0
set means [group_means]
dict for {group entry} $means {
  lassign $entry pad mean
  if {$mean > $target + 0.03} {
    puts [format "CLOCK %s at %.3f ns is after the target" $group $mean]
    incr late
    continue
  }
  if {$pad eq ""} {
    puts "CLOCK $group has no pin to pad"
    continue
  }
  dict set needs $pad [expr {$target - $mean}]
}
set count [pad_groups $needs clk_core slow]
puts "CLOCK $late groups after the target"
puts "CLOCK $count delay cells in the groups"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {1500 1000}
estimate_parasitics -placement
report_insertion clk_core $::env(TOP_BUILD)/reports/cts.balanced.txt

# hclk's groups are padded to its latest one, since the buffers for its far
# sinks leave them apart
set hclk_means [group_latencies hclk slow]
set hclk_latest 0.0
dict for {group entry} $hclk_means {
  set hclk_latest [expr {max($hclk_latest, [lindex $entry 2])}]
}
set needs {}
dict for {group entry} $hclk_means {
  lassign $entry pad number mean
  if {$pad ne "" && $hclk_latest - $mean > 0.03} {
    dict set needs $pad [expr {$hclk_latest - $mean}]
  }
}
set count [pad_groups $needs hclk slow]
puts [format "CLOCK hclk: %d delay cells to its latest group at %.3f ns" $count $hclk_latest]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {1500 1000}
estimate_parasitics -placement
report_insertion hclk $::env(TOP_BUILD)/reports/cts.hclk.txt

# ============================================================================
# Timing repair
# ============================================================================
# Port budgets count from the registers' mean clock arrival once the tree is
# built, so the constraints are read again before repair
set ::clock_tree_built 1
constrain_top
estimate_parasitics -placement
report_top_timing cts_built

# Sign-off times one corner at a time on extracted parasitics, with the SDC's
# 5% derates. The hold margin covers the difference from placement estimates.
# The SRAM pin drivers' inner nets stay as placed, as in the global route
# stage: the hold repair stopped on a buffer for a chain's first stage, whose
# loads are all kept (RSZ-3009).
set_dont_touch [get_nets {sram_drive_*_out sram_data_*_out}]
repair_design
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 10

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {1500 1000}
check_placement -verbose
global_connect

estimate_parasitics -placement
report_top_timing cts
report_insertion clk_core $::env(TOP_BUILD)/reports/cts.final.txt
report_design_area
write_db $::env(TOP_BUILD)/cts.odb
