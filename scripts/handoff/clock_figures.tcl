# ============================================================================
# clock_figures.tcl  Clock arrivals in dpf_top at one corner
# ============================================================================

set reading $::env(INTEGRATION_READING)
set corner  $::env(INTEGRATION_CORNER)
set rows    [list "reading $reading $corner"]

proc input {name path} {
  global rows
  if {![file exists $path] || [file size $path] == 0} {
    error "clock_figures: missing or empty $name $path"
  }
  lappend rows "input $name [file normalize $path]"
  return $path
}

# ============================================================================
# Design
# ============================================================================
# The lanes are read either as their Liberty views, as the hand-off SDC and
# sign-off read them, or as their netlists with every copy's parasitics
read_liberty [input cell_lib $::env(INTEGRATION_CELL_LIB)]
foreach lib $::env(INTEGRATION_SRAM_LIBS) {
  read_liberty [input sram_lib $lib]
}
if {$reading eq "lanes"} {
  read_liberty [input lane_lib $::env(INTEGRATION_LANE_LIB)]
} elseif {$reading eq "flat"} {
  read_verilog [input lane_netlist $::env(INTEGRATION_LANE_NETLIST)]
} else {
  error "clock_figures: unknown reading $reading"
}
read_verilog [input top_netlist $::env(INTEGRATION_TOP_NETLIST)]
link_design dpf_top

set lanes [lsort -dictionary [lmap lane [get_cells -filter "ref_name == dpf_lane" *] { get_full_name $lane }]]
if {[llength $lanes] != 4} {
  error "clock_figures: [llength $lanes] dpf_lane instances in $::env(INTEGRATION_TOP_NETLIST)"
}

# The SDC goes first, since a load set after the SPEF is timed wrongly until
# the SPEF is read again
set sdc [input sdc $::env(INTEGRATION_SDC)]
read_sdc $sdc
read_spef [input top_spef $::env(INTEGRATION_TOP_SPEF)]
if {$reading eq "flat"} {
  set lane_spef [input lane_spef $::env(INTEGRATION_LANE_SPEF)]
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
}

sta::worst_slack_cmd max
sta::worst_slack_cmd min

proc figure {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e20} {
    error "clock_figures: no $property at [get_full_name $pin]"
  }
  return $value
}

# ============================================================================
# Reference registers and lane clock pins
# ============================================================================
# Late arrival with the SDC's derates and driving cell, and the rising slew
# at each lane's clock pin
if {$reading eq "lanes"} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set references {}
  foreach {- clock pin} [regexp -all -inline -- {-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin 1
  }
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    if {![dict exists $references $clock] || [dict size [dict get $references $clock]] != 1} {
      error "clock_figures: $clock needs exactly one reference pin in $sdc"
    }
    set name [lindex [dict keys [dict get $references $clock]] 0]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      error "clock_figures: reference pin $name of $clock not in the netlist"
    }
    lappend rows [format "reference %s %.4f %s" $clock [figure $pin arrival_max_rise] $name]
  }
  foreach lane $lanes {
    set pin [get_pins $lane/clk_core]
    lappend rows [format "lane %s %.4f %.4f" $lane [figure $pin arrival_max_rise] [figure $pin slew_max_rise]]
  }
}

# ============================================================================
# Earliest and latest sink
# ============================================================================
# Rising edge at every register and SRAM clock pin, lanes included, without
# derates, as the models' clock-tree paths are written
if {$reading eq "flat"} {
  unset_timing_derate
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set sinks [all_registers -clock_pins -edge_triggered -clock $clock]
    if {![llength $sinks]} {
      error "clock_figures: no sink of $clock"
    }
    set early {}
    set late  {}
    foreach pin $sinks {
      set low  [figure $pin arrival_min_rise]
      set high [figure $pin arrival_max_rise]
      if {$early eq "" || $low < [lindex $early 0]} {
        set early [list $low [get_full_name $pin]]
      }
      if {$late eq "" || $high > [lindex $late 0]} {
        set late [list $high [get_full_name $pin]]
      }
    }
    lappend rows [format "sinks %s %d" $clock [llength $sinks]]
    lappend rows [format "sink %s min %.4f %s" $clock {*}$early]
    lappend rows [format "sink %s max %.4f %s" $clock {*}$late]
  }
}

# The last line marks a complete session
lappend rows "end $reading $corner"
set channel [open $::env(INTEGRATION_ROWS) w]
puts $channel [join $rows "\n"]
close $channel
puts "clock_figures $reading $corner: [expr {[llength $rows] - 2}] rows"
