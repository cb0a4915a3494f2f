# ============================================================================
# classify_electrical.tcl  Slew and capacitance violators of the top by net
# ============================================================================

source [file join [file dirname [info script]] ../../flow/top/views.tcl]

set build  $::env(TOP_BUILD)
set limit  0.75
set stages {floorplan place cts global_route route eco eco2 final}
foreach stage $stages {
  if {![file exists $build/$stage.odb]} { error "no $build/$stage.odb" }
}
if {![file exists $build/final.slow.spef]} { error "no $build/final.slow.spef" }

read_timing_views slow
read_db $build/final.odb
read_spef $build/final.slow.spef
set clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plain {name} { string map {\\ ""} $name }
proc column {entries index} { lmap entry $entries { lindex $entry $index } }

# ============================================================================
# Violating pins
# ============================================================================
with_output_to_variable report {
  report_check_types -max_slew -max_capacitance -violators -digits 4
}
set check     ""
set slew_pins {}
set cap_pins  {}
foreach line [split $report "\n"] {
  if {[string trim $line] eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s} $line]} continue
  if {[regexp {^max (slew|capacitance)$} $line -> check]} continue
  if {$check ne "" && [regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)$} $line -> pin bound value slack]} {
    lappend [expr {$check eq "slew" ? "slew_pins" : "cap_pins"}] [list $pin $bound $value]
    continue
  }
  error "unparsed line in the check report: $line"
}
if {[llength $slew_pins] != [sta::max_slew_violation_count]} {
  error "[llength $slew_pins] slew violators read, the timer counts [sta::max_slew_violation_count]"
}
set slew_pins [lmap entry $slew_pins { expr {[lindex $entry 2] > $limit ? $entry : [continue]} }]

proc db_net_of {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} { return [[sta::sta_to_db_pin $pin] getNet] }
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no pin or port $name" }
  return [$bterm getNet]
}

# Checks by net, as {kind pin value}. Capacitance is read in pF and kept in fF.
set nets {}
foreach entry $slew_pins {
  lassign $entry pin bound value
  dict lappend nets [[db_net_of $pin] getName] [list slew $pin $value]
}
foreach entry $cap_pins {
  lassign $entry pin bound value
  dict lappend nets [[db_net_of $pin] getName] [list cap $pin [expr {1e3 * $value}] [expr {1e3 * $bound}]]
}

# ============================================================================
# Regions
# ============================================================================
# Bounds from the macros: the lanes in two rows and two columns, the
# calibration SRAMs beside them and the ring SRAMs on the east side
set macros {}
set lanes  {}
set srams  {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box   [$inst getBBox]
  set entry [list [lindex [split [$inst getName] .] 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend macros $entry
  if {[[$inst getMaster] getName] eq "dpf_lane"} { lappend lanes $entry } else { lappend srams $entry }
}
if {[llength $lanes] != 4 || [llength $srams] != 6} { error "expected 4 lanes and 6 SRAMs in final.odb" }
set south        [tcl::mathfunc::min {*}[column $lanes 2]]
set north        [tcl::mathfunc::max {*}[column $lanes 4]]
set spine_low    [lindex [lsort -integer [column $lanes 4]] 0]
set spine_high   [lindex [lsort -integer [column $lanes 2]] end]
set lane_west    [tcl::mathfunc::min {*}[column $lanes 1]]
set lane_east    [tcl::mathfunc::max {*}[column $lanes 3]]
set channel_low  [lindex [lsort -integer [column $lanes 3]] 0]
set channel_high [lindex [lsort -integer [column $lanes 1]] end]
set west         [tcl::mathfunc::min {*}[column $srams 1]]
set east         [tcl::mathfunc::max {*}[column $srams 3]]
set cal_east     [tcl::mathfunc::max {*}[column [lsearch -all -inline -glob $srams u_cal*] 3]]
set ring_west    [tcl::mathfunc::min {*}[column [lsearch -all -inline -glob $srams u_ring*] 1]]

# The edge strips lie below and above the lane rows, the margins west and
# east of the SRAMs. The gaps are the columns between a calibration SRAM
# and a lane, and between a calibration SRAM and a ring SRAM. The ring
# corners are the open areas north of u_ring0 and south of u_ring1.
proc region {x y} {
  global macros south north spine_low spine_high lane_west lane_east
  global channel_low channel_high west east cal_east ring_west
  foreach macro $macros {
    lassign $macro name x_low y_low x_high y_high
    if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} { return "over $name" }
  }
  if {$y < $south}                                { return "south edge" }
  if {$y > $north}                                { return "north edge" }
  if {$y > $spine_low && $y < $spine_high}        { return "spine" }
  if {$x < $west}                                 { return "west margin" }
  if {$x > $east}                                 { return "east margin" }
  if {$x > $channel_low && $x < $channel_high}    { return "channel" }
  if {$x < $lane_west || ($x > $lane_east && $x <= $cal_east)} { return "calibration gap" }
  if {$x < $ring_west}                            { return "ring gap" }
  return "ring corner"
}

# ============================================================================
# Routes
# ============================================================================
# Wire length in dbu by layer and by region, from the net's routed wire. A
# segment is cut in steps of at most 5 um, each counted in the region of its
# middle.
proc route_lengths {net} {
  global dbu
  set layers  {}
  set regions {}
  if {[$net getWire] eq "NULL"} { return [list $layers $regions] }
  set starts  [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $starts} {
      set previous {}
      continue
    }
    if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} continue
    lassign [$decoder getPoint] x y
    if {[llength $previous]} {
      lassign $previous x0 y0
      set length [expr {abs($x - $x0) + abs($y - $y0)}]
      dict incr layers [[$decoder getLayer] getName] $length
      set steps [expr {max(1, int(ceil($length / (5.0 * $dbu))))}]
      for {set step 0} {$step < $steps && $length > 0} {incr step} {
        set fraction [expr {($step + 0.5) / $steps}]
        set name     [region [expr {$x0 + $fraction * ($x - $x0)}] [expr {$y0 + $fraction * ($y - $y0)}]]
        set before   [expr {[dict exists $regions $name] ? [dict get $regions $name] : 0.0}]
        dict set regions $name [expr {$before + double($length) / $steps}]
      }
    }
    set previous [list $x $y]
  }
  return [list $layers $regions]
}

# Pin centres of a net as {x y}, driver first, antenna diodes left out
proc pin_points {net} {
  set driver {}
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[$iterm isOutputSignal]} { lappend driver [list $x $y] } else { lappend loads [list $x $y] }
  }
  foreach bterm [$net getBTerms] {
    set box   [$bterm getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$bterm getIoType] eq "INPUT"} { lappend driver $point } else { lappend loads $point }
  }
  return [concat $driver $loads]
}

# ============================================================================
# Stage databases
# ============================================================================
# Each stage's database is read into a database of its own. An instance is
# credited to the first stage whose database holds its name, so that a name
# prefix is told apart by stage (wire<N> comes from every repair).
set stage_blocks {}
set first_stage  {}
foreach stage [lrange $stages 0 end-1] {
  set database [odb::dbDatabase_create]
  odb::read_db $database $build/$stage.odb
  set stage_block [[$database getChip] getBlock]
  dict set stage_blocks $stage $stage_block
  foreach inst [$stage_block getInsts] {
    if {![dict exists $first_stage [$inst getName]]} { dict set first_stage [$inst getName] $stage }
  }
}
dict set stage_blocks final $block

# Cells of the final database by name prefix and first stage. Names that the
# tools number are counted by prefix, netlist names as one group.
set prefixes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(FILLER|TAP|DECAP|ANTENNA)_} $name -> kind]} {
    set prefix "${kind}_*"
  } elseif {[regexp {^_\d+_$} $name]} {
    set prefix "_<N>_"
  } elseif {[regexp {[.$\[\\]} $name]} {
    set prefix "netlist names"
  } else {
    regsub -all {\d+} $name {<N>} prefix
  }
  set stage [expr {[dict exists $first_stage $name] ? [dict get $first_stage $name] : "final"}]
  dict set prefixes $prefix $stage [expr {[dict exists $prefixes $prefix $stage] ? [dict get $prefixes $prefix $stage] + 1 : 1}]
}

# ============================================================================
# Nets
# ============================================================================
set rows {}
dict for {name checks} $nets {
  set net    [$block findNet $name]
  set driver [$net getFirstOutput]

  # Loads, antenna diodes apart
  set loads       0
  set diodes      0
  set sram_loads  0
  set port_buffer 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match *diode* $master]} {
      incr diodes
      continue
    }
    incr loads
    if {[string match sky130_sram_* $master]} { incr sram_loads }
    if {[regexp {^(input|output)\d+$} [[$iterm getInst] getName]]} { incr port_buffer }
  }
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
  }

  # Driver and its place in each stage. Cells of the netlist have no place
  # before the placement, so they are followed from their first placed stage.
  set created  -
  set at_route -
  set moved    -
  set moves    {}
  set sram_driver 0
  if {$driver ne "NULL"} {
    set inst        [$driver getInst]
    set driver_name [$inst getName]
    set master      [[$inst getMaster] getName]
    set sram_driver [string match sky130_sram_* $master]
    set created     [dict get $first_stage $driver_name]
    set at_route    [expr {[[dict get $stage_blocks global_route] findInst $driver_name] ne "NULL" ? "yes" : "no"}]
    set previous {}
    foreach stage $stages {
      set found [[dict get $stage_blocks $stage] findInst $driver_name]
      if {$found eq "NULL" || ![$found isPlaced]} continue
      lassign [$found getLocation] x y
      if {![llength $previous]} {
        set start [list $x $y]
      } else {
        set step [expr {(abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])) / double($dbu)}]
        if {$step >= 1.0} { lappend moves [format "%s:%.0f" $stage $step] }
      }
      set previous [list $x $y]
    }
    set moved [expr {(abs($x - [lindex $start 0]) + abs($y - [lindex $start 1])) / double($dbu)}]
  } else {
    set driver_name [lindex $ports 0]
    set master      port
  }
  regsub {^sky130_fd_sc_hd__} $master {} master

  # Route by layer and region
  lassign [route_lengths $net] layers regions
  set route 0.0
  dict for {layer length} $layers { set route [expr {$route + $length / double($dbu)}] }
  set main  -
  set most  0.0
  dict for {region_name length} $regions {
    if {$length > $most} {
      set most $length
      set main $region_name
    }
  }
  set share [expr {$route > 0 ? 100.0 * $most / $dbu / $route : 0.0}]
  set south_share [expr {$route > 0 && [dict exists $regions "south edge"] ? 100.0 * [dict get $regions "south edge"] / $dbu / $route : 0.0}]

  # Pins: bounding box and the regions of the driver and of most loads
  set points [pin_points $net]
  set xs     [column $points 0]
  set ys     [column $points 1]
  set hpwl   [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set load_regions {}
  foreach point [lrange $points 1 end] { dict incr load_regions [region {*}$point] }
  set load_region -
  set count 0
  dict for {region_name number} $load_regions {
    if {$number > $count} {
      set count $number
      set load_region $region_name
    }
  }

  # Worst check of the net
  set worst  ""
  set pins   0
  set diode_pins 0
  foreach entry $checks {
    lassign $entry kind pin value bound
    if {$kind eq "cap"} {
      set worst [format "%.1f/%.1f fF" $value $bound]
      continue
    }
    incr pins
    set cell [get_cells -quiet -of_objects [get_pins -quiet $pin]]
    if {[llength $cell] && [string match *diode* [get_property $cell ref_name]]} { incr diode_pins }
    if {$worst eq "" || $value > $worst} { set worst $value }
  }

  dict set rows $name [dict create net [plain $name] clock [expr {[$net getSigType] eq "CLOCK"}] \
    check [expr {$pins ? "slew" : "cap"}] pins $pins diode_pins $diode_pins worst $worst \
    driver [plain $driver_name] master $master sram_driver $sram_driver created $created at_route $at_route \
    moved $moved moves $moves loads $loads diodes $diodes sram_loads $sram_loads port_buffer $port_buffer \
    ports $ports layers $layers route $route hpwl $hpwl region $main share $share south_share $south_share \
    driver_region [region {*}[lindex $points 0]] load_region $load_region]
}

# ============================================================================
# Placement estimate
# ============================================================================
# The resizer estimates a signal net as a Steiner tree of its pins with the
# platform's met1 values, and its length is taken back from the wire
# capacitance of that estimate. The extracted values of the checks above are
# replaced here, so this comes last. The estimate leaves clock nets without
# wire, and for them the pins' half-perimeter stands in.
source $platform/setRC.tcl
estimate_parasitics -placement
set scene  [sta::cmd_scene]
set per_um [expr {1e-6 * [est::wire_signal_capacitance $scene]}]
foreach name [dict keys $rows] {
  if {[dict get $rows $name clock]} {
    dict set rows $name steiner -
    dict set rows $name estimate [dict get $rows $name hpwl]
  } else {
    set length [expr {[[get_nets $name] wire_capacitance $scene max] / $per_um}]
    dict set rows $name steiner  $length
    dict set rows $name estimate $length
  }
}

# ============================================================================
# Classes
# ============================================================================
# Each net takes the first class that fits, in this order
set classes {
  clock        "clock net"
  sram_output  "SRAM output over its capacitance limit"
  sram_input   "SRAM data, select or write-enable input"
  port         "port or port buffer"
  south_edge   "net along the south edge strip (half of its route or more)"
  displaced    "repair buffer displaced > 50 um since it was added"
  detour       "route > 1.5 x estimate"
  long         "route >= 500 um, close to the estimate"
  short        "route < 500 um, close to the estimate"
}
dict for {name row} $rows {
  set ratio [expr {[dict get $row estimate] > 0 ? [dict get $row route] / [dict get $row estimate] : 0.0}]
  dict set rows $name ratio $ratio
  set repair [expr {[dict get $row created] ni {- floorplan}}]
  set fits [dict create \
    clock       [dict get $row clock] \
    sram_output [dict get $row sram_driver] \
    sram_input  [expr {[dict get $row sram_loads] > 0}] \
    port        [expr {[dict get $row port_buffer] > 0 || [llength [dict get $row ports]] > 0}] \
    south_edge  [expr {[dict get $row south_share] >= 50.0}] \
    displaced   [expr {$repair && [dict get $row moved] > 50.0}] \
    detour      [expr {$ratio > 1.5}] \
    long        [expr {[dict get $row route] >= 500.0}] \
    short       [expr {[dict get $row route] < 500.0}]]
  foreach {key label} $classes {
    if {[dict get $fits $key]} {
      dict set rows $name class $key
      break
    }
  }
  dict set rows $name fits $fits
}

# ============================================================================
# Report
# ============================================================================
proc table {channel header lines} {
  set widths [lmap cell $header { string length $cell }]
  foreach line $lines {
    set index 0
    foreach cell $line {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  foreach line [concat [list $header] $lines] {
    set cells {}
    foreach cell $line width $widths { lappend cells [format "%-*s" $width $cell] }
    puts $channel [string trimright [join $cells "  "]]
  }
}

set channel [open $::env(REPORT_FILE) w]
puts $channel "# Generated by scripts/physical/classify_electrical.tcl on $::env(TOP_RUN) from final.odb, final.slow.spef and\
the stage databases: max-slew (over $limit ns) and max-capacitance violators at ss by net"
puts $channel ""
puts $channel "Slew pins over $limit ns: [llength $slew_pins] on [llength [lmap row [dict values $rows] { expr {[dict get $row pins] ? 1 : [continue]} }]] nets.\
Capacitance pins: [llength $cap_pins]."
puts $channel "Lengths in um. Route is the routed wire of final.odb, steiner the placement estimate's Steiner length\
(its met1 wire capacitance over met1's capacitance per um),"
puts $channel "hpwl the half-perimeter of the pins without antenna diodes. The ratio is route over steiner, or over hpwl for clock\
nets. Region is where most of the route runs, with its share."
puts $channel "Pins gives the regions of the driver and of most loads, antenna diodes left out. Pins/diode counts the violating\
pins and those of antenna diodes among them."
puts $channel "First is the first stage database that holds the driver's name, moved its distance from its first placed\
location to final (moves per stage >= 1 um)."
puts $channel ""

set lines {}
foreach row [lsort -decreasing -command {apply {{a b} {
  set x [dict get $a worst]
  set y [dict get $b worst]
  if {![string is double $x]} { return -1 }
  if {![string is double $y]} { return 1 }
  expr {$x < $y ? -1 : $x > $y}
}}} [dict values $rows]] {
  set layers [dict get $row layers]
  set lengths {}
  foreach layer {met1 met2 met3 met4 met5} {
    lappend lengths [expr {[dict exists $layers $layer] ? [format %.0f [expr {[dict get $layers $layer] / double($dbu)}]] : 0}]
  }
  set worst [dict get $row worst]
  lappend lines [concat [list [dict get $row net] [dict get $row check] \
    [expr {[dict get $row pins] ? "[dict get $row pins]/[dict get $row diode_pins]" : "-"}] \
    [if {[string is double $worst]} { format %.3f $worst } else { set worst }] \
    [dict get $row driver] [dict get $row master] [dict get $row loads] [dict get $row diodes]] $lengths \
    [list [format %.0f [dict get $row route]] \
    [expr {[dict get $row steiner] eq "-" ? "-" : [format %.0f [dict get $row steiner]]}] \
    [format %.0f [dict get $row hpwl]] [format %.2f [dict get $row ratio]] \
    "[dict get $row region] [format %.0f%% [dict get $row share]]" \
    "[dict get $row driver_region] > [dict get $row load_region]" \
    [dict get $row created] [dict get $row at_route] \
    [expr {[dict get $row moved] eq "-" ? "-" : [format %.0f [dict get $row moved]]}] \
    [expr {[llength [dict get $row moves]] ? [join [dict get $row moves] ,] : "-"}] \
    [dict get $row class]]]
}
table $channel {net check pins/diode worst driver cell loads diodes met1 met2 met3 met4 met5 route steiner hpwl ratio
  region "pins (driver > loads)" first at_gr moved moves class} $lines

puts $channel ""
puts $channel "Classes, each net in the first class that fits. Fits counts every net that meets the class's test."
puts $channel ""
set lines {}
foreach {key label} $classes {
  set members [lmap row [dict values $rows] { expr {[dict get $row class] eq $key ? $row : [continue]} }]
  set fitting [llength [lmap row [dict values $rows] { expr {[dict get [dict get $row fits] $key] ? 1 : [continue]} }]]
  set pins   0
  set diode_pins 0
  foreach row $members {
    incr pins       [dict get $row pins]
    incr diode_pins [dict get $row diode_pins]
  }
  lappend lines [list $key $label [llength $members] $pins $diode_pins $fitting]
}
table $channel {class description nets "slew pins" "of them diodes" fits} $lines

puts $channel ""
puts $channel "Cells of final.odb by name prefix and the first stage database that holds each name."
puts $channel ""
set lines {}
foreach prefix [lsort [dict keys $prefixes]] {
  set line [list $prefix]
  foreach stage $stages {
    lappend line [expr {[dict exists $prefixes $prefix $stage] ? [dict get $prefixes $prefix $stage] : "-"}]
  }
  lappend lines $line
}
table $channel [concat prefix $stages] $lines
close $channel
puts "CLASSIFY [llength $slew_pins] slew pins and [llength $cap_pins] capacitance pins on [dict size $rows] nets written to $::env(REPORT_FILE)"
