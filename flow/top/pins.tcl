# ============================================================================
# pins.tcl  Top-level pins by interface and edge
# ============================================================================

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set dbu [[ord::get_db_block] getDefUnits]
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                   [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  error "no macro matches $pattern"
}

proc span {low high} {
  return [format "%.2f-%.2f" $low $high]
}

lassign [macro_box u_lane0]  - spine_high - -
lassign [macro_box u_lane2]  lane2_low - lane2_high spine_low
lassign [macro_box u_lane3]  lane3_low - - -
lassign [macro_box u_cal2*]  - cal2_bottom cal2_east -
lassign [macro_box u_ring0*] ring0_low - ring0_high -

# Clusters west across the spine
set_io_pin_constraint -region left:[span [expr {$spine_low + 10}] [expr {$spine_high - 10}]] \
  -pin_names [get_ports {clu*}]

# Vertices north, above the ring SRAM that takes the even words
set_io_pin_constraint -region top:[span $ring0_low $ring0_high] \
  -pin_names [get_ports {vtx_*}]

# AHB, its clock and reset, and the bridge's own scan chain south, in the gap
# beside the southwest SRAM. With chain 31 at the channel mouth, its last
# register stood there, 700 um from the bridge, and its data net ran under
# u_lane2 and shorted to a stripe over the lane (top route 8).
set_io_pin_constraint -region bottom:[span [expr {$cal2_east + 2}] [expr {$lane2_low - 2}]] \
  -pin_names [get_ports {ahb_* hclk hresetn scan_in[31] scan_out[31]}]

# Core reset and test east across the spine with the candidates. From the
# mouth of the channel between the south lanes (top route 9), their nets ran
# 700 um and more to the lanes' pins on the spine, some along the strip under
# the lanes on met1, and 62 of the 161 slew violations at ss were on them or
# on their port buffers' nets.
set core_scan [get_ports {scan_in* scan_out*} -filter "name != scan_in\[31\] && name != scan_out\[31\]"]
set_io_pin_constraint -region right:[span [expr {$spine_low + 10}] [expr {$spine_high - 10}]] \
  -pin_names [concat [get_ports {cand_* rst_core_n test_mode scan_en}] $core_scan]

# Core clock at the southwest corner, below the southwest SRAM
place_pin -pin_name clk_core -layer met3 -location [list 0 [expr {$cal2_bottom / 2}]] \
  -pin_size {1.0 0.3} -force_to_die_boundary

place_pins -hor_layers met3 -ver_layers met2 -min_distance 1 -min_distance_in_tracks
