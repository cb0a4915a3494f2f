# ============================================================================
# model.tcl  Liberty timing model of dpf_top at one corner
# ============================================================================

source flow/top/views.tcl

set corner  $::env(HANDOFF_CORNER)
set library dpf_top_$corner
set file    $::env(HANDOFF_OUT)/$library.lib
set voltage [dict get {slow 1.60 typical 1.80 fast 1.95} $corner]

# One corner a session, since with several loaded the lane's views mix
# corners
read_timing_views $corner
read_db $::env(HANDOFF_TOP_DB)

# The SDC goes first, since a load set after the SPEF is timed wrongly until
# the SPEF is read again. Its driving cell is left out, because the model
# would count it into every arc.
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF_DIR)/dpf_top.$corner.spef

write_timing_model -library_name $library -cell_name dpf_top $file

set channel [open $file]
set text [read $channel]
close $channel

# ============================================================================
# Clock-tree paths
# ============================================================================
# The writer takes each clock's earliest and latest sink by its latency with
# a lane's own tree from the lane's Liberty view, but writes only the arrival
# at that sink's pin. Where a lane clock pin is the earliest sink (top route
# 14 at ss) the figure misses the lane's tree, so every figure is taken again
# from the latency report, which adds it. The writer times without derates,
# and so does the report.
unset_timing_derate

# Latency report of one clock, as {{source end side} {network sink latency}}
# in ns
proc clock_latencies {clock} {
  # The body runs in another frame, so the clock goes in by value
  with_output_to_variable report [list report_clock_latency -clocks $clock -include_internal_latency -digits 5]
  set figures {}
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> source end]} {
      set networks {}
    } elseif {[regexp {^(-?[\d.]+) +network latency (\S+)$} $line -> network sink]} {
      lappend networks [list $network $sink]
    } elseif {[regexp {^(-?[\d.]+) +(-?[\d.]+) latency$} $line -> early late]} {
      if {[llength $networks] != 2} {
        error "model: no early and late sink of $clock $source -> $end in the latency report"
      }
      dict set figures [list $source $end min] [list {*}[lindex $networks 0] $early]
      dict set figures [list $source $end max] [list {*}[lindex $networks 1] $late]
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
        lassign [dict get $figures $key] network sink latency
        set written [string range $text {*}$value]
        # The report must time as the writer did, so its pin arrival matches
        if {abs($written - $network) > 1e-4} {
          error "model: $port $side $edge clock-tree path written as $written ns, reported at $network ns on $sink"
        }
        set figure [format %.5f $latency]
        set text [string replace $text {*}$value $figure]
        incr end [expr {[string length $figure] - [string length $written]}]
        dict set groups [lindex $whole 0] 1
        puts [format "model %s: %s %s_clock_tree_path %s %s ns at %s (written %s)" \
          $corner $port $side $edge $figure $sink $written]
      }
    }
  }
}
set count [regexp -all {timing_type : \w+_clock_tree_path;} $text]
if {[dict size $groups] != $count} {
  error "model: [dict size $groups] of $count clock-tree paths taken from the latency report in $file"
}

# ============================================================================
# Supply pins
# ============================================================================
# The model writes the block's supply ports as plain inputs. They become
# supply pins, so that no timer takes them for untimed inputs.
set supplies {VPWR primary_power VGND primary_ground}
set voltages [format "  voltage_map (VPWR, %.2f);\n  voltage_map (VGND, 0.00);\n" $voltage]
if {![regsub {\n(\s*nom_voltage[^\n]*\n)} $text "\n\\1$voltages" text]} {
  error "model: no nom_voltage line in $file"
}
dict for {supply type} $supplies {
  set pin_pattern [format {pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $supply]
  set pg_pin [format {pg_pin("%s") {
      voltage_name : %s;
      pg_type : %s;
    }} $supply $supply $type]
  if {![regsub $pin_pattern $text $pg_pin text]} {
    error "model: no plain $supply pin in $file"
  }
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
