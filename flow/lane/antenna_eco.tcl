# ============================================================================
# antenna_eco.tcl  Lane antenna ECO on the repaired database, for the gate
#                  pins that the final stage's rounds leave over the ratio
# ============================================================================

# The final stage's rounds place diodes by repair_antennas, which legalises
# them where the rows have room. Beside the lane's input pins the rows are
# full of hold delay cells, so a diode can land tens of micrometres from its
# gate, and the router then joins it to the net on met4: the met3 piece
# between the pin and the gate stays unprotected. Each gate pin that is left
# over the ratio gets one of two remedies, and only its nets are routed again:
#  1. a diode legalised beside the gate, every other cell locked, when it
#     lands within eco_diode_reach of the gate, so that the router joins it
#     to the gate's pin from below;
#  2. else the gate's cell is swapped for the first cell that eco_swaps lists
#     for it, no wider, whose input gate area brings the worst ratio under
#     eco_ratio_share of its limit. The sign-off timing judges the swap.
# The detailed route moves neighbouring wires too, and on lane 1.3 build 4
# the route after the first swap put another vtx_data net over the ratio, so
# the rounds repeat, up to eco_rounds. A pin with no remedy is reported and
# left to sign-off's antenna check.

set lane_corners      {slow fast}
set clock_tree_built  1
source flow/lane/load.tcl
load_lane repaired

set diode_master     sky130_fd_sc_hd__diode_2
set eco_diode_reach  10.0
set eco_ratio_share  0.9
set eco_rounds       4
# Buffers of one input A, in order of preference: the hold delay cells' own
# delay family first, then plain buffers with more gate area
set eco_swaps {
  sky130_fd_sc_hd__dlygate4sd3_1  {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__buf_4}
  sky130_fd_sc_hd__clkdlybuf4s50_1 {sky130_fd_sc_hd__buf_4}
}
set block [ord::get_db_block]

# Gate pins over the ratio, read from check_antennas' report. The report
# lists each violating net with its pins, and a pin's section holds its
# layers' ratios, each followed by its limit. The count of nets must match
# the checker's. Each entry: net, instance, pin, worst ratio over its limit.
proc antenna_pins {report} {
  set nets [check_antennas -report_file $report]
  set channel [open $report]
  set pins {}
  set net ""
  set pin ""
  set ratio ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst term]} {
      set pin [list $net $inst $term]
      dict set worst $pin 0.0
    } elseif {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> limit]} {
      if {$pin eq "" || $ratio eq ""} { error "antenna_eco: VIOLATED line outside a pin's ratio in $report" }
      if {$pin ni $pins} { lappend pins $pin }
      dict set worst $pin [expr {max([dict get $worst $pin], $ratio / $limit)}]
    } elseif {[string match *VIOLATED* $line]} {
      error "antenna_eco: unparsed line in $report: $line"
    }
  }
  close $channel
  set violating [lsort -unique [lmap pin $pins {lindex $pin 0}]]
  if {[llength $violating] != $nets} {
    error "antenna_eco: $nets nets by check_antennas, [llength $violating] parsed from $report"
  }
  return [lmap pin $pins {list {*}$pin [dict get $worst $pin]}]
}

# Input gate area of a pin of a kit cell, from the platform's merged LEF
proc gate_area {master term} {
  global platform
  set channel [open $platform/lef/sky130_fd_sc_hd_merged.lef]
  set text [read $channel]
  close $channel
  if {![regexp "MACRO $master\n(.*?)\nEND $master\n" $text -> body] ||
      ![regexp "PIN $term\n(.*?)\n  *END $term\n" $body -> pin] ||
      ![regexp {ANTENNAGATEAREA\s+([0-9.]+)} $pin -> area]} {
    error "antenna_eco: no ANTENNAGATEAREA for $master/$term in the platform's LEF"
  }
  return $area
}

# Legalises one new cell with every other placed cell locked, or, with an
# empty name, nothing
proc legalise_alone {inst} {
  global block
  set locked {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
      lappend locked $other
    }
  }
  detailed_placement
  foreach other $locked { $other setPlacementStatus PLACED }
}

# One round: remedies for every pin of the list, then the route of their nets
proc eco_round {pins round} {
  global block diode_master eco_diode_reach eco_ratio_share eco_swaps lane_dir
  set db [ord::get_db]
  set index 0
  set rerouted {}
  set remedied 0
  global_route -start_incremental
  foreach pin $pins {
    lassign $pin net_name inst_name term worst
    set net  [$block findNet $net_name]
    set gate [$block findInst $inst_name]
    if {$net eq "NULL" || $gate eq "NULL"} { error "antenna_eco: $net_name or $inst_name not in the database" }
    while {[$block findInst ANTENNA_ECO_$index] ne "NULL"} { incr index }
    set diode [odb::dbInst_create $block [$db findMaster $diode_master] ANTENNA_ECO_$index]
    $diode setLocation {*}[$gate getLocation]
    $diode setOrient [$gate getOrient]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    legalise_alone $diode
    lassign [$diode getLocation] dx dy
    lassign [$gate getLocation] gx gy
    set distance [expr {(abs($dx - $gx) + abs($dy - $gy)) / 1000.0}]
    if {$distance <= $eco_diode_reach} {
      puts [format "ANTENNA_ECO round %d %s/%s ratio %.2f of its limit: diode %s %.2f um away" $round $inst_name $term $worst [$diode getName] $distance]
      lappend rerouted $net
      incr remedied
      continue
    }
    odb::dbInst_destroy $diode
    set old   [$gate getMaster]
    set need  [expr {[gate_area [$old getName] $term] * $worst / $eco_ratio_share}]
    set swap  ""
    if {[dict exists $eco_swaps [$old getName]]} {
      foreach candidate [dict get $eco_swaps [$old getName]] {
        set master [$db findMaster $candidate]
        if {$master ne "NULL" && [$master getWidth] <= [$old getWidth] && [gate_area $candidate $term] >= $need} {
          set swap $master
          break
        }
      }
    }
    if {$swap eq ""} {
      puts [format "ANTENNA_ECO round %d %s/%s (%s) ratio %.2f of its limit: no remedy, no diode within %.1f um (%.2f) and no swap with %.3f um2 of gate" \
        $round $inst_name $term [$old getName] $worst $eco_diode_reach $distance $need]
      continue
    }
    $gate swapMaster $swap
    puts [format "ANTENNA_ECO round %d %s/%s ratio %.2f of its limit: no diode within %.1f um (%.2f), %s swapped for %s (gate %.3f um2 for %.3f)" \
      $round $inst_name $term $worst $eco_diode_reach $distance [$old getName] [$swap getName] [gate_area [$swap getName] $term] $need]
    incr remedied
    foreach iterm [$gate getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && ![$other isSpecial]} { lappend rerouted $other }
    }
  }
  foreach net [lsort -unique $rerouted] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "ANTENNA_ECO round $round [$net getName] routed again"
  }
  global_route -end_incremental
  if {[llength $rerouted] > 0} {
    detailed_route -output_drc $lane_dir/reports/antenna_eco.drc.$round.rpt -verbose 1
  }
  return $remedied
}

remove_fillers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set round 0
set pins [antenna_pins $lane_dir/reports/antenna_eco.$round.rpt]
puts "ANTENNA_ECO [llength $pins] gate pins over the ratio after the final stage"
while {[llength $pins] > 0 && $round < $eco_rounds} {
  if {[eco_round $pins $round] == 0} break
  incr round
  set pins [antenna_pins $lane_dir/reports/antenna_eco.$round.rpt]
  puts "ANTENNA_ECO [llength $pins] gate pins over the ratio after round $round"
}
file copy -force $lane_dir/reports/antenna_eco.$round.rpt $lane_dir/reports/antenna_eco.rpt

# The placer keeps its own copy of the cells from its last run, and filler
# placement reads that copy: on build 4 it left the sites of a removed diode
# and the freed part of a swapped cell's old width empty, two nwell.2a gaps
# of 0.92 um at sign-off. A legalisation with every cell locked reads the
# database again first.
legalise_alone ""
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db      $lane_dir/final.odb
write_def     $lane_dir/final.def
write_verilog $lane_dir/final.v
