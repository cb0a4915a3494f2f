# ============================================================================
# eco.tcl  Top routed repair of slew, capacitance and setup
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] constrain.tcl]
source [file join [file dirname [info script]] clock.tcl]
read_timing_views {slow fast}

# Registers that a far-sink buffer drives below a clock gate are balanced
# here as a group of their own, padded at that buffer's input. In the gate's
# group they came 0.9 ns before the latest registers on top route 13
# (u_ring0.read_data[14] at 4.773 ns at ss), which set the clock skew. Padded
# so at the tree stage, their delay cells were spread 700 um apart by the
# legalizer; here every new cell stays within 50 um.
rename group_of gate_group_of
proc group_of {iterm} {
  set group  [gate_group_of $iterm]
  set driver [[$iterm getNet] getFirstOutput]
  if {[string match gate:* [lindex $group 0]] && $driver ne "NULL"
      && [string match clk_far* [[$driver getInst] getName]]} {
    return [list "net:[[$iterm getNet] getName]" "[[$driver getInst] getName]/A"]
  }
  return $group
}
# The first round repairs the detailed routes, the second (eco2.tcl) repairs
# the first round's result on its own extracted parasitics, since nets that a
# round reroutes carry only estimates while it runs
if {![info exists ::eco_input]} {
  set ::eco_input  route
  set ::eco_output eco
}
read_db $::env(TOP_BUILD)/$::eco_input.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal met1-met5 -clock met3-met5
set reports $::env(TOP_BUILD)/reports
set block   [ord::get_db_block]

# ============================================================================
# Routed timing
# ============================================================================
# Nets that the repair changes get placement estimates, and every other net
# keeps its extracted parasitics
estimate_parasitics -placement
read_spef -corner slow $::env(TOP_BUILD)/$::eco_input.slow.spef
read_spef -corner fast $::env(TOP_BUILD)/$::eco_input.fast.spef
constrain_top
report_top_timing $::eco_output
report_check_types -max_slew -max_capacitance -violators > $reports/$::eco_output.electrical.rpt

# Slew at every SRAM address and mask pin at the slow corner, against the
# views' 0.04 ns limit, which the flow's copies of the views leave out
set worst 0.0
set over  {}
set count 0
foreach pin [get_pins -hierarchical {*/addr0[*] */addr1[*] */wmask0[*]}] {
  if {![string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  incr count
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew > 0.04} { lappend over "[get_full_name $pin] [format %.4f $slew]" }
}
puts [format "SRAM %d address and mask pins, worst slew %.4f ns, %d over 0.04 ns %s" $count $worst [llength $over] $over]

# ============================================================================
# Repair
# ============================================================================
# Two earlier repairs on the routed top left the new cells to the detailed
# placer. In top final 1 it moved cells by up to 1.5 mm (setup -16.65 ns),
# and in top route 4 it put buffers up to 730 um from their nets beside the
# AHB bridge (setup -20.71 ns, 17 shorts over u_lane2). Here no existing
# cell moves: each new or resized cell goes on the nearest free site beside
# its intended place, and a new cell that finds none within the bound below
# is taken out again.

# Cells and connections before the repair
set masters   {}
set locations {}
set statuses  {}
foreach inst [$block getInsts] {
  dict set masters   [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
  dict set statuses  [$inst getName] [$inst getPlacementStatus]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# A net without wires that the incremental route does not know is moved to a
# new net, which the router takes up like any new net. The old one is left
# empty, and the final stage takes it out.
set emptied {}
proc renew_net {net} {
  global emptied
  set block [ord::get_db_block]
  set name  [$net getName]
  set index 0
  while {[$block findNet "${name}_r$index"] ne "NULL"} { incr index }
  set fresh [odb::dbNet_create $block "${name}_r$index"]
  $fresh setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $fresh
  }
  lappend emptied $net
  return $fresh
}
set connections {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set connections [$net getName] [net_pins $net]
}

set_route_adjustments

# ============================================================================
# Clock balance
# ============================================================================
# Takes cells out of the register tree's common pad, largest first, while its
# latest register group, at latest ns, stays within 50 ps before the target.
# The pad was sized on placement estimates at the tree stage, and on the
# routes of top route 9 the register leaves came up to 0.42 ns after the
# lanes' registers. A cell's saving is measured at the root's input, and a
# cell that saves too much is put back. This runs before the routed repair's
# incremental route starts: taken out while it ran, a cell stopped the router
# (GRT-0013, GRT-0703, and a crash in its net removal). Cells are not swapped
# for faster ones, since after a swap the resizer found the parasitics
# inconsistent on its next buffer (EST-0104). Returns the time saved in ns.
proc cut_common_pad {latest target} {
  global delay_cells
  set block [ord::get_db_block]
  set pads  {}
  set net   [[[$block findInst clk_top_root] findITerm A] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match clkdelay* [[$driver getInst] getName]]} {
    set inst [$driver getInst]
    lappend pads [list [lsearch $delay_cells [[$inst getMaster] getName]] [$inst getName]]
    set net [[$inst findITerm A] getNet]
  }
  set saved 0.0
  set taken 0
  foreach pad [lsort -integer -index 0 $pads] {
    set inst   [$block findInst [lindex $pad 1]]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    set before [pin_arrival clk_top_root/A clk_core slow]
    remove_buffers [get_cells [$inst getName]]
    set saving [expr {$before - [pin_arrival clk_top_root/A clk_core slow]}]
    if {$latest - $saved - $saving < $target - 0.05} {
      insert_buffer -buffer_cell $master -buffer_name clkdelay -load_pins $loads \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    } else {
      set saved [expr {$saved + $saving}]
      incr taken
    }
  }
  puts [format "CLOCK latest register group %.3f ns, target %.3f ns: %d of %d common pad cells out, %.3f ns saved" \
    $latest $target $taken [llength $pads] $saved]
  return $saved
}

# A pad cell that cannot go, since it is the last in front of a gate or its
# delay is more than the group is late, is exchanged for smaller delay cells
# one at a time, while the group stays within 50 ps before the target. Its
# loads and place are kept. Returns the group's new mean and 1 if the cell
# was exchanged.
proc swap_pad {name pad mean target} {
  global delay_cells
  set inst    [[ord::get_db_block] findInst $name]
  set current [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set swapped 0
  foreach smaller [lrange $delay_cells [expr {[lsearch $delay_cells $current] + 1}] end] {
    set before [pin_arrival $pad clk_core slow]
    remove_buffers [get_cells $name]
    set buffer [insert_buffer -buffer_cell $smaller -buffer_name clkdelay -load_pins $loads -location $location]
    set name   [get_full_name $buffer]
    set trial  [expr {$mean - ($before - [pin_arrival $pad clk_core slow])}]
    if {$trial < $target - 0.05} {
      remove_buffers $buffer
      insert_buffer -buffer_cell $current -buffer_name clkdelay -load_pins $loads -location $location
      break
    }
    set mean    $trial
    set current $smaller
    set swapped 1
    if {$mean <= $target + 0.05} break
  }
  return [list $mean $swapped]
}

# Pad cells in front of a group that the routes made late are taken out,
# nearest the group first, while the group stays within 50 ps before the
# target. The pads were sized before the routes, or in the first round on
# parasitics that their own new nets lacked: on top route 11 the second round
# found 30 groups 50 to 260 ps after the target, among them u_config's read
# data registers behind two pad cells, and flat skew was 0.858 ns. A cell's
# saving is its own delay, from its input to its output, and only pads that
# drive the group's pad pin alone, antenna diodes aside, are taken. The last
# cell in front of a gate or SRAM clock pin stays: the router gives a clock
# net that drives such a pin the signal layers, and on route 11 the sparse
# tree's nets that drove gates directly were rerouted here over 500 to 1,400
# um of met1 and met2 (62 pins over the slew limit at ss). This runs before
# the incremental route starts, as the cut of the common pad does. Returns
# the cells taken or exchanged.
proc trim_late_pads {means target} {
  set taken  0
  set groups 0
  dict for {group entry} $means {
    lassign $entry pad mean
    if {$pad eq "" || [string match pin:u_lane* $group] || $mean <= $target + 0.05} continue
    set trimmed 0
    set master   [[[[sta::sta_to_db_pin [get_pins $pad]] getInst] getMaster] getName]
    set gate_pin [expr {[string match *sdlclkp* $master] || [string match sky130_sram_* $master]}]
    while {1} {
      set net    [[sta::sta_to_db_pin [get_pins $pad]] getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match clkdelay* [[$driver getInst] getName]]} break
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} { incr loads }
      }
      if {$loads != 1} break
      set name   [[$driver getInst] getName]
      set above  [[[$driver getInst] findITerm A] getNet]
      set feeder [$above getFirstOutput]
      set last   [expr {$gate_pin && $feeder ne "NULL" && ![string match clkdelay* [[$feeder getInst] getName]]}]
      set saving [expr {[pin_arrival $name/X clk_core slow] - [pin_arrival $name/A clk_core slow]}]
      if {$last || $mean - $saving < $target - 0.05} {
        lassign [swap_pad $name $pad $mean $target] mean swapped
        incr trimmed $swapped
        incr taken $swapped
        break
      }
      set before [pin_arrival $pad clk_core slow]
      remove_buffers [get_cells $name]
      set mean [expr {$mean - ($before - [pin_arrival $pad clk_core slow])}]
      incr taken
      incr trimmed
    }
    if {$trimmed} {
      puts [format "CLOCK %s: %d pad cells out or smaller, now %.3f ns" $group $trimmed $mean]
      incr groups
    }
  }
  puts "CLOCK $taken pad cells out or smaller in $groups late groups"
  return $taken
}

# A register that the tree builder hangs on a net of leaf buffers is clocked
# one stage before its group. On top routes 15 and 16 that single register
# (u_vertex_bcast.vtx_data_east[143], beside eight leaf buffers of its gate)
# was the earliest sink of the domain, 0.14 ns before the next, and set the
# flat skew (0.797 ns on route 16). Such a register moves to the net of the
# nearest leaf buffer on that net. Returns the nets changed.
proc lower_stray_registers {} {
  set block   [ord::get_db_block]
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set buffers   {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match *clkbuf* [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[[$iterm getInst] findITerm X] getNet]
        if {$output ne "NULL" && [leaf_net $output]} { lappend buffers [list $iterm $output] }
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
    if {[llength $buffers] < 3 || ![llength $registers] || [llength $registers] > 2} continue
    foreach register $registers {
      lassign [$register getAvgXY] - x y
      set nearest ""
      set distance 1e30
      foreach entry $buffers {
        lassign [[lindex $entry 0] getAvgXY] - bx by
        set d [expr {abs($bx - $x) + abs($by - $y)}]
        if {$d < $distance} {
          set nearest [lindex $entry 1]
          set distance $d
        }
      }
      release_routes [list $net $nearest]
      $register disconnect
      $register connect $nearest
      lappend changed $net $nearest
      puts [format "CLOCK %s moved from %s to leaf net %s, %.0f um away" [[$register getInst] getName] \
        [$net getName] [$nearest getName] [expr {$distance / 1000.0}]]
    }
  }
  return [lsort -unique $changed]
}

# Whether a clock net drives registers
proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

# The groups were balanced on placement estimates and again on the global
# routes. Here they are measured on the extracted routes. In the first round
# the register tree's common pad loses cells where its latest group comes
# after the lanes' registers; in both rounds a late group loses pad cells of
# its own, and then every group more than 50 ps before the target is padded.
# A group still after it is reported and left.
set lane_insertion [read_lane_insertion $::env(TOP_LANE_CLOCK)]
lower_stray_registers
estimate_parasitics -placement
read_spef -corner slow $::env(TOP_BUILD)/$::eco_input.slow.spef
read_spef -corner fast $::env(TOP_BUILD)/$::eco_input.fast.spef
set means  [group_means]
set target [lane_target $means]
if {$::eco_output eq "eco"} {
  cut_common_pad [latest_register_group $means] $target
  set means [group_means]
}
if {[trim_late_pads $means $target]} {
  set means [group_means]
}
# The first round pads to 0.1 ns before the target. Its delay cells are
# measured without parasitics on their own new nets, and on a trial on route
# 11's routes the second round found 54 groups 53 to 248 ps after the target
# (median 112 ps) that the first round had padded to it.
set goal   [expr {$::eco_output eq "eco" ? $target - 0.1 : $target}]
set needs  {}
set late   0
dict for {group entry} $means {
  lassign $entry pad mean
  if {[string match pin:u_lane* $group]} continue
  if {$mean > $target + 0.05} {
    puts [format "CLOCK %s at %.3f ns is after the target %.3f ns on the routes" $group $mean $target]
    incr late
  } elseif {$pad ne "" && $goal - $mean > 0.05} {
    dict set needs $pad [expr {$goal - $mean}]
  }
}
set count [pad_groups $needs clk_core slow]
puts [format "CLOCK %d delay cells in %d groups to %.3f ns on the routes, %d groups after %.3f ns" \
  $count [dict size $needs] $goal $late $target]

set hclk_means  [group_latencies hclk slow]
set hclk_latest 0.0
dict for {group entry} $hclk_means {
  set hclk_latest [expr {max($hclk_latest, [lindex $entry 2])}]
}
set needs {}
dict for {group entry} $hclk_means {
  lassign $entry pad number mean
  if {$pad ne "" && $hclk_latest - $mean > 0.05} {
    dict set needs $pad [expr {$hclk_latest - $mean}]
  }
}
set count [pad_groups $needs hclk slow]
puts [format "CLOCK hclk: %d delay cells to its latest group at %.3f ns on the routes" $count $hclk_latest]
report_insertion clk_core $reports/${::eco_output}.clock.txt

# The padding is done before the incremental route starts: a pad cell taken
# out again while it ran left its net unknown to the router, and five to
# seven short clock nets had no wires after the detailed route on trial runs.
# Reconnected once it ran, 36 of 140 changed nets still had none, so every
# net that the padding changed moves to a new net.
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || ![llength [$net getITerms]]} continue
  set name [$net getName]
  if {[dict exists $connections $name] && [dict get $connections $name] eq [net_pins $net]} continue
  lappend changed_nets $net
}
release_routes $changed_nets
global_route -start_incremental
foreach net $changed_nets {
  renew_net $net
}
puts "ECO [llength $changed_nets] nets changed by the clock balance moved to new nets"

# Margins are kept for the difference between the estimates that the
# repair puts on its new nets and their extracted values. With 20%, twice
# as many cells changed (top eco 1), and the rerouted nets took detours.
# ============================================================================
# Detoured nets
# ============================================================================
# The repair buffers along each net's Steiner tree, so it does not see a
# route that runs far around it. The 13 nets over the slew limit at ss on top
# route 16 ran 1.7 to 3.5 times their estimates around the crowded southwest
# and ring gaps, about 1 mm of it on met1. Each such net, by the way to its
# farthest violating load or by its whole route against the pins' half
# perimeter, gets a buf_8 at the middle of the way to that load, which takes
# the violating loads, and the buffer keeps that place below.

# Points of a net's wire and the wire between them, as {point {point length}}.
# The router writes each run as a path of its own, and a run may end on the
# middle of another, so every run is cut at every end that lies on it.
proc wire_graph {net} {
  set runs    {}
  set ends    {}
  set last    ""
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      set last ""
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
      set last [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      dict set ends $point 1
      if {$last ne "" && $last ne $point} {
        lappend runs [concat $last $point]
      }
      set last $point
    }
  }
  set graph {}
  foreach point [dict keys $ends] {
    dict set graph $point {}
  }
  foreach run $runs {
    lassign $run x0 y0 x1 y1
    set on {}
    foreach point [dict keys $ends] {
      lassign $point x y
      if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
        lappend on [list [expr {abs($x - $x0) + abs($y - $y0)}] $point]
      }
    }
    set on [lsort -integer -index 0 $on]
    foreach a [lrange $on 0 end-1] b [lrange $on 1 end] {
      set length [expr {[lindex $b 0] - [lindex $a 0]}]
      if {$length <= 0} continue
      dict lappend graph [lindex $a 1] [list [lindex $b 1] $length]
      dict lappend graph [lindex $b 1] [list [lindex $a 1] $length]
    }
  }
  return $graph
}

proc nearest_point {graph x y} {
  set best ""
  set distance 1e30
  foreach point [dict keys $graph] {
    set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$d < $distance} {
      set best $point
      set distance $d
    }
  }
  return $best
}

# Points of the shortest way through the wire from one point to another
proc wire_path {graph from to} {
  set done     {}
  set distance [dict create $from 0]
  set previous {}
  while {1} {
    set point ""
    set best  1e30
    dict for {candidate value} $distance {
      if {![dict exists $done $candidate] && $value < $best} {
        set point $candidate
        set best  $value
      }
    }
    if {$point eq "" || $point eq $to} break
    dict set done $point 1
    foreach edge [dict get $graph $point] {
      lassign $edge next length
      if {![dict exists $distance $next] || $best + $length < [dict get $distance $next]} {
        dict set distance $next [expr {$best + $length}]
        dict set previous $next $point
      }
    }
  }
  if {![dict exists $distance $to]} { return {} }
  set path [list $to]
  while {[lindex $path 0] ne $from} {
    set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
  }
  return $path
}

# The point halfway along a path, and the path's length
proc path_middle {path} {
  set total 0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set total [expr {$total + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  set walked 0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set step [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    if {$walked + $step >= $total / 2.0} {
      set share [expr {$step ? ($total / 2.0 - $walked) / $step : 0.0}]
      return [list [expr {round([lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0]))}] \
                   [expr {round([lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1]))}] $total]
    }
    set walked [expr {$walked + $step}]
  }
  return [concat [lindex $path end] $total]
}

set detour_loads {}
set channel [open $reports/$::eco_output.electrical.rpt]
set section ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^max (\w+)} $line -> section]} continue
  if {$section eq "slew" && [regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
    # Bus bits of the lanes' ports match as written, other names with
    # brackets only escaped
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin] != 1} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [string match *diode* [[[$iterm getInst] getMaster] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    dict lappend detour_loads [$net getName] [list $iterm $pin]
  }
}
close $channel

set detour_places {}
dict for {name loads} $detour_loads {
  set net    [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] - driver_x driver_y
  set far  ""
  set reach -1
  foreach load $loads {
    lassign [[lindex $load 0] getAvgXY] - x y
    set d [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$d > $reach} {
      set far   [lindex $load 0]
      set reach $d
    }
  }
  lassign [$far getAvgXY] - far_x far_y
  set graph [wire_graph $net]
  set path  [wire_path $graph [nearest_point $graph $driver_x $driver_y] [nearest_point $graph $far_x $far_y]]
  if {[llength $path] < 2} continue
  lassign [path_middle $path] x y length
  set total 0
  dict for {point edges} $graph {
    foreach edge $edges { incr total [lindex $edge 1] }
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - pin_x pin_y
    lappend xs $pin_x
    lappend ys $pin_y
  }
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($length < 1.5 * $reach && $total / 2 < 1.5 * $hpwl) || $length < 800000} continue
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -buffer_name detour -net_name detour_net \
    -load_pins [lmap load $loads {lindex $load 1}] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]]
  dict set detour_places [get_full_name $buffer] [list $x $y]
  puts [format "ECO detour %s: %.0f um of route for %.0f um, buf_8 for %d loads at (%.0f, %.0f)" \
    $name [expr {$length / 1000.0}] [expr {$reach / 1000.0}] [llength $loads] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts "ECO [dict size $detour_places] buffers at the middle of detoured routes"

repair_design -slew_margin 10 -cap_margin 10
report_check_types -max_slew -max_capacitance -violators > $reports/${::eco_output}_design.electrical.rpt

# The hclk root inverter drives the wire to the second inverter of the root
# (0.95 pF at ss on top route 4, over its 0.84 pF limit). repair_design
# leaves clock nets alone, so the inverter is sized up when its output is
# over a limit. The whole hclk tree moves with it, so its skew stays.
set channel [open $reports/${::eco_output}_design.electrical.rpt]
set root_over [regexp -line {^hclk_root_first/Y\s} [read $channel]]
close $channel
if {$root_over} {
  replace_cell [get_cells hclk_root_first] sky130_fd_sc_hd__clkinv_16
}
puts "ECO hclk root inverter sized up: [expr {$root_over ? "yes" : "no"}]"

# Setup by sizing and pin swaps alone. A buffer that the repair put on the
# path to the port gate's enable cost that clk_core path 0.12 ns once
# extracted (top eco 1), and the AHB decode came out 0.28 ns worse than its
# estimate, which the margin covers.
repair_timing -setup -setup_margin 0.3 -sequence "sizeup,swap"

# Hold at ff came out 9 to 11 ps short on the extracted routes of a trial
# run, where the stages before had met it on estimates, and 15 ps short at
# sign-off after a 30 ps margin here. The second round's diode passes reroute
# nets after this repair, and route 12 missed by 7 ps at sign-off after its
# 50 ps margin, so that round takes 100 ps.
set hold_margin [expr {$::eco_output eq "eco" ? 0.05 : 0.1}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2

# ============================================================================
# Placement of new and resized cells
# ============================================================================
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set bound      50000

# Row segments by their y, and what occupies each row: other cells, the
# macros and hard blockages. Decap cells are kept apart, since a new cell
# may take their place when no free site is near.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y   [$box yMin]
  dict lappend segments $y [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $segments]]

proc rows_of {y_low y_high} {
  global row_ys
  set found {}
  set first [lsearch -bisect -integer $row_ys [expr {$y_low - 1}]]
  for {set index [expr {max(0, $first)}]} {$index < [llength $row_ys]} {incr index} {
    set y [lindex $row_ys $index]
    if {$y >= $y_high} break
    if {$y >= $y_low} { lappend found $y }
  }
  return $found
}

proc occupy {y x_low x_high kind name} {
  global occupied
  dict lappend occupied $y [list $x_low $x_high $kind $name]
}

# Takes the sites from x to right in row y for a new cell, removing the decap
# cells there. Returns the number of decap cells removed.
proc take_sites {y x right name} {
  global occupied
  set removed 0
  set kept    {}
  foreach other [dict get $occupied $y] {
    lassign $other low high kind other_name
    if {$kind eq "decap" && $low < $right && $high > $x} {
      odb::dbInst_destroy [[ord::get_db_block] findInst $other_name]
      incr removed
    } else {
      lappend kept $other
    }
  }
  dict set occupied $y $kept
  occupy $y $x $right cell $name
  return $removed
}

set changed_cells {}
set changed_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed_cells $inst
    dict set changed_names $name 1
  }
}

# A resized cell holds its old place until it is placed itself
set occupied {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} continue
  set box  [$inst getBBox]
  set low  [$box xMin]
  set high [$box xMax]
  if {[dict exists $changed_names $name]} {
    set low  [lindex [dict get $locations $name] 0]
    set high [expr {$low + [[[ord::get_db] findMaster [dict get $masters $name]] getWidth]}]
  }
  set kind [expr {[string match *decap* [dict get $masters $name]] ? "decap" : "cell"}]
  foreach y [rows_of [$box yMin] [$box yMax]] {
    occupy $y $low $high $kind $name
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  foreach y [rows_of [$box yMin] [$box yMax]] {
    occupy $y [$box xMin] [$box xMax] blockage ""
  }
}

# Nearest site within the bound for a cell of the given width, as
# {x y orient distance}, or empty. With decap set, decap cells count as free.
proc nearest_site {width target_x target_y bound decap} {
  global row_ys segments occupied site_width
  set best {}
  foreach y [rows_of [expr {$target_y - $bound}] [expr {$target_y + $bound + 1}]] {
    set dy [expr {abs($y - $target_y)}]
    set taken {}
    if {[dict exists $occupied $y]} {
      foreach entry [dict get $occupied $y] {
        if {$decap && [lindex $entry 2] eq "decap"} continue
        lappend taken [lrange $entry 0 1]
      }
    }
    set taken [lsort -integer -index 0 $taken]
    foreach segment [dict get $segments $y] {
      lassign $segment low high orient
      if {$high < $target_x - $bound || $low > $target_x + $bound + $width} continue
      set start $low
      foreach interval [concat $taken [list [list $high $high]]] {
        lassign $interval taken_low taken_high
        if {$taken_high <= $start} continue
        set end [expr {min($taken_low, $high)}]
        if {$end - $start >= $width} {
          set x [expr {min(max($target_x, $start), $end - $width)}]
          set x [expr {$low + (($x - $low) / $site_width) * $site_width}]
          if {$x < $start} { incr x $site_width }
          if {$x + $width <= $end} {
            set distance [expr {abs($x - $target_x) + $dy}]
            if {$distance <= $bound && ($best eq "" || $distance < [lindex $best 3])} {
              set best [list $x $y $orient $distance]
            }
          }
        }
        set start [expr {max($start, $taken_high)}]
        if {$start >= $high} break
      }
    }
  }
  return $best
}

# The intended place is where the repair put the cell, kept inside the box
# of the pins it connects to. A resized cell keeps its centre.
proc intended_place {inst} {
  global masters locations detour_places
  if {[dict exists $detour_places [$inst getName]]} {
    return [dict get $detour_places [$inst getName]]
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set name  [$inst getName]
  if {[dict exists $locations $name]} {
    lassign [dict get $locations $name] x y
    set old [[[ord::get_db] findMaster [dict get $masters $name]] getWidth]
    return [list [expr {$x + ($old - $width) / 2}] $y]
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [$other getAvgXY] found other_x other_y
      if {$found} {
        lappend xs $other_x
        lappend ys $other_y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs]} {
    set x [expr {min(max($x, [tcl::mathfunc::min {*}$xs] - $width / 2), [tcl::mathfunc::max {*}$xs] - $width / 2)}]
    set y [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
  }
  return [list $x $y]
}

# The ends of the buffer chain that the repair built through a new buffer:
# the old driver upstream and the single old load or port downstream, as
# {x y x y}, or empty
proc chain_ends {inst} {
  global masters
  set here $inst
  for {set step 0} {$step < 100} {incr step} {
    if {[$here findITerm A] eq "NULL"} { return {} }
    set net    [[$here findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {![llength [$net getBTerms]]} { return {} }
      set box   [[lindex [$net getBTerms] 0] getBBox]
      set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
    set here [$driver getInst]
    if {[dict exists $masters [$here getName]]} {
      set start [lrange [$driver getAvgXY] 1 2]
      break
    }
  }
  set here $inst
  for {set step 0} {$step < 100} {incr step} {
    if {[$here findITerm X] eq "NULL"} { return {} }
    set net   [[$here findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] + [llength [$net getBTerms]] != 1} { return {} }
    if {[llength [$net getBTerms]]} {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set end [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
    set here [[lindex $loads 0] getInst]
    if {[dict exists $masters [$here getName]]} {
      set end [lrange [[lindex $loads 0] getAvgXY] 1 2]
      break
    }
  }
  if {![info exists start] || ![info exists end]} { return {} }
  return [concat $start $end]
}

# The point at a distance along one of the two Manhattan routes between two
# points, the one that runs first along x or first along y
proc along_route {from_x from_y to_x to_y distance first} {
  if {$first eq "y"} {
    lassign [along_route $from_y $from_x $to_y $to_x $distance x] y x
    return [list $x $y]
  }
  set leg [expr {abs($to_x - $from_x)}]
  if {$distance <= $leg} {
    return [list [expr {$from_x + ($to_x >= $from_x ? $distance : -$distance)}] $from_y]
  }
  set rest [expr {min($distance - $leg, abs($to_y - $from_y))}]
  return [list $to_x [expr {$from_y + ($to_y >= $from_y ? $rest : -$rest)}]]
}

set added 0
set kinds {}
foreach inst $changed_cells {
  if {![dict exists $masters [$inst getName]]} { incr added }
  dict incr kinds [[$inst getMaster] getName]
}
puts "ECO $added cells added and [expr {[llength $changed_cells] - $added}] resized: $kinds"

# Resized cells first, so that each finds its own old place still free
set order {}
foreach inst $changed_cells {
  lappend order [list [expr {[dict exists $masters [$inst getName]] ? 0 : 1}] $inst]
}
set placed      {}
set rejected    {}
set reverted    {}
set evicted     0
set cornered    0
set widened     0
set rejected_at {}
set displaced   0
foreach entry [lsort -integer -index 0 $order] {
  set inst  [lindex $entry 1]
  set name  [$inst getName]
  set width [[$inst getMaster] getWidth]
  if {[dict exists $masters $name]} {
    set y [lindex [dict get $locations $name] 1]
    set kept {}
    foreach other [dict get $occupied $y] {
      if {[lindex $other 3] ne $name} { lappend kept $other }
    }
    dict set occupied $y $kept
  }
  lassign [intended_place $inst] target_x target_y
  set site [nearest_site $width $target_x $target_y $bound 0]
  if {$site eq ""} {
    set site [nearest_site $width $target_x $target_y $bound 1]
  }

  # The repair lays a chain along one corner of its route, and where that
  # corner runs over a macro or a blocked strip, the buffer is tried at the
  # same distance along the other corner, which may run through open rows
  set ends [expr {$site eq "" && ![dict exists $masters $name] ? [chain_ends $inst] : {}}]
  if {[llength $ends]} {
    lassign $ends from_x from_y to_x to_y
    set along [expr {abs($target_x - $from_x) + abs($target_y - $from_y)}]
    foreach first {x y} {
      lassign [along_route $from_x $from_y $to_x $to_y $along $first] other_x other_y
      if {abs($other_x - $target_x) + abs($other_y - $target_y) <= $bound} continue
      set site [nearest_site $width $other_x $other_y $bound 0]
      if {$site eq ""} {
        set site [nearest_site $width $other_x $other_y $bound 1]
      }
      if {$site ne ""} {
        incr cornered
        break
      }
    }
  }

  # A new buffer with no site within the bound takes one within twice the
  # bound before it is given up. On top route 11, 15 to 17 buffers a round
  # were taken out again, and the long nets in the strips beside the west
  # SRAMs and along the south edge that they were for broke the slew limit
  # by up to 4 ns.
  if {$site eq "" && ![dict exists $masters $name]} {
    set site [nearest_site $width $target_x $target_y [expr {2 * $bound}] 1]
    if {$site ne ""} { incr widened }
  }

  if {$site eq ""} {
    if {[dict exists $masters $name]} {
      # A resized cell that has no room goes back to its old size and place
      replace_cell [get_cells $name] [dict get $masters $name]
      lassign [dict get $locations $name] x y
      set site [list $x $y [$inst getOrient] 0]
      lappend reverted $name
    } else {
      lappend rejected $name
      lappend rejected_at [format "%s (%.0f, %.0f)" $name [expr {$target_x / 1000.0}] [expr {$target_y / 1000.0}]]
      continue
    }
  }
  lassign $site x y orient distance
  set status [expr {[dict exists $statuses $name] ? [dict get $statuses $name] : "FIRM"}]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr evicted [take_sites $y $x [expr {$x + [[$inst getMaster] getWidth]}] $name]
  set displaced [expr {max($displaced, $distance)}]
  if {$name ni $reverted} {
    dict set placed $name 1
  }
}
puts [format "ECO %d cells placed, %d decap cells taken out for them, largest displacement %.1f um" \
  [dict size $placed] $evicted [expr {$displaced / 1000.0}]]
puts "ECO $cornered buffers placed on the other corner of their chain's route"
puts "ECO $widened buffers placed within [expr {2 * $bound / 1000}] um"
puts "ECO [llength $reverted] resized cells put back: $reverted"
puts "ECO [llength $rejected] new cells without a site within [expr {2 * $bound / 1000}] um, wanted at: [join $rejected_at {, }]"

# Every new cell is a buffer or a delay cell, since
# the setup repair only sizes and swaps pins. remove_buffers with no names
# would take out every buffer.
if {[llength $rejected]} {
  set buffers [get_cells $rejected]
  if {[llength $buffers] != [llength $rejected]} {
    error "ECO [llength $rejected] cells to take out, but [llength $buffers] found"
  }
  remove_buffers {*}$buffers
}

report_top_timing ${::eco_output}_repaired
report_check_types -max_slew -max_capacitance -violators > $reports/${::eco_output}_repaired.electrical.rpt

# ============================================================================
# Placement checks
# ============================================================================
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && ![dict exists $placed $name] && [dict get $locations $name] ne [$inst getLocation]} {
    incr moved
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend macros [$blockage getBBox] }
}
set over_macro 0
foreach name [dict keys $placed] {
  set box [[$block findInst $name] getBBox]
  foreach macro $macros {
    if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
      incr over_macro
    }
  }
}
puts "ECO $moved other cells moved, $over_macro new or resized cells over a macro or hard blockage"

global_connect
set unpowered 0
foreach name [dict keys $placed] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unpowered }
  }
}
puts "ECO $unpowered supply pins of new or resized cells left unconnected"
check_placement -verbose -report_file_name $reports/$::eco_output.placement.rpt

# ============================================================================
# Reroute
# ============================================================================
# Only the nets whose pins changed or moved lose their wires
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $placed [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "ECO $rerouted nets to reroute"
# No congestion report: its file name came out garbled in a trial run, and
# the route stopped (ODB-0269)
global_route -end_incremental -allow_congestion

# The router's first pass reworks every routed net in boxes of 7 by 7
# global-route cells, and it stops (DRT-1231, a pin without an access point)
# where a wire of the first route ends on a box edge inside a pin whose
# access points all lie in the next box. Such nets lose their wires too and
# are routed afresh from their guides.
proc crosses_edge {low high step} {
  expr {($low + $step - 1) / $step * $step <= $high}
}
proc boxes_of {x y step} {
  set columns [expr {$x % $step == 0 && $x > 0 ? [list [expr {$x / $step - 1}] [expr {$x / $step}]] : [expr {$x / $step}]}]
  set rows    [expr {$y % $step == 0 && $y > 0 ? [list [expr {$y / $step - 1}] [expr {$y / $step}]] : [expr {$y / $step}]}]
  set boxes {}
  foreach column $columns {
    foreach row $rows { lappend boxes [list $column $row] }
  }
  return $boxes
}
proc reroute_stranded_nets {} {
  set block [ord::get_db_block]
  set grid_x [[$block getGCellGrid] getGridX]
  set worker [expr {7 * ([lindex $grid_x 1] - [lindex $grid_x 0])}]
  set edge_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {[crosses_edge [$box xMin] [$box xMax] $worker] || [crosses_edge [$box yMin] [$box yMax] $worker]} {
        lappend pins $iterm
      }
    }
    if {![llength $pins]} continue
    set points  {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lappend points [lrange [$decoder getPoint] 0 1]
      }
    }
    set stranded 0
    foreach iterm $pins {
      lassign [[$iterm getInst] getLocation] origin_x origin_y
      set accesses {}
      foreach access [$iterm getPrefAccessPoints] {
        lassign [$access getPoint] x y
        lappend accesses [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]]
      }
      if {![llength $accesses]} continue
      foreach geometry [$iterm getGeometries] {
        set rect [lindex $geometry 1]
        foreach point $points {
          lassign $point x y
          if {$x < [$rect xMin] || $x > [$rect xMax] || $y < [$rect yMin] || $y > [$rect yMax]} continue
          foreach box [boxes_of $x $y $worker] {
            lassign $box column row
            set reached 0
            foreach access $accesses {
              lassign $access access_x access_y
              if {$access_x >= $column * $worker && $access_x <= ($column + 1) * $worker &&
                  $access_y >= $row * $worker && $access_y <= ($row + 1) * $worker} {
                set reached 1
                break
              }
            }
            if {!$reached} { set stranded 1 }
          }
        }
      }
    }
    if {$stranded} {
      odb::dbWire_destroy [$net getWire]
      incr edge_nets
    }
  }
  return $edge_nets
}
set edge_nets [reroute_stranded_nets]
incr rerouted $edge_nets
puts "ECO $edge_nets more nets rerouted, whose wires end on a router box edge inside a pin"

detailed_route -output_drc $reports/$::eco_output.drc.rpt -verbose 1
puts "ECO $rerouted nets rerouted in all"
check_antennas -report_file $reports/$::eco_output.antenna.rpt

# ============================================================================
# Antenna diodes
# ============================================================================
# The flow's diode repair on the detailed routes failed in its own legalizer
# (DPL-0036, 81 of 1,112 diodes) on top route 9, and took every diode out
# again: 981 nets stayed over a ratio, long met3 and met4 runs into cell gates
# and lane inputs. Here each pin over a ratio gets a diode on the nearest free
# site within the bound, a decap cell counting as free where no other site
# is, and only the nets that took a diode are routed again.
# {net pin diodes} of every pin over a ratio. A pin whose allowed ratio
# already counts a diode (over the plain 400) takes one more diode for each
# 170 of excess, at most three: a diode_2 raises the allowed side-area ratio
# by about 174.
proc antenna_pins {file} {
  set found   {}
  set net     ""
  set pin     ""
  set ratio   0.0
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {Partial area ratio:\s+([\d.]+)} $line -> ratio]} {
    } elseif {[regexp {Required ratio:\s+([\d.]+) .*VIOLATED} $line -> required] && $net ne "" && $pin ne ""} {
      set count [expr {$required > 400.0 ? min(3, int(ceil(($ratio - $required) / 170.0))) : 1}]
      if {![dict exists $found "$net $pin"] || [lindex [dict get $found "$net $pin"] 2] < $count} {
        dict set found "$net $pin" [list $net $pin $count]
      }
    }
  }
  close $channel
  return [dict values $found]
}

proc plain {name} { string map {\\ ""} $name }

set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diode_width  [$diode_master getWidth]
# In the second round up to three passes, each on the report of the one
# before, while the count of violations falls. One pass left 52 nets on top
# route 11, where each earlier pass had cut the count to about a quarter. The
# first round's leftovers are taken up by the second round's repair.
set antenna_report $reports/$::eco_output.antenna.rpt
set diodes     0
set farthest   0
set last_count [llength [antenna_pins $antenna_report]]
set passes     [expr {$::eco_output eq "eco" ? 1 : 3}]
for {set pass 0} {$pass < $passes && $last_count > 0} {incr pass} {
  set violations [antenna_pins $antenna_report]
  set nets_by_name {}
  foreach net [$block getNets] {
    dict set nets_by_name [plain [$net getName]] $net
  }
  set unfound    {}
  set unplaced   {}
  set diode_nets {}
  global_route -start_incremental

  # Every net still without wires moves to a new net here, which puts it on the
  # router's list
  set wireless 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2 || ![llength $iterms]} continue
    set fresh [renew_net $net]
    dict set diode_nets [$fresh getName] $fresh
    incr wireless
  }
  puts "ECO $wireless nets without wires moved to new nets"
  foreach entry $violations {
    lassign $entry net_name pin_name count
    set net   [expr {[dict exists $nets_by_name [plain $net_name]] ? [dict get $nets_by_name [plain $net_name]] : "NULL"}]
    set iterm "NULL"
    if {$net ne "NULL"} {
      foreach candidate [$net getITerms] {
        if {[plain "[[$candidate getInst] getName]/[[$candidate getMTerm] getName]"] eq [plain $pin_name]} {
          set iterm $candidate
          break
        }
      }
    }
    if {$iterm eq "NULL"} {
      lappend unfound $pin_name
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    for {set copy 0} {$copy < $count} {incr copy} {
      set site [nearest_site $diode_width $pin_x $pin_y $bound 0]
      if {$site eq ""} {
        set site [nearest_site $diode_width $pin_x $pin_y $bound 1]
      }
      if {$site eq ""} {
        lappend unplaced $pin_name
        break
      }
      lassign $site x y orient distance
      set diode [odb::dbInst_create $block $diode_master "${::eco_output}_diode_$diodes"]
      $diode setOrient $orient
      $diode setLocation $x $y
      $diode setPlacementStatus FIRM
      [$diode findITerm DIODE] connect $net
      incr evicted [take_sites $y $x [expr {$x + $diode_width}] [$diode getName]]
      dict set diode_nets [$net getName] $net
      set farthest [expr {max($farthest, $distance)}]
      incr diodes
    }
  }
  global_connect
  puts [format "ECO %d pins over an antenna ratio, %d diodes placed up to %.1f um from their pin" \
    [llength $violations] $diodes [expr {$farthest / 1000.0}]]
  puts "ECO [llength $unfound] violating pins not found: [lrange $unfound 0 20]"
  puts "ECO [llength $unplaced] violating pins without a site within [expr {$bound / 1000}] um: [lrange $unplaced 0 20]"
  dict for {name net} $diode_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  set edge_nets [reroute_stranded_nets]
  puts "ECO [dict size $diode_nets] nets with diodes or without wires and $edge_nets nets on router box edges rerouted"
  check_placement -verbose -report_file_name $reports/${::eco_output}_diodes[expr {$pass ? $pass : ""}].placement.rpt
  detailed_route -output_drc $reports/${::eco_output}_diodes[expr {$pass ? $pass : ""}].drc.rpt -verbose 1
  set antenna_report $reports/${::eco_output}_diodes[expr {$pass ? $pass : ""}].antenna.rpt
  check_antennas -report_file $antenna_report
  set count [llength [antenna_pins $antenna_report]]
  puts "ECO antenna pass $pass: $last_count pins over a ratio before, $count after"
  if {$count >= $last_count} break
  set last_count $count
}

# ============================================================================
# Antenna buffers
# ============================================================================
# The pins that the diode passes leave over a ratio were long met3 and met4
# runs into one small gate: 680 to 1,250 um into receiver register inputs,
# repair buffers and a lane pin on top route 15, with 3 to 23 diodes each.
# Each such pin gets a buf_8 beside it, whose input has 4.7 times the gate
# area of a register input, and the long run ends there with its diodes.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set antenna_buffers 0
# A buffer's reroute can leave another pin of the same net over its ratio
# (route 17's trial: a met1 run into a buf_4 of cal_read_tower[34]), and the
# detailed route of each pass, which also reroutes the nets on router box
# edges, can put a fresh long run on another net: top build 2 went from 20
# pins to 5, 1 and then 2 (two new lane pins, met4 runs of about 280 um), and
# top trial 5 from 21 to 5, 2 and 0; top build 3 from 20 to 5, 1, 2 and 1 (a
# met1 run at a register input, new in its fourth pass). So the pass repeats
# while any pin is left, up to six times.
set buffer_passes [expr {$::eco_output eq "eco2" ? 6 : 0}]
set last_count    [llength [antenna_pins $antenna_report]]
for {set pass 0} {$pass < $buffer_passes && $last_count > 0} {incr pass} {
  set violations [antenna_pins $antenna_report]
  set nets_by_name {}
  foreach net [$block getNets] {
    dict set nets_by_name [plain [$net getName]] $net
  }
  set unfound  {}
  set unplaced {}
  set touched  {}
  global_route -start_incremental
  foreach entry $violations {
    lassign $entry net_name pin_name
    set net   [expr {[dict exists $nets_by_name [plain $net_name]] ? [dict get $nets_by_name [plain $net_name]] : "NULL"}]
    set iterm "NULL"
    if {$net ne "NULL"} {
      foreach candidate [$net getITerms] {
        if {[plain "[[$candidate getInst] getName]/[[$candidate getMTerm] getName]"] eq [plain $pin_name]} {
          set iterm $candidate
          break
        }
      }
    }
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      lappend unfound $pin_name
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set site [nearest_site [$buffer_master getWidth] $pin_x $pin_y $bound 0]
    if {$site eq ""} {
      set site [nearest_site [$buffer_master getWidth] $pin_x $pin_y $bound 1]
    }
    if {$site eq ""} {
      lappend unplaced $pin_name
      continue
    }
    lassign $site x y orient distance
    set buffer [odb::dbInst_create $block $buffer_master "antenna_buffer_$antenna_buffers"]
    set output [odb::dbNet_create $block "antenna_net_$antenna_buffers"]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    incr evicted [take_sites $y $x [expr {$x + [$buffer_master getWidth]}] [$buffer getName]]
    dict set touched [$net getName] $net
    dict set touched [$output getName] $output
    incr antenna_buffers
  }
  global_connect
  puts "ECO [llength $violations] pins over an antenna ratio after the diodes, $antenna_buffers buffers placed"
  puts "ECO [llength $unfound] violating pins not found or not inputs: [lrange $unfound 0 20]"
  puts "ECO [llength $unplaced] violating pins without a site within [expr {$bound / 1000}] um: [lrange $unplaced 0 20]"
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  set edge_nets [reroute_stranded_nets]
  puts "ECO [dict size $touched] nets at antenna buffers and $edge_nets nets on router box edges rerouted"
  check_placement -verbose -report_file_name $reports/${::eco_output}_buffers$pass.placement.rpt
  detailed_route -output_drc $reports/${::eco_output}_buffers$pass.drc.rpt -verbose 1
  set antenna_report $reports/${::eco_output}_buffers$pass.antenna.rpt
  check_antennas -report_file $antenna_report
  set count [llength [antenna_pins $antenna_report]]
  puts "ECO antenna buffer pass $pass: [llength $violations] pins over a ratio before, $count after"
  set last_count $count
}
puts "ECO antenna buffer passes: $last_count pins over a ratio left"

# Nets of two pins or more that no route reaches
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend unrouted [$net getName]
  }
}
puts "ECO [llength $unrouted] nets without wires: [lrange $unrouted 0 10]"
if {[llength $unrouted]} {
  error "ECO [llength $unrouted] nets left without wires"
}

# ============================================================================
# Names
# ============================================================================
# insert_buffer numbers its cells and nets from one counter, so a net of the
# far-sink buffers could take the name of another such buffer (net and cell
# clk_far17468). Verilog holds nets and cells in one namespace, and flat
# timing then found no parasitics for up to 90 such nets. Those nets are
# renamed.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "ECO $renamed nets renamed apart from cells"
write_db $::env(TOP_BUILD)/$::eco_output.odb
