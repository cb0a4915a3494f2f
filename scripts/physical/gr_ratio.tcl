# ============================================================================
# gr_ratio.tcl  Load-pin slew on global routes against extraction
# ============================================================================

source [file join [file dirname [info script]] ../../flow/top/views.tcl]

set build        $::env(TOP_BUILD)
set limit        0.75
set length_floor 300.0
foreach file [list $build/global_route.odb $build/route.odb $build/route.slow.spef] {
  if {![file exists $file]} { error "no $file" }
}

read_timing_views slow
read_db $build/global_route.odb
set clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal met1-met5 -clock met3-met5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# ============================================================================
# Nets
# ============================================================================
# The detailed routes of route.odb give each net's length. That stage adds
# decap cells and antenna diodes to the global route's netlist and changes
# no other connection, which is checked here net by net.
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $build/route.odb
set routed_block [[$routed_db getChip] getBlock]

proc cell_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} continue
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Routed length in um, from the wire's points. The wire's own length does
# not come through to Tcl.
proc wire_length {net} {
  global dbu
  set starts  [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set length   0
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $starts} {
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[llength $previous]} {
        incr length [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
      }
      set previous [list $x $y]
    }
  }
  return [expr {$length / double($dbu)}]
}

# Signal nets over the length floor, with their loads, diodes aside. A net
# driven from the clock network is left out, as is a net whose only loads
# are ports.
set nets       {}
set signal     0
set mismatched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {![llength $driver_pin] || [sta::is_clock $driver_pin]} continue
  incr signal
  set routed [$routed_block findNet [$net getName]]
  if {$routed eq "NULL" || [cell_pins $routed] ne [cell_pins $net]} {
    lappend mismatched [$net getName]
    continue
  }
  if {[$routed getWire] eq "NULL"} continue
  set length [wire_length $routed]
  if {$length <= $length_floor} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match *diode* [[[$iterm getInst] getMaster] getName]]} continue
    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  if {![llength $loads]} continue
  dict set nets [$net getName] [dict create length $length loads $loads net [get_nets [$net getName]]]
}
if {[llength $mismatched]} {
  error "[llength $mismatched] nets connect otherwise in route.odb: [lrange $mismatched 0 9]"
}
puts "RATIO [dict size $nets] of $signal signal nets longer than $length_floor um"

# Worst load-pin slew in ns and wire capacitance in fF of each net, as
# {slew cap}
proc measure {nets} {
  global scene
  set values {}
  dict for {name entry} $nets {
    set worst 0.0
    foreach pin [dict get $entry loads] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    dict set values $name [list $worst [expr {1e15 * [[dict get $entry net] wire_capacitance $scene max]}]]
  }
  return $values
}

# ============================================================================
# Global-route parasitics
# ============================================================================
# The router's guides are kept in the database, and the estimate loads them
# when the router holds no routes of its own. They are the routes that the
# detailed router followed, antenna jumpers included. The guide file cannot
# serve: read_guides builds no parasitics from it (GRT-0008), and the
# estimate after it stopped on a segmentation fault.
estimate_parasitics -global_routing
set guides [measure $nets]

# A new global route of the same placement, with the stage's pin access and
# layer adjustments, as a repair inside the global-route stage would see it
pin_access
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met5 0.15
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
set rerouted [measure $nets]

# ============================================================================
# Extracted parasitics
# ============================================================================
# The antenna diodes of route.odb are added to the netlist first, so that
# the extracted nets find their pins
set diode_count 0
foreach inst [$routed_block getInsts] {
  if {[$block findInst [$inst getName]] ne "NULL"} continue
  set master [[$inst getMaster] getName]
  if {[string match *decap* $master]} continue
  if {![string match *diode* $master]} { error "route.odb adds [$inst getName] ($master)" }
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $master] [$inst getName]]
  $diode setLocation {*}[$inst getLocation]
  $diode setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    [$diode findITerm [[$iterm getMTerm] getName]] connect [$block findNet [[$iterm getNet] getName]]
  }
  incr diode_count
}
global_connect
puts "RATIO $diode_count antenna diodes of route.odb added"
read_spef $build/route.slow.spef
set extracted [measure $nets]

# Reading the parasitics file drops the estimates, so a net that the file
# misses is left without wire
set missed [lmap name [dict keys $nets] { expr {[lindex [dict get $extracted $name] 1] <= 0.0 ? $name : [continue]} }]
if {[llength $missed]} {
  error "[llength $missed] nets without extracted parasitics: [lrange $missed 0 9]"
}

# ============================================================================
# Ratios
# ============================================================================
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set index  [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted $index]
}

# Ratios of extracted to global-route values over the nets of at least the
# given length, as {count {slew ratios} {cap ratios} {global-route slews}
# {extracted slews}}
proc ratios {reference floor} {
  global nets extracted
  set slew_ratios {}
  set cap_ratios  {}
  set global_slews    {}
  set extracted_slews    {}
  dict for {name entry} $nets {
    if {[dict get $entry length] < $floor} continue
    lassign [dict get $reference $name] global_slew global_cap
    lassign [dict get $extracted $name] extracted_slew extracted_cap
    if {$global_slew <= 0 || $global_cap <= 0} { error "no global-route value on $name" }
    lappend slew_ratios [expr {$extracted_slew / $global_slew}]
    lappend cap_ratios  [expr {$extracted_cap / $global_cap}]
    lappend global_slews    $global_slew
    lappend extracted_slews    $extracted_slew
  }
  return [list [llength $slew_ratios] $slew_ratios $cap_ratios $global_slews $extracted_slews]
}

set channel [open $::env(REPORT_FILE) w]
puts $channel "# Generated by scripts/physical/gr_ratio.tcl on $::env(TOP_RUN) from global_route.odb, route.odb and\
route.slow.spef: load-pin slew and wire capacitance at ss, extracted against global routes"
puts $channel ""
puts $channel "Signal nets longer than [format %.0f $length_floor] um of routed wire in route.odb: [dict size $nets]\
of $signal signal nets (clock-network nets left out)."
puts $channel "Slew is the worst of a net's load pins (antenna diodes left out), capacitance the wire's alone."
puts $channel "The global-route values come from global_route.odb, on the guides held in the database (guides) and on a"
puts $channel "new global route with the stage's pin access and layer adjustments (rerouted). The extracted values"
puts $channel "come from route.slow.spef on the same netlist with the [format %d $diode_count] antenna diodes of route.odb added."
puts $channel ""
puts $channel "Ratio of the extracted value to the global-route value, per net."
puts $channel ""
puts $channel [format "%-9s %-8s %5s  %-12s %6s %6s %6s %6s %6s" routes nets count quantity min median p90 p99 max]
set summary {}
foreach {source reference} [list guides $guides rerouted $rerouted] {
  foreach floor [list $length_floor 1000.0] {
    lassign [ratios $reference $floor] count slew_ratios cap_ratios global_slews extracted_slews
    foreach quantity {slew capacitance} values [list $slew_ratios $cap_ratios] {
      puts $channel [format "%-9s %-8s %5d  %-12s %6.3f %6.3f %6.3f %6.3f %6.3f" $source ">[format %.0f $floor] um" $count $quantity \
        [percentile $values 0.0] [percentile $values 0.5] [percentile $values 0.9] [percentile $values 0.99] [percentile $values 1.0]]
    }
    dict set summary $source $floor [list $slew_ratios $global_slews $extracted_slews]
  }
}

puts $channel ""
puts $channel "Slew ratio of the nets over [format %.0f $length_floor] um by their slew on global routes."
puts $channel ""
puts $channel [format "%-9s %-12s %5s %6s %6s %6s %6s" routes "slew ns" count median p90 p99 max]
foreach source {guides rerouted} {
  lassign [dict get $summary $source $length_floor] slew_ratios global_slews extracted_slews
  foreach {low high} {0.0 0.2 0.2 0.4 0.4 0.6 0.6 100.0} {
    set band {}
    foreach ratio $slew_ratios global_slew $global_slews {
      if {$global_slew >= $low && $global_slew < $high} { lappend band $ratio }
    }
    if {![llength $band]} continue
    puts $channel [format "%-9s %-12s %5d %6.3f %6.3f %6.3f %6.3f" $source [expr {$high > 10 ? ">= $low" : "$low - $high"}] [llength $band] \
      [percentile $band 0.5] [percentile $band 0.9] [percentile $band 0.99] [percentile $band 1.0]]
  }
}

# A net meets the limit once extracted when its global-route slew is under
# the limit over its ratio, so the limit over the ratio's 90th (99th)
# percentile keeps 90% (99%) of the nets under it. The check counts, among
# the nets under each such global-route limit, those over the limit once
# extracted. The margin is the one that repair_design -slew_margin takes.
puts $channel ""
puts $channel "Slew limit on global-route parasitics that keeps 90% and 99% of the nets under $limit ns once extracted,"
puts $channel "as $limit ns over the ratio's percentile, with the margin below $limit ns that it makes, the nets under that"
puts $channel "limit on global routes and of them those over $limit ns extracted."
puts $channel ""
puts $channel [format "%-9s %-8s %-5s %8s %8s %10s %14s" routes nets share "limit ns" "margin %" "nets under" "over extracted"]
foreach source {guides rerouted} {
  foreach floor [list $length_floor 1000.0] {
    lassign [dict get $summary $source $floor] slew_ratios global_slews extracted_slews
    foreach share {0.9 0.99} {
      set bound [expr {$limit / [percentile $slew_ratios $share]}]
      set under 0
      set over  0
      foreach global_slew $global_slews extracted_slew $extracted_slews {
        if {$global_slew > $bound} continue
        incr under
        if {$extracted_slew > $limit} { incr over }
      }
      puts $channel [format "%-9s %-8s %-5s %8.3f %8.0f %10d %14d" $source ">[format %.0f $floor] um" [format %.0f%% [expr {100 * $share}]] \
        $bound [expr {100.0 * (1.0 - $bound / $limit)}] $under $over]
    }
  }
}

# Nets over the limit on either side
puts $channel ""
puts $channel "Nets over $limit ns extracted or on either global route, by extracted slew."
puts $channel ""
puts $channel "Slew in ns at the worst load pin, length and wire capacitance (on the guides and extracted) in um and fF."
puts $channel ""
puts $channel [format "%-40s %7s %8s %8s %9s %8s %9s" net length guides rerouted extracted "cap gr" "cap ext"]
set listed {}
dict for {name entry} $nets {
  set values [list [lindex [dict get $guides $name] 0] [lindex [dict get $rerouted $name] 0] [lindex [dict get $extracted $name] 0]]
  if {[tcl::mathfunc::max {*}$values] > $limit} { lappend listed [list $name [lindex $values 2]] }
}
foreach entry [lsort -real -decreasing -index 1 $listed] {
  set name [lindex $entry 0]
  puts $channel [format "%-40s %7.0f %8.3f %8.3f %9.3f %8.1f %9.1f" [string map {\\ ""} $name] [dict get $nets $name length] \
    [lindex [dict get $guides $name] 0] [lindex [dict get $rerouted $name] 0] [lindex [dict get $extracted $name] 0] \
    [lindex [dict get $guides $name] 1] [lindex [dict get $extracted $name] 1]]
}
close $channel

puts "RATIO written to $::env(REPORT_FILE)"
