# ============================================================================
# report_final.tcl  Routed top timing at one corner and mode
# ============================================================================

# One corner a session on extracted parasitics, as sign-off reads the layout
source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] clock.tcl]
set corner $::env(TOP_CORNER)
read_timing_views $corner
read_db $::env(TOP_BUILD)/final.odb
set ::clock_tree_built 1

# The timer sees extracted parasitics only through a SPEF. It is read before
# the SDC, because the SDC picks the port budgets' reference register from
# the clock arrivals it sees. With the SDC first, the tree was measured
# without wires, and the register picked arrived 0.14 ns after the mean at ss
# on top route 14. The SPEF is read again after the SDC, since a load set
# after the SPEF is timed wrongly until then.
set spef $::env(TOP_BUILD)/final.$corner.spef
read_spef $spef
read_sdc $::env(TOP_SDC)
read_spef $spef
set_propagated_clock [all_clocks]

set mode [lindex [split [file tail $::env(TOP_SDC)] .] 1]
set name final.$mode.$corner
set scene [sta::find_scene $corner]
puts [format "TIMING %-18s %-5s wns %8.3f ns  tns %10.3f ns  hold %8.3f ns" $name $corner \
  [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
set reports $::env(TOP_BUILD)/reports
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout slew cap} -digits 3 > $reports/$name.setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {fanout slew cap} -digits 3 > $reports/$name.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.electrical.rpt

set lane_insertion [read_lane_insertion $::env(TOP_LANE_CLOCK)]
report_insertion clk_core $reports/$name.clk_core.txt

# ============================================================================
# Nets into gate and SRAM clock pins
# ============================================================================
# The router gives a clock net that drives a latch or SRAM clock pin the
# signal layers, so each such net's routed length is listed by layer
if {$mode eq "func" && $corner eq "slow"} {
  set pin_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {!([string match *sdlclkp* $master] && $pin eq "CLK")
          && !([string match sky130_sram_* $master] && [regexp {^clk[01]$} $pin])} continue
      if {[$iterm getNet] ne "NULL"} {
        dict set pin_nets [[$iterm getNet] getName] 1
      }
    }
  }
  set table $reports/final.clock_pin_nets.csv
  report_wire_length -net [dict keys $pin_nets] -detailed_route -verbose -file $table
  set longest {0 ""}
  set lowest  {0 ""}
  set channel [open $table]
  gets $channel
  while {[gets $channel line] >= 0} {
    if {[llength $line] < 11} {
      error "unparsed line in $table: $line"
    }
    lassign $line tool net total pins vias li1 met1 met2
    if {$total > [lindex $longest 0]} { set longest [list $total $net] }
    if {$met1 + $met2 > [lindex $lowest 0]} { set lowest [list [expr {$met1 + $met2}] $net] }
  }
  close $channel
  puts [format "CLOCK gate and SRAM pin nets %d  longest %.0f um (%s)  most on met1 and met2 %.0f um (%s)" \
    [dict size $pin_nets] {*}$longest {*}$lowest]
}
