# ============================================================================
# counter_restart.tcl  Counter restart patch on release 1.1's final top
# ============================================================================

set flow $::env(ECO_FLOW)
source $flow/views.tcl
source $flow/constrain.tcl
source [file join [file dirname [info script]] wires.tcl]
read_timing_views {slow fast}
read_db $::env(ECO_BASE)/final.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal met1-met5 -clock met3-met5
set build   $::env(ECO_BUILD)
set reports $build/reports
file mkdir $reports
set block   [ord::get_db_block]
set dbu     [$block getDefUnits]

# Every net keeps the base's extracted parasitics. The new nets carry only
# their pin loads until the routed layout is extracted at the end.
read_spef -corner slow $::env(ECO_BASE)/final.slow.spef
read_spef -corner fast $::env(ECO_BASE)/final.fast.spef
constrain_top

# ============================================================================
# Counters
# ============================================================================
# A counter bit's register takes D = 0 while its counter's clear is high. The
# change makes that D = event while the clear is high, for the bits that the
# event count reaches, so each such bit gets D | (clear & event), one a21o.

set counters {}
set events   {}
foreach inst [$block getInsts] {
  if {[regexp {^u_config\.counter_q\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    dict set counters $bit $inst
  } elseif {[regexp {^u_config\.event_q\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    dict set events $bit $inst
  }
}
if {[dict size $counters] != 160} {
  error "PATCH found [dict size $counters] counter registers, not 160"
}
puts "PATCH [dict size $counters] counter registers, [dict size $events] event registers"

# The net that a net is buffered from, through any chain of buffers
proc root_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set master [[$driver getInst] getMaster]
    if {![regexp {^sky130_fd_sc_hd__(clk)?buf_\d+$} [$master getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Value of a Liberty function for the given pin values
proc evaluate {function values} {
  set expression [string map {* " && " + " || " ^ " ^ "} $function]
  dict for {pin value} $values {
    set expression [regsub -all "\\m$pin\\M" $expression $value]
  }
  expr $expression
}

# Whether the cell's output is 0 for every input value while pin is 1
proc forced_low {inst output pin} {
  set cell     [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  set function [[$cell find_liberty_port $output] function]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $pin} {
      lappend inputs [[$iterm getMTerm] getName]
    }
  }
  for {set code 0} {$code < (1 << [llength $inputs])} {incr code} {
    set values [dict create $pin 1]
    foreach input $inputs index [lsearch -all $inputs *] {
      dict set values $input [expr {($code >> $index) & 1}]
    }
    if {[evaluate $function $values]} { return 0 }
  }
  return 1
}

# The copy of a net, itself or a net buffered from it, whose driver lies
# nearest the given cell. Three event registers sit 0.7 to 1.3 mm from the
# counters, and the counters' adders take their events from buffers near
# them; a new gate on the register's own net put 1.5 mm of wire on it and
# broke the slew limit on a trial.
proc nearest_copy {net cell} {
  lassign [$cell getLocation] x y
  set best     $net
  set distance ""
  set queue    [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue candidate]
    set driver [$candidate getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set length [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance eq "" || $length < $distance} {
        set best     $candidate
        set distance $length
      }
    }
    foreach load [$candidate getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[regexp {^sky130_fd_sc_hd__(clk)?buf_\d+$} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $best
}

# Clear of each counter: the one root that the inputs of all 16 drivers share
set plan {}
for {set counter 0} {$counter < 10} {incr counter} {
  set shared {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set register [dict get $counters [expr {16 * $counter + $bit}]]
    set driver   [[[$register findITerm D] getNet] getFirstOutput]
    set roots {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend roots [[root_of [$iterm getNet]] getName]
      }
    }
    if {$bit == 0} {
      set shared $roots
    } else {
      set common {}
      foreach root $shared {
        if {$root in $roots} { lappend common $root }
      }
      set shared $common
    }
  }
  if {[llength [lsort -unique $shared]] != 1} {
    error "PATCH counter $counter: its drivers share [llength $shared] inputs, not one clear"
  }
  set clear [lindex $shared 0]

  # Bits that an event register reaches, with the driver's clear pin
  for {set bit 0} {$bit < 3} {incr bit} {
    if {![dict exists $events [expr {3 * $counter + $bit}]]} continue
    set register [dict get $counters [expr {16 * $counter + $bit}]]
    set data     [[$register findITerm D] getNet]
    set driver   [$data getFirstOutput]
    set pin      ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[root_of [$iterm getNet]] getName] eq $clear} {
        set pin $iterm
      }
    }
    if {![forced_low [$driver getInst] [[$driver getMTerm] getName] [[$pin getMTerm] getName]]} {
      error "PATCH [$register getName]: [[$driver getInst] getName] is not held low by the clear $clear"
    }
    set event [nearest_copy [[[dict get $events [expr {3 * $counter + $bit}]] findITerm Q] getNet] $register]
    lappend plan [list [expr {16 * $counter + $bit}] $register $data [$pin getNet] $event]
    puts "PATCH [$register getName]: D [$data getName] from [[$driver getInst] getName], clear [[$pin getNet] getName] (from $clear), event [$event getName]"
  }
}

# Bit 0 of every counter and bits 1 and 2 of the three per-stream counts
if {[llength $plan] != 16} {
  error "PATCH [llength $plan] counter bits with an event register, not 16"
}

# ============================================================================
# Cells
# ============================================================================
# New cells start on the place of the pin that they serve. The fillers within
# 25 um of each are taken out, the legalizer moves the new cells alone to the
# nearest free sites there, every other cell locked, and the free sites are
# filled again. A tie cell beside some cells breaks npc.2, so each new cell
# keeps a site free on both sides. Padding the tie cells instead fails the
# legalizer's check on one that release 1.1 placed against an SRAM halo.

# Boxes within the given distance of each cell's place, and the box that
# holds them all
proc windows {cells distance} {
  set boxes {}
  foreach cell $cells {
    lassign [$cell getLocation] x y
    lappend boxes [list [expr {$x - $distance}] [expr {$y - $distance}] [expr {$x + $distance}] [expr {$y + $distance}]]
  }
  return $boxes
}
proc bounds {boxes} {
  list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
}
proc overlaps {box boxes} {
  lassign $box x_low y_low x_high y_high
  foreach other $boxes {
    lassign $other other_x_low other_y_low other_x_high other_y_high
    if {$x_high > $other_x_low && $x_low < $other_x_high && $y_high > $other_y_low && $y_low < $other_y_high} {
      return 1
    }
  }
  return 0
}

proc place_new {cells skip} {
  global keep_out removed_fillers dbu
  set region  [windows $cells [expr {25 * $dbu}]]
  set keep_out [met1_boxes [bounds $region] $skip]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $region]} {
      lappend removed_fillers [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  set blockages {}
  foreach box $keep_out {
    lappend blockages [odb::dbBlockage_create [ord::get_db_block] {*}$box]
  }
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst in $cells} continue
    dict set before [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [$inst getOrient]]
    $inst setPlacementStatus LOCKED
  }
  set_placement_padding -instances [get_cells [lmap cell $cells { $cell getName }]] -left 1 -right 1
  detailed_placement
  dict for {name entry} $before {
    lassign $entry location status orient
    set inst [[ord::get_db_block] findInst $name]
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      error "PATCH $name moved in the legalizer"
    }
  }
  foreach cell $cells {
    $cell setPlacementStatus FIRM
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach cell $cells {
    set box [$cell getBBox]
    if {![overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $region]} {
      error "PATCH [$cell getName] placed outside the windows cleared of fillers"
    }
  }
  filler_placement -prefix PATCH_FILL_ {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
}

# Sites under another net's met1 wire or via are kept out: a new cell there
# has its pins covered, and on a trial the router could reach them only by
# moving that net, a clock net among them. The boxes are taken around the
# counters, 0.2 um wider than the shapes, for nets that keep their wires.
proc met1_boxes {region skip} {
  lassign $region x_low y_low x_high y_high
  set margin 200
  set boxes  {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} continue
    set decoder  [odb::dbWireDecoder]
    set layer    ""
    set previous {}
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer    [[$decoder getLayer] getName]
        set previous {}
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        if {$layer eq "met1" && [llength $previous]} {
          lassign $previous px py
          lappend boxes [list [expr {min($x, $px) - $margin}] [expr {min($y, $py) - $margin}] \
            [expr {max($x, $px) + $margin}] [expr {max($y, $py) + $margin}]]
        }
        set previous [list $x $y]
      } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        if {"met1" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] && [llength $previous]} {
          lassign $previous x y
          lappend boxes [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
        }
      }
    }
  }
  set inside {}
  foreach box $boxes {
    lassign $box low_x low_y high_x high_y
    if {$high_x > $x_low && $low_x < $x_high && $high_y > $y_low && $low_y < $y_high} {
      lappend inside $box
    }
  }
  return $inside
}

set touched {}
foreach entry $plan {
  foreach net [lrange $entry 2 4] {
    dict set touched [$net getName] $net
  }
}
set removed_fillers {}

set added   {}
set master  [[ord::get_db] findMaster sky130_fd_sc_hd__a21o_1]
global_route -start_incremental
foreach entry $plan {
  lassign $entry bit register data clear event
  set cell   [odb::dbInst_create $block $master "patch_restart_$bit"]
  set output [odb::dbNet_create $block "patch_restart_d_$bit"]
  [$register findITerm D] disconnect
  [$register findITerm D] connect $output
  [$cell findITerm A1] connect $clear
  [$cell findITerm A2] connect $event
  [$cell findITerm B1] connect $data
  [$cell findITerm X]  connect $output
  $cell setLocation {*}[$register getLocation]
  $cell setPlacementStatus PLACED
  lappend added $cell
  foreach net [list $data $clear $event $output] {
    dict set touched [$net getName] $net
  }
}
global_connect
place_new $added $touched
puts "PATCH [llength $keep_out] met1 shapes of other nets kept out of the new cells' sites"
check_placement -verbose -report_file_name $reports/patch.placement.rpt

set farthest 0.0
foreach entry $plan cell $added {
  lassign [[lindex $entry 1] getLocation] register_x register_y
  lassign [$cell getLocation] x y
  set farthest [expr {max($farthest, (abs($x - $register_x) + abs($y - $register_y)) / double($dbu))}]
  puts [format "PATCH %-18s a21o_1 at (%.2f, %.2f), %.1f um from %s" [$cell getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {(abs($x - $register_x) + abs($y - $register_y)) / double($dbu)}] [[lindex $entry 1] getName]]
}
puts [format "PATCH %d cells added, farthest %.1f um from its register" [llength $added] $farthest]

# ============================================================================
# Timing of the new paths
# ============================================================================
# The new paths run from the event registers, beside the counters, through
# one gate. A new path under the hold margin at ff stops the stage, since the
# repair would need a delay cell ahead of a counter's D pin. Slew and load of
# the new nets are judged with the whole layout at sign-off.
set new_pins [get_pins -of_objects [get_cells patch_restart_*] -filter "direction == output"]
report_checks -path_delay min -through $new_pins -group_path_count 20 -corner fast \
  -fields {slew cap} -digits 3 > $reports/patch.hold.rpt
report_checks -path_delay max -through $new_pins -group_path_count 20 -corner slow \
  -fields {slew cap} -digits 3 > $reports/patch.setup.rpt
set hold_margin 0.05
set short 0
foreach entry $plan cell $added {
  set pin   [get_pins [$cell getName]/X]
  set slack [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  puts [format "PATCH %-18s hold %.3f ns, setup %.3f ns" [$cell getName] $slack $setup]
  if {$slack < $hold_margin} { incr short }
}
if {$short} {
  error "PATCH $short new paths under the hold margin of $hold_margin ns"
}

# ============================================================================
# Route
# ============================================================================
# Only the nets whose pins changed lose their wires. Every other net's paths
# are FIXED while the detailed router runs, since its repair otherwise moved
# 29 neighbouring nets, a clock net among them, on a trial; they are ROUTED
# again after it, and each must come back exactly as it was.
proc reroute {nets label} {
  global reports
  set block [ord::get_db_block]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "PATCH $label: [llength $nets] nets to reroute: [lsort [lmap net $nets { $net getName }]]"
  global_route -end_incremental -allow_congestion

  set frozen {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $nets} continue
    dict set frozen [$net getName] [wire_raw [$net getWire]]
    recode_wire $net FIXED
  }
  # Where the fixed wires leave the new routes no clean way, the signal nets
  # that the remaining violations name are released to the router, and it
  # runs again. Those nets are listed, since they do not come back as they
  # were. Clock nets stay fixed.
  set released {}
  for {set round 1} {1} {incr round} {
    detailed_route -output_drc $reports/$label.drc.rpt -verbose 1 -droute_end_iter 12
    set named {}
    set channel [open $reports/$label.drc.rpt]
    foreach line [split [read $channel] "\n"] {
      if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
      foreach source $sources {
        regsub {^net:} $source {} source
        if {[dict exists $frozen $source] && [[$block findNet $source] getSigType] ne "CLOCK"} {
          dict set named $source 1
        }
      }
    }
    close $channel
    if {![dict size $named] || $round > 3} break
    foreach name [dict keys $named] {
      recode_wire [$block findNet $name] ROUTED
      dict unset frozen $name
      lappend released $name
    }
    puts "PATCH $label: round $round released [dict size $named] nets that its violations name: [lsort [dict keys $named]]"
  }
  set channel [open $reports/$label.drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  if {$violations} {
    error "PATCH $label: $violations routing violations left"
  }
  set changed {}
  dict for {name raw} $frozen {
    set net [$block findNet $name]
    recode_wire $net ROUTED
    if {[wire_raw [$net getWire]] ne $raw} { lappend changed $name }
  }
  if {[llength $changed]} {
    error "PATCH $label: the router changed [llength $changed] fixed nets: [lrange $changed 0 10]"
  }
  puts "PATCH $label: [dict size $frozen] other nets kept exactly, [llength $released] released to the router: [lsort $released]"
  check_antennas -report_file $reports/$label.antenna.rpt
}
reroute [dict values $touched] patch

# ============================================================================
# Antenna diodes
# ============================================================================
# Pins over a ratio on the rerouted nets, as {net pin}
proc antenna_pins {file} {
  set found   {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {VIOLATED} $line] && $pin ne ""} {
      dict set found "$net $pin" [list $net $pin]
    }
  }
  close $channel
  return [dict values $found]
}

# Each pin over a ratio gets a diode beside it, and its net is routed again,
# up to three passes while the count falls
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes     0
set report     $reports/patch.antenna.rpt
set last_count [llength [antenna_pins $report]]
for {set pass 1} {$pass <= 3 && $last_count > 0} {incr pass} {
  set new_diodes {}
  set diode_nets {}
  global_route -start_incremental
  foreach entry [antenna_pins $report] {
    lassign $entry net_name pin_name
    set slash [string last / $pin_name]
    set inst  [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL"} {
      error "PATCH antenna pin $pin_name not found"
    }
    set net [$iterm getNet]
    if {![dict exists $touched [$net getName]]} {
      error "PATCH antenna pin $pin_name is on [$net getName], which the patch did not route"
    }
    set diode [odb::dbInst_create $block $diode_master "patch_diode_$diodes"]
    [$diode findITerm DIODE] connect $net
    lassign [$iterm getAvgXY] found x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend new_diodes $diode
    dict set diode_nets [$net getName] $net
    incr diodes
  }
  global_connect
  place_new $new_diodes $diode_nets
  foreach diode $new_diodes {
    lassign [$diode getLocation] x y
    puts [format "PATCH %s at (%.2f, %.2f) on %s" [$diode getName] [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] [[[$diode findITerm DIODE] getNet] getName]]
  }
  check_placement -verbose -report_file_name $reports/patch_diodes$pass.placement.rpt
  reroute [dict values $diode_nets] patch_diodes$pass
  set report $reports/patch_diodes$pass.antenna.rpt
  set count  [llength [antenna_pins $report]]
  puts "PATCH antenna pass $pass: $last_count pins over a ratio before, $count after"
  if {$count >= $last_count} break
  set last_count $count
}
if {$last_count > 0} {
  error "PATCH $last_count pins left over an antenna ratio"
}

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "PATCH [llength $unrouted] nets left without wires: [lrange $unrouted 0 10]"
}

global_connect
check_placement -verbose -report_file_name $reports/final.placement.rpt
puts "PATCH [llength $removed_fillers] fillers taken out, [llength [get_cells PATCH_FILL_*]] put back"

# The database is written under a temporary name, and takes its own name only
# once the routed new and rerouted nets pass the slew and load limits at ss
write_db      $build/final.odb.new
write_def     $build/final.def
write_verilog $build/final.v

# ============================================================================
# Routed check
# ============================================================================
# The extraction drops the router's patches from the session's database, so
# it comes after the database is written
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $build/check.slow.spef
read_spef -corner slow $build/check.slow.spef
report_check_types -max_slew -max_capacitance -violators > $reports/final.electrical.rpt
set channel [open $reports/final.electrical.rpt]
set violators [regexp -all -line {VIOLATED} [read $channel]]
close $channel
foreach cell [get_cells patch_restart_*] {
  set pin [get_pins [get_full_name $cell]/X]
  puts [format "PATCH %-18s setup %.3f ns at ss, routed" [get_full_name $cell] [get_property $pin slack_max]]
}
if {$violators} {
  error "PATCH $violators slew or load violations on the routed patch, see $reports/final.electrical.rpt"
}
puts "PATCH no slew or load violation at ss on the routed patch"
file rename -force $build/final.odb.new $build/final.odb
