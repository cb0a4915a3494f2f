# ============================================================================
# place.tcl  Timing-driven placement of the top's own cells
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
read_timing_views slow
read_db $::env(TOP_BUILD)/pdn.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]

# ============================================================================
# Global placement
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Pins are placed again once the cells behind them have settled
global_placement -skip_io -density 0.6
source [file join [file dirname [info script]] pins.tcl]
global_placement -timing_driven -density 0.6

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
# spine goes to the gap at its own height.
set lane2_box [[$block findInst u_lane2] getBBox]
set bridge_moved 0
foreach inst [$block getInsts] {
  if {![string match u_ahb_bridge.* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  if {$x + $width > [$lane2_box xMin] && $y < [$lane2_box yMax]} {
    $inst setLocation [expr {[$lane2_box xMin] - 20 * $dbu - $width}] $y
    incr bridge_moved
  }
}
puts "place: $bridge_moved AHB bridge cells moved into the southwest gap"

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
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![regexp {^(addr[01]|wmask0)\[} $pin_name] || $net eq "NULL"} {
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
    set step 0
    foreach master_name $chain {
      set master [$db findMaster $master_name]
      set stage  [odb::dbInst_create $block $master "sram_drive_${driven}_$step"]
      set output [odb::dbNet_create $block "sram_drive_${driven}_${step}_out"]
      foreach stage_pin [$stage getITerms] {
        if {[$stage_pin isInputSignal]} {
          $stage_pin connect $input
        } elseif {[$stage_pin isOutputSignal]} {
          $stage_pin connect $output
        }
      }
      $stage setLocation {*}[beside_pin $inst $iterm $master $step]
      $stage setPlacementStatus PLACED
      if {$step > 0} {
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

set moved 0
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [outside_pin $inst $iterm] x y
    foreach load [$net getITerms] {
      set register [$load getInst]
      if {[$load isInputSignal] && [[$register getMaster] isSequential]} {
        $register setLocation $x $y
        incr moved
      }
    }
  }
}
puts "sram pins: $moved capture registers moved beside their outputs"

# ============================================================================
# Electrical repair
# ============================================================================
estimate_parasitics -placement
buffer_ports -inputs -outputs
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
detailed_placement -max_displacement {1500 1000}
optimize_mirroring
check_placement -verbose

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
