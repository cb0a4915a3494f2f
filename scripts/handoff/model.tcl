# ============================================================================
# model.tcl  Liberty timing model of dpf_top at one corner
# ============================================================================

set corner  $::env(HANDOFF_CORNER)
set library dpf_top_$corner
set file    $::env(HANDOFF_OUT)/$library.lib
set voltage [dict get {slow 1.60 typical 1.80 fast 1.95} $corner]

# ============================================================================
# Flat design
# ============================================================================
# The lanes are linked to the lane's netlist and parasitics, as flat timing
# reads them, so that their own clock trees are in every arc. The lane's
# Liberty view takes an ideal edge at its clock pin, where the top delivers
# about 0.55 ns of slew at ss, and a model over the views missed flat timing
# by up to 0.27 ns on the scan chains through the lanes.
read_liberty $::env(HANDOFF_CELL_LIB)
foreach lib $::env(HANDOFF_SRAM_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_LANE_NETLIST)
read_verilog $::env(HANDOFF_TOP_NETLIST)
link_design dpf_top

# The SDC goes first, since a load set after the SPEF is timed wrongly until
# the SPEF is read again. Its driving cell is left out, because the model
# would count it into every arc.
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_TOP_SPEF)
set lanes [get_cells -filter "ref_name == dpf_lane" *]
if {[llength $lanes] != 4} {
  error "model: [llength $lanes] lane instances in dpf_top, 4 expected"
}
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(HANDOFF_LANE_SPEF)
}

# Drivers without parasitics must drive nothing (dummy clock loads, unused
# sums, tie cells), or the arcs would be timed without their wires
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [lrange [split [string trim $annotation] "\n"] 1 end] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} continue
  incr unannotated
  # A pin without a net gives the null object
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    error "model: [get_full_name $pin] drives loads without parasitics"
  }
}
puts "model $corner: $unannotated drivers without parasitics, none with a load"

write_timing_model -library_name $library -cell_name dpf_top $file

set channel [open $file]
set text [read $channel]
close $channel

# ============================================================================
# Clock-tree paths
# ============================================================================
# The writer takes each clock's earliest and latest register, lanes included.
# Each figure is held to the latency report, which times without derates as
# the writer does.
unset_timing_derate

# Latency report of one clock, as {source end side} -> {sink latency} in ns
proc clock_latencies {clock} {
  # The body runs in another frame, so the clock goes in by value
  with_output_to_variable report [list report_clock_latency -clocks $clock -digits 5]
  set figures {}
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> source end]} {
      set sinks {}
    } elseif {[regexp {^(-?[\d.]+) +network latency (\S+)$} $line -> network sink]} {
      lappend sinks $sink
    } elseif {[regexp {^(-?[\d.]+) +(-?[\d.]+) latency$} $line -> early late]} {
      if {[llength $sinks] != 2} {
        error "model: no early and late sink of $clock $source -> $end in the latency report"
      }
      dict set figures [list $source $end min] [list [lindex $sinks 0] $early]
      dict set figures [list $source $end max] [list [lindex $sinks 1] $late]
    }
  }
  return $figures
}

set opposite {rise fall fall rise}
set groups {}
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  set figures [clock_latencies $clock]
  set start [string first "pin(\"$port\") \{" $text]
  if {$start < 0} {
    error "model: no pin $port in $file"
  }
  if {![regexp -indices -start [expr {$start + 1}] {\n\s*(pin|bus)\(} $text next]} {
    set next [list [string length $text]]
  }
  set end [lindex $next 0]
  foreach side {min max} {
    foreach sense {positive_unate negative_unate} {
      foreach edge {rise fall} {
        set group [format {timing_sense : %s;\s*timing_type : %s_clock_tree_path;\s*(?:cell_rise\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*)?cell_%s\(scalar\) \{\s*values\("([^"]*)"\)} \
          $sense $side $edge]
        if {![regexp -indices -start $start $group $text whole value] || [lindex $value 0] > $end} continue
        set source [expr {$sense eq "positive_unate" ? $edge : [dict get $opposite $edge]}]
        set key [list $source $edge $side]
        if {![dict exists $figures $key]} {
          error "model: $port $side clock-tree path $source -> $edge missing from the latency report"
        }
        lassign [dict get $figures $key] sink latency
        set written [string range $text {*}$value]
        if {abs($written - $latency) > 1e-4} {
          error "model: $port $side $edge clock-tree path written as $written ns, reported at $latency ns on $sink"
        }
        dict set groups [lindex $whole 0] 1
        puts [format "model %s: %s %s_clock_tree_path %s %s ns at %s" $corner $port $side $edge $written $sink]
      }
    }
  }
}
set count [regexp -all {timing_type : \w+_clock_tree_path;} $text]
if {[dict size $groups] != $count || $count == 0} {
  error "model: [dict size $groups] of $count clock-tree paths held to the latency report in $file"
}

# ============================================================================
# Supply pins
# ============================================================================
# The netlist has no supply ports, so the block's supply pins, which the
# abstract carries, are added to the cell
set voltages [format "  voltage_map (VPWR, %.2f);\n  voltage_map (VGND, 0.00);\n" $voltage]
if {![regsub {\n(\s*nom_voltage[^\n]*\n)} $text "\n\\1$voltages" text]} {
  error "model: no nom_voltage line in $file"
}
set pg_pins {
    pg_pin("VGND") {
      voltage_name : VGND;
      pg_type : primary_ground;
    }
    pg_pin("VPWR") {
      voltage_name : VPWR;
      pg_type : primary_power;
    }}
if {![regsub {(\n\s*cell \("dpf_top"\) \{[^\n]*\n(?:\s*(?:area|is_macro_cell)[^\n]*\n)*)} $text "\\1[string trimleft $pg_pins \n]\n" text]} {
  error "model: no cell dpf_top in $file"
}

set channel [open $file w]
puts -nonewline $channel $text
close $channel

# ============================================================================
# Summary
# ============================================================================
set arcs {}
foreach type [regexp -all -inline {timing_type : \w+} $text] {
  dict incr arcs [lindex $type end]
}
puts "model $corner: [join [lmap {type count} $arcs { string cat "$count $type" }] {, }]"
