# ============================================================================
# check_floorplan.tcl  Floorplan and scan targets on a placed database
# ============================================================================

# Usage: openroad -exit scripts/check_floorplan.tcl with CHECK_LEVEL (lane or
# top) and CHECK_DB set. Prints one CHECK line for each target and exits with
# status 1 when any target is missed or cannot be measured.

set level    $::env(CHECK_LEVEL)
set db_file  $::env(CHECK_DB)
set failures 0

proc result {name ok text} {
  global failures
  if {$ok} {
    puts [format "CHECK %-22s pass  %s" $name $text]
  } else {
    puts [format "CHECK %-22s FAIL  %s" $name $text]
    incr failures
  }
}

read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} { error "no block in $db_file" }
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Instances by kind
# ----------------------------------------------------------------------------

set std_area   0.0
set macros     {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore]} {
    if {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
      set std_area [expr {$std_area + $area}]
    }
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend scan_flops $inst
    }
  }
}

proc box_um {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc area_um2 {box} {
  lassign $box x0 y0 x1 y1
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

# Returns the edge (west, east, south, north) that a port's first pin lies on
proc pin_edge {bterm} {
  global dbu die_x0 die_y0 die_x1 die_y1
  set pins [$bterm getBPins]
  if {![llength $pins]} { return unplaced }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distances [list [expr {$x - $die_x0}] west [expr {$die_x1 - $x}] east \
                      [expr {$y - $die_y0}] south [expr {$die_y1 - $y}] north]
  set best [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  return $best
}

proc pin_centre {bterm} {
  global dbu
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Each rule is a glob pattern and its edge; the first rule that matches binds
proc check_pin_sides {rules} {
  global block
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set expected ""
    foreach {pattern edge} $rules {
      if {[string match $pattern $name]} { set expected $edge; break }
    }
    if {$expected eq ""} { lappend wrong "$name:no-rule"; continue }
    incr count
    if {$expected eq "corner"} { continue }
    set actual [pin_edge $bterm]
    if {$actual ne $expected} { lappend wrong "$name:$actual" }
  }
  result pin_sides [expr {![llength $wrong]}] "$count pins, wrong: [lrange $wrong 0 7]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Follows a net through buffers and inverters to the scan inputs it reaches
proc scan_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $inst
    } elseif {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [concat $found [scan_sinks [$out getNet]]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} { return 1 }
      }
    }
  }
  return 0
}

proc check_chains {first_chain chains limit} {
  global block scan_flops
  set visited [dict create]
  set lengths {}
  set broken  {}
  for {set chain $first_chain} {$chain < $first_chain + $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend broken "scan_in\[$chain\]:absent"; continue }
    set net    [$port getNet]
    set length 0
    while {1} {
      if {[reaches_port $net "scan_out\[$chain\]"]} { break }
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} { lappend broken "chain $chain:[llength $sinks] sinks after $length"; break }
      set flop [lindex $sinks 0]
      if {[dict exists $visited [$flop getName]]} { lappend broken "chain $chain:loop"; break }
      dict set visited [$flop getName] $chain
      incr length
      set q [$flop findITerm Q]
      if {$q eq "NULL"} { set q [$flop findITerm Q_N] }
      if {$q eq "NULL" || [$q getNet] eq "NULL"} { lappend broken "chain $chain:open at [$flop getName]"; break }
      set net [$q getNet]
    }
    lappend lengths $length
  }
  set total [dict size $visited]
  set unchained [expr {[llength $scan_flops] - $total}]
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  result scan_chains [expr {![llength $broken] && $unchained == 0}] \
    "lengths {$lengths}, $unchained scan flops off every chain, [lrange $broken 0 3]"
  result chain_length [expr {[llength $lengths] && $longest <= $limit}] "longest $longest, limit $limit"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The highest layer that any signal or supply shape of the block uses
proc highest_layer {} {
  global block
  set top 0
  set name none
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" && [$box getTechVia] ne "NULL"} {
          set layer [[$box getTechVia] getTopLayer]
        }
        if {$layer eq "NULL" && [$box getBlockVia] ne "NULL"} {
          set layer [[$box getBlockVia] getTopLayer]
        }
        if {$layer eq "NULL"} { continue }
        if {[$layer getRoutingLevel] > $top} { set top [$layer getRoutingLevel]; set name [$layer getName] }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $top} { set top [$layer getRoutingLevel]; set name [$layer getName] }
      }
    }
  }
  return $name
}

# The layer range that a flow script hands to set_routing_layers
proc flow_signal_layers {script} {
  set file [open $script]
  set text [read $file]
  close $file
  if {![regexp {set_routing_layers\s+-signal\s+(\S+)} $text -> range]} { return "" }
  return $range
}

# ----------------------------------------------------------------------------
# Level targets
# ----------------------------------------------------------------------------

set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / double($dbu) / $dbu}]

if {$level eq "lane"} {
  set utilization [expr {100.0 * $std_area / $core_area}]
  result utilization [expr {abs($utilization - 50.0) <= 5.0}] [format "%.1f%% of %.0f um2, target 50%%" $utilization $core_area]

  result macros [expr {![llength $macros]}] "[llength $macros] macros, none planned"

  check_pin_sides {cal_data* west * north}
  set clock [$block findBTerm clk_core]
  lassign [pin_centre $clock] clock_x clock_y
  set offset [expr {abs($clock_x - ($die_x0 + $die_x1) / 2.0)}]
  result clock_pin [expr {$offset <= 0.05 * ($die_x1 - $die_x0)}] [format "%.1f um from the centre of the north edge" $offset]

  set layers [flow_signal_layers flow/lane/load.tcl]
  set highest [highest_layer]
  result routing_layers [expr {$layers eq "met1-met4" && $highest in {met1 met2 met3 met4}}] \
    "flow signal layers $layers, highest shape $highest, limit met4"

  check_chains 0 6 700
} elseif {$level eq "top"} {
  # Every SRAM keeps standard cells at least this far from its outline
  set keepout 5.0
  set lanes {}
  set srams {}
  set free_area $core_area
  foreach inst $macros {
    set box [box_um $inst]
    set master [[$inst getMaster] getName]
    if {$master eq "dpf_lane"} {
      lappend lanes $inst
    } else {
      lappend srams $inst
      lassign $box x0 y0 x1 y1
      set free_area [expr {$free_area - ($x1 - $x0 + 2 * $keepout) * ($y1 - $y0 + 2 * $keepout)}]
    }
  }

  # Utilization as the plan reads it: the top's cells and the partitions'
  # footprints over the core area that the SRAMs and their halos leave
  set lane_area 0.0
  foreach inst $lanes { set lane_area [expr {$lane_area + [area_um2 [box_um $inst]]}] }
  set utilization [expr {100.0 * ($std_area + $lane_area) / $free_area}]
  result utilization [expr {abs($utilization - 45.0) <= 5.0}] [format "%.1f%% of %.0f um2 free, target 45%%" $utilization $free_area]

  set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  result outline [expr {abs($ratio - 1.5) <= 0.02}] [format "%.0f x %.0f um, ratio %.3f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $ratio]

  # Standard cells inside an SRAM's keep-out
  set intruders {}
  foreach inst $srams {
    lassign [box_um $inst] x0 y0 x1 y1
    foreach cell [$block getInsts] {
      if {![[$cell getMaster] isCore]} { continue }
      lassign [box_um $cell] cx0 cy0 cx1 cy1
      if {$cx1 > $x0 - $keepout && $cx0 < $x1 + $keepout && $cy1 > $y0 - $keepout && $cy0 < $y1 + $keepout} {
        lappend intruders "[$inst getName]:[$cell getName]"
      }
    }
  }
  result keepouts [expr {[llength $srams] == 6 && ![llength $intruders]}] \
    "[llength $srams] SRAMs, [llength $intruders] cells within $keepout um: [lrange $intruders 0 3]"

  set orientations {}
  set wrong {}
  foreach inst $macros {
    set name   [$inst getName]
    set orient [$inst getOrient]
    lappend orientations "$name=$orient"
    set master [[$inst getMaster] getName]
    switch -glob -- $name {
      u_lane0* { set allowed {MX} }
      u_lane1* { set allowed {R180} }
      u_lane2* { set allowed {R0} }
      u_lane3* { set allowed {MY} }
      u_ring0* { set allowed {MX} }
      u_ring1* { set allowed {R0} }
      u_cal*   { set allowed {R90 R270 MXR90 MYR90} }
      default  { set allowed {} }
    }
    if {$orient ni $allowed} { lappend wrong "$name=$orient" }
  }
  result macro_orientation [expr {[llength $lanes] == 4 && ![llength $wrong]}] "wrong: $wrong"

  # Plain channel between the two lanes of each row
  set widths {}
  foreach pair {{u_lane0 u_lane1} {u_lane2 u_lane3}} {
    set boxes {}
    foreach pattern $pair {
      foreach inst $lanes {
        if {[string match "${pattern}*" [$inst getName]]} { lappend boxes [box_um $inst] }
      }
    }
    if {[llength $boxes] != 2} { lappend widths missing; continue }
    lassign [lindex $boxes 0] ax0 ay0 ax1 ay1
    lassign [lindex $boxes 1] bx0 by0 bx1 by1
    lappend widths [format "%.3f" [expr {max($bx0 - $ax1, $ax0 - $bx1)}]]
  }
  set channel_ok [expr {"missing" ni $widths}]
  foreach width $widths { if {$channel_ok && ($width > 40.0 || $width < 0)} { set channel_ok 0 } }
  result channel_width $channel_ok "widths $widths um, limit 40"

  check_pin_sides {clk_core corner clu* west vtx_* north cand_* east ahb_* south hclk south hresetn south \
    scan_in\[31\] south scan_out\[31\] south rst_core_n east test_mode east scan_* east}
  set clock [$block findBTerm clk_core]
  lassign [pin_centre $clock] clock_x clock_y
  set corner [expr {hypot($clock_x - $die_x0, $clock_y - $die_y0)}]
  result clock_pin [expr {$corner <= 100.0}] [format "%.1f um from the southwest corner" $corner]

  check_chains 24 8 700

  set layers [flow_signal_layers flow/top/groute.tcl]
  set highest [highest_layer]
  result routing_layers [expr {$layers eq "met1-met5" && $highest in {met1 met2 met3 met4 met5}}] \
    "flow signal layers $layers, highest shape $highest, limit met5"
} else {
  error "CHECK_LEVEL must be lane or top"
}

if {$failures} {
  puts "CHECK FAIL $failures targets missed"
  exit 1
}
puts "CHECK PASS"
