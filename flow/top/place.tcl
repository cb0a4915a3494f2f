# ============================================================================
# place.tcl  Timing-driven placement of the top's own cells
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] legalize.tcl]
read_timing_views slow
read_db $::env(TOP_BUILD)/pdn.odb
set known [instance_locations]
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]

# ============================================================================
# Global placement
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The east lanes' spine edges carry each lane's vertex pin field (384 pins
# over 313 um) beside its input and output pins, below the east broadcast
# registers. Placed freely, the sorter's logic and u_lane3's cluster
# receiver took 42% of the first 170 um above u_lane3, and the global route
# overflowed there and over u_lane3, where the pin field's nets met the
# sorter's and the cluster wires from the west edge (top trial 4: 879 at the
# first route, 632 left after the stage's repair). While the global placer
# runs, a strip 100 um deep along each east lane's spine edge takes at most
# 30% cells; the strips go before the legalizer and the repairs.
set spine_strip 100.0
foreach name {u_lane1 u_lane3} {
  set box [[$block findInst $name] getBBox]
  set x_low  [expr {[$box xMin] / double($dbu)}]
  set x_high [expr {[$box xMax] / double($dbu)}]
  if {$name eq "u_lane3"} {
    set y_low [expr {[$box yMax] / double($dbu)}]
    set y_high [expr {$y_low + $spine_strip}]
  } else {
    set y_high [expr {[$box yMin] / double($dbu)}]
    set y_low [expr {$y_high - $spine_strip}]
  }
  create_blockage -region [list $x_low $y_low $x_high $y_high] -max_density 30
  puts [format "place: strip of at most 30%% cells over %.1f %.1f %.1f %.1f along %s" $x_low $y_low $x_high $y_high $name]
}
set strips {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    lappend strips $blockage
  }
}
if {[llength $strips] != 2} {
  error "place: [llength $strips] density strips, not 2"
}

# Pins are placed again once the cells behind them have settled
global_placement -skip_io -density 0.6
source [file join [file dirname [info script]] pins.tcl]
global_placement -timing_driven -density 0.6
foreach blockage $strips {
  odb::dbBlockage_destroy $blockage
}

# The timing-driven placer keeps the buffers of its own repair, where it had
# them. Cells moved below leave such buffers behind: on top route 14 the
# bridge register of ahb_hrdata[1], 20 um from its pin, drove a chain along
# the south edge to x 1,980 um and back, and buffers between the SRAMs' read
# data pins and their capture registers kept those registers from moving.
# Every placer buffer on a moved cell's nets goes, and the repair below
# buffers those nets again from the final places.
set placer_made [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $known [$inst getName]]} {
    dict set placer_made [$inst getName] 1
  }
}

proc placer_buffers {iterm} {
  global placer_made
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET}} {
    return $found
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {$other eq $iterm || ![dict exists $placer_made [$inst getName]]} continue
    lappend found [$inst getName]
    foreach next [$inst getITerms] {
      if {$next ne $other && [$next getSigType] ni {POWER GROUND}} {
        lappend found {*}[placer_buffers $next]
      }
    }
  }
  return $found
}

proc remove_placer_buffers {iterms label} {
  set names {}
  foreach iterm $iterms {
    lappend names {*}[placer_buffers $iterm]
  }
  set names [lsort -unique $names]
  puts "place: [llength $names] buffers of the placer's repair taken out, $label"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# The core reset synchronizer goes to the channel's north mouth, where its
# output fans out over the spine. Placed beside the reset pin at the south
# mouth, its flops had a clock leaf of their own 700 um from the tree, 1.9 ns
# after the other registers on the placement trial.
set mouth_x [expr {([[[$block findInst u_lane2] getBBox] xMax] + [[[$block findInst u_lane3] getBBox] xMin]) / 2}]
set mouth_y [expr {[[[$block findInst u_lane2] getBBox] yMax] + 10 * $dbu}]
foreach inst [$block getInsts] {
  if {[string match u_core_reset_sync.* [$inst getName]]} {
    $inst setLocation $mouth_x $mouth_y
  }
}

# The AHB bridge stays in the southwest gap with its pins and its clock. Its
# registers lie between the AHB pins on the south edge and the configuration
# block on the spine, so the placer left some over u_lane2's footprint, and
# the legalizer took those to the nearest free rows: ten at the mouth of the
# channel east of u_lane2 and seven beyond u_lane3 on top route 9, up to
# 1.6 mm from the hclk pin (hclk port skew 3.02 ns, through a far-sink
# buffer). Every bridge cell east of u_lane2's west edge and south of the
# spine goes to the gap at its own height, and so does every gate there that
# shares a net with a bridge register: the read data multiplexer stood over
# u_lane3 with its registers, and left there, its legal places at the
# channel's south end sent its nets along the strip under u_lane2.
set lane2_box [[$block findInst u_lane2] getBBox]
proc over_south_lanes {inst} {
  global lane2_box
  lassign [$inst getLocation] x y
  return [expr {$x + [[$inst getMaster] getWidth] > [$lane2_box xMin] && $y < [$lane2_box yMax]}]
}
set bridge_cells [dict create]
set frontier {}
foreach inst [$block getInsts] {
  if {[string match u_ahb_bridge.* [$inst getName]]} {
    dict set bridge_cells [$inst getName] 1
    lappend frontier $inst
  }
}
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [signal_iterms $inst] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 16} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {![dict exists $bridge_cells [$cell getName]] && [[$cell getMaster] isCore] && [over_south_lanes $cell]} {
          dict set bridge_cells [$cell getName] 1
          lappend next $cell
        }
      }
    }
  }
  set frontier $next
}
set bridge_moved 0
set bridge_iterms {}
foreach name [dict keys $bridge_cells] {
  set inst [$block findInst $name]
  if {![[$inst getMaster] isCore] || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  if {[over_south_lanes $inst]} {
    $inst setLocation [expr {[$lane2_box xMin] - 20 * $dbu - $width}] $y
    lappend bridge_iterms {*}[signal_iterms $inst]
    incr bridge_moved
  }
}
puts "place: $bridge_moved AHB bridge cells moved into the southwest gap"
remove_placer_buffers $bridge_iterms "AHB bridge"

# ============================================================================
# Scan chains
# ============================================================================
# Chains 24 to 30 take the clk_core flops and chain 31 the hclk flops, each
# south to north through its stripe. Chains 0 to 23 pass through the lanes.
set scan_chains {clk_core {24 25 26 27 28 29 30} hclk {31}}
set scan_band   20.0
set scan_fold   0
set scan_report $::env(TOP_BUILD)/scan_chains.txt
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# ============================================================================
# SRAM pin drivers
# ============================================================================
# The SRAM views limit address and mask pins to 0.04 ns. At the slow corner
# only a strong inverter a few microns from the pin, fed with a sharp edge,
# meets that, so each such pin gets a buffer, an inverter and a clkinv_16.
# The clkinv_16 stands in the first free spot outside the halo, opposite its
# pin, and the two cells ahead of it behind it. Left at one spot for the
# legalizer to sort out, a chain ended up to 23 um from its pin and 47 pins
# broke the limit on routed wires. The two inverters are kept from repair,
# while the buffer may still be resized or buffered ahead of. Pins tied to a
# constant are left alone.
set db     [ord::get_db]
set chain  {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__clkinv_16}
set halo   5.0

# Each write data pin gets a buffer beside it as well, where a chain's last
# stage would stand. Its net into the pin then stays a few microns long, and
# the long net from the configuration block ends on a cell, which a diode can
# protect. On top route 14 two met4 runs into calibration data pins broke
# the antenna ratio, and a ring SRAM's read data pin saw 31 fF.
set data_buffer {sky130_fd_sc_hd__buf_4}

# Lower left corner for a stage of a chain: along the pin's normal, the last
# stage nearest the macro. On a vertical edge the stages follow each other in
# the pin's row, on a horizontal edge in the rows beyond the halo.
proc beside_pin {inst iterm master stage} {
  global dbu halo
  set box   [$inst getBBox]
  set pin   [$iterm getBBox]
  set width [$master getWidth]
  set row   [expr {round(2.72 * $dbu)}]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set clear [expr {round(($halo + 0.5) * $dbu)}]
  set behind [expr {round((2 - $stage) * 12.0 * $dbu)}]
  set rows   [expr {(2 - $stage) * $row}]
  if {[$pin xMin] == [$box xMin]} {
    return [list [expr {[$box xMin] - $clear - $behind - $width}] [expr {$y - $row / 2}]]
  } elseif {[$pin xMax] == [$box xMax]} {
    return [list [expr {[$box xMax] + $clear + $behind}] [expr {$y - $row / 2}]]
  } elseif {[$pin yMin] == [$box yMin]} {
    return [list [expr {$x - $width / 2}] [expr {[$box yMin] - $clear - $rows - $row}]]
  } else {
    return [list [expr {$x - $width / 2}] [expr {[$box yMax] + $clear + $rows}]]
  }
}

set driven 0
set kept {}
set chain_heads [dict create]
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[regexp {^(addr[01]|wmask0)\[} $pin_name]} {
      set stages [list 0 $chain]
      set prefix sram_drive
    } elseif {[regexp {^din0\[} $pin_name]} {
      set stages [list 2 $data_buffer]
      set prefix sram_data
    } else {
      continue
    }
    if {$net eq "NULL"} {
      continue
    }
    set constant 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[$driver getInst] getMaster] == [$db findMaster sky130_fd_sc_hd__conb_1]} {
        set constant 1
      }
    }
    if {$constant} {
      continue
    }

    $iterm disconnect
    set input $net
    lassign $stages step masters
    set first 1
    foreach master_name $masters {
      set master [$db findMaster $master_name]
      set stage  [odb::dbInst_create $block $master "${prefix}_${driven}_$step"]
      set output [odb::dbNet_create $block "${prefix}_${driven}_${step}_out"]
      foreach stage_pin [$stage getITerms] {
        if {[$stage_pin isInputSignal]} {
          $stage_pin connect $input
        } elseif {[$stage_pin isOutputSignal]} {
          $stage_pin connect $output
        }
      }
      $stage setLocation {*}[beside_pin $inst $iterm $master $step]
      $stage setPlacementStatus PLACED
      if {$first} {
        dict set chain_heads [$stage getName] [list $inst $pin_name]
        set first 0
      }
      if {$step > 0 && $prefix eq "sram_drive"} {
        lappend kept [$stage getName]
      }
      set input $output
      incr step
    }
    $iterm connect $input
    incr driven
  }
}
puts "sram pins: $driven driver chains"

# ============================================================================
# Calibration SRAM port 0 taps
# ============================================================================
# Each configuration net goes to the same port 0 pin of all four calibration
# SRAMs, and those pins face the west margin or the gap east of the SRAM,
# far from the spine. The repair buffered such a net along its Steiner tree,
# straight across the lanes, and the legalizer took the buffers up to 400 um
# to the channel's ends or along the strips under the lanes. Each SRAM's
# share of such a net gets a buffer of its own at the spine end of the
# column that its pins face, so that the net runs along the spine and each
# branch down its column, where there are rows. The registers that drive
# the nets go to the middle of their taps.
set core_box [$block getCoreArea]
proc tap_point {sram} {
  global dbu core_box block
  set box [$sram getBBox]
  set centre_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  if {[$box xMin] < $centre_x} {
    set x [expr {([$core_box xMin] + [$box xMin]) / 2}]
  } else {
    set x [expr {[$box xMax] + 25 * $dbu}]
  }
  set spine_y [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
  if {[$box yMin] > $spine_y} {
    set y [expr {[$box yMin] - 8 * $dbu}]
  } else {
    set y [expr {[$box yMax] + 8 * $dbu}]
  }
  return [list $x $y]
}

set port0_loads {}
dict for {head entry} $chain_heads {
  lassign $entry sram pin_name
  if {[string match u_cal* [$sram getName]] && [regexp {^(addr0|din0)\[} $pin_name]} {
    lappend port0_loads [list $sram [[$block findInst $head] findITerm A]]
  }
}
foreach sram [$block getInsts] {
  if {![string match u_cal*.u_macro [$sram getName]]} continue
  foreach pin_name {csb0 web0} {
    set iterm [$sram findITerm $pin_name]
    if {[$iterm getNet] ne "NULL"} {
      lappend port0_loads [list $sram $iterm]
    }
  }
}
remove_placer_buffers [lmap load $port0_loads {lindex $load 1}] "calibration port 0"

set shares [dict create]
foreach load $port0_loads {
  lassign $load sram iterm
  dict lappend shares [[$iterm getNet] getName] [list $sram "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set taps 0
set tap_drivers {}
dict for {net_name loads} $shares {
  set by_sram [dict create]
  foreach load $loads {
    dict lappend by_sram [lindex $load 0] [lindex $load 1]
  }
  set points {}
  dict for {sram pins} $by_sram {
    lassign [tap_point $sram] x y
    lappend points [list $x $y]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -buffer_name sram_tap -net_name sram_tap_net \
      -load_pins [get_pins $pins] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr taps
  }
  set driver [[$block findNet $net_name] getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential] && [llength $points] > 1} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    [$driver getInst] setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
    lappend tap_drivers {*}[signal_iterms [$driver getInst]]
  }
}
puts "sram pins: $taps port 0 taps on [dict size $shares] nets"
remove_placer_buffers $tap_drivers "tap drivers"

# Supplies first: a dont_touch cell is skipped by global_connect
global_connect
set_dont_touch [get_cells $kept]

# Read data is captured half a cycle after the macro's falling edge, so every
# register loaded from an SRAM output is moved beside that output
proc outside_pin {inst iterm} {
  global dbu
  set offset [expr {round(8.0 * $dbu)}]
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin xMin] == [$box xMin]} {
    set x [expr {[$box xMin] - $offset}]
  } elseif {[$pin xMax] == [$box xMax]} {
    set x [expr {[$box xMax] + $offset}]
  } elseif {[$pin yMin] == [$box yMin]} {
    set y [expr {[$box yMin] - $offset}]
  } else {
    set y [expr {[$box yMax] + $offset}]
  }
  return [list $x $y]
}

set read_iterms {}
foreach inst [$block getInsts] {
  if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend read_iterms $iterm
      }
    }
  }
}
remove_placer_buffers $read_iterms "SRAM read data"

set moved 0
set capture_iterms {}
foreach iterm $read_iterms {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [outside_pin [$iterm getInst] $iterm] x y
  foreach load [$net getITerms] {
    set register [$load getInst]
    if {[$load isInputSignal] && [[$register getMaster] isSequential]} {
      $register setLocation $x $y
      lappend capture_iterms {*}[signal_iterms $register]
      incr moved
    }
  }
}
puts "sram pins: $moved capture registers moved beside their outputs"
remove_placer_buffers $capture_iterms "capture registers"

# The placer left cells over the lanes' footprints and in the strips beside
# them, up to 335 um from the nearest row: AHB bridge gates over u_lane3,
# whose legal places at the channel's south end then drove nets along the
# strip under u_lane2. Gates far from their pins go to the median of those
# pins, and every cell is made legal before the repair, so that it buffers
# each net from where its cells will stand.
puts "place: [move_strays 150] stray gates moved"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set before [instance_locations]
detailed_placement -max_displacement {1500 1000}
report_displacement placer $before $known 50

# ============================================================================
# Electrical repair
# ============================================================================
estimate_parasitics -placement
# Without a cell named, buffer_ports took the smallest buffer in area, a
# clkdlybuf4s15_1 delay cell
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
# buffer_ports skips inputs under case analysis, and on top route 9 the
# scan_en pin still drove bridge registers and repair buffers directly, at
# 2.03 ns of slew. scan_en and test_mode get an input buffer at their pin
# here, and repair_design then builds the tree behind it.
foreach port {scan_en test_mode} {
  set bterm [$block findBTerm $port]
  set box   [$bterm getBBox]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set core  [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 10 * $dbu), [$core xMax] - 10 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 10 * $dbu), [$core yMax] - 10 * $dbu)}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -buffer_name ${port}_input -net_name ${port}_input \
    -load_pins $loads -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
# A driver every 400 um on long nets (repair_design -max_wire_length) put
# about a hundred buffers in the gaps that the AHB and SRAM nets climb, and the
# global route did not converge (top route 7). Long nets are left to the
# routed repair of the ECO stage.
repair_design
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# ============================================================================
# Legalization
# ============================================================================
# A tie cell beside some cells breaks npc.2, so tie cells keep one site free
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Repair can leave a buffer deep inside a lane's footprint, a few hundred
# microns from the nearest free row
# No mirroring pass here. The tree stage's legalization sets every cell back
# to its row's orientation, and a tie between two nets of equal length made
# the pass's flips differ between identical builds.
set before [instance_locations]
detailed_placement -max_displacement {1500 1000}
check_placement -verbose
report_displacement place $before $known 50

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3

# Slew at every SRAM address and mask pin, against the views' 0.04 ns limit
set worst_slew 0.0
set over 0
foreach pin [get_pins -hierarchical {*/addr0[*] */addr1[*] */wmask0[*]}] {
  if {![string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set slew [get_property $pin slew_max]
  set worst_slew [expr {max($worst_slew, $slew)}]
  if {$slew > 0.04} {
    incr over
  }
}
puts "sram pins: worst slew [format %.3f $worst_slew] ns, $over pins over 0.04 ns"

# Every cell supply pin, repair buffers included, on the grid
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
puts "supply: $open_supplies cell supply pins unconnected"
if {$open_supplies > 0} {
  error "cell supply pins left unconnected"
}

write_db $::env(TOP_BUILD)/place.odb
