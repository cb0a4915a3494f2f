# ============================================================================
# eco.tcl  Top routed database: names, and the routed timing for the record
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] constrain.tcl]
read_timing_views {slow fast}
read_db $::env(TOP_BUILD)/route.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set reports $::env(TOP_BUILD)/reports

# The routed top's timing and electrical misses on each corner's extracted
# parasitics, for the record
read_spef -corner slow $::env(TOP_BUILD)/route.slow.spef
read_spef -corner fast $::env(TOP_BUILD)/route.fast.spef
constrain_top
report_top_timing eco
report_check_types -max_slew -max_capacitance -violators > $reports/eco.electrical.rpt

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

# No repair is made here. Two repairs on the routed top were tried and both
# made it worse:
# * top final 1: repair at both corners, the legalizer free to move cells by
#   up to 1.5 mm, and 717 nets rerouted. The detailed router came down to
#   about 250 violations in 30 passes and stopped there; setup fell from
#   -2.16 to -16.65 ns.
# * top route 4: repair_design and repair_timing on the extracted
#   parasitics (slew, capacitance and the AHB decode's -0.60 ns), with every
#   unresized cell held in place and 489 nets rerouted. It met setup on the
#   estimates (+0.028 ns), but the legalizer put new buffers up to 730 um
#   from their nets beside the crowded AHB bridge (a clkbuf_1 driving
#   1.22 pF), the flat setup fell to -20.71 ns, and three nets in that corner
#   were left with 17 shorts over u_lane2.
# The misses of the routed top stay open with their figures.

# insert_buffer numbers its cells and nets from one counter, so a net of the
# far-sink buffers could take the name of another such buffer (net and cell
# clk_far17468). Verilog holds nets and cells in one namespace, and flat
# timing then found no parasitics for up to 90 such nets. Those nets are
# renamed.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "ECO $renamed nets renamed apart from cells"
write_db $::env(TOP_BUILD)/eco.odb
