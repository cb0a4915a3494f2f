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
