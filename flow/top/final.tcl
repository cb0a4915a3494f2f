# ============================================================================
# final.tcl  Top fillers and final database
# ============================================================================

source [file join [file dirname [info script]] views.tcl]
read_timing_views slow
read_db $::env(TOP_BUILD)/eco2.odb
source $platform/setRC.tcl
set_routing_layers -signal met1-met5 -clock met3-met5
set reports $::env(TOP_BUILD)/reports

# The routed repair is the stage before (eco.tcl, twice), and this one changes no
# net. Timing is read flat on the final parasitics, by make signoff-timing.
check_antennas -report_file $reports/final.antenna.rpt

# Cells that drive nothing
# Fillers, taps, decaps and diodes have no signal output, so they never
# count. A tie cell counts only when neither of its outputs has a load. The
# tree builder's dummy loads (clkload) are passed while none of their outputs
# is connected, since they stand at its leaves only to even out their load.
set unloaded {}
foreach inst [[ord::get_db_block] getInsts] {
  set outputs   0
  set connected 0
  set loaded    0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    incr connected
    if {[llength [$net getBTerms]]} { set loaded 1 }
    foreach load [$net getITerms] {
      if {$load ne $iterm && [$load isInputSignal]} { set loaded 1 }
    }
  }
  if {[string match clkload* [$inst getName]] && !$connected} continue
  if {$outputs && !$loaded} {
    lappend unloaded [$inst getName]
  }
}
if {[llength $unloaded]} {
  error "FINAL [llength $unloaded] cells drive no load: [join [lrange [lsort $unloaded] 0 19] { }]"
}
puts "FINAL every cell with an output drives a load"

# Nets that the routed repair emptied
set emptied 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "FINAL $emptied empty nets taken out"

# ============================================================================
# Fill
# ============================================================================
# Filler cells carry no metal but the rails, so they go in after the route
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db      $::env(TOP_BUILD)/final.odb
write_def     $::env(TOP_BUILD)/final.def
write_verilog $::env(TOP_BUILD)/final.v
