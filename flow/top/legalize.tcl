# ============================================================================
# legalize.tcl  Displacement of cells by the legalizer
# ============================================================================

# Locations of every instance, by name
proc instance_locations {} {
  set locations [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  return $locations
}

# Displacement since before, over the cells that the stage added (those not
# in known) and over all cells: count over limit microns, largest, and the
# worst few by name
proc report_displacement {label before known limit} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set moves {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {$distance > 0} {
      lappend moves [list $distance $name [expr {![dict exists $known $name]}]]
    }
  }
  set moves [lsort -real -decreasing -index 0 $moves]
  foreach kind {new all} {
    set over 0
    set largest 0.0
    foreach move $moves {
      if {$kind eq "new" && ![lindex $move 2]} continue
      set largest [expr {max($largest, [lindex $move 0])}]
      if {[lindex $move 0] > $limit} { incr over }
    }
    puts [format "DISPLACEMENT %s %s cells: %d over %.0f um, largest %.1f um" $label $kind $over $limit $largest]
  }
  foreach move [lrange $moves 0 9] {
    lassign $move distance name new
    lassign [dict get $before $name] x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    puts [format "DISPLACEMENT %s %-40s %7.1f um from (%.1f, %.1f) to (%.1f, %.1f)%s" $label $name $distance \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
      [expr {$new ? " new" : ""}]]
  }
}

# Logic gates over limit microns from the median of the pins that they
# connect to go to that median, and the legalizer finds them a site nearby.
# Returns the count.
proc move_strays {limit} {
  set block [ord::get_db_block]
  set limit [expr {$limit * [$block getDefUnits]}]
  set strays 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$inst isFixed] || [$inst findITerm CLK] ne "NULL"
        || [regexp {buf|inv|dly|diode|conb|tap|decap|fill} [$master getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [$other getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if {[llength $xs] < 2} continue
    set median_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set median_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    lassign [$inst getLocation] x y
    if {abs($x - $median_x) + abs($y - $median_y) > $limit} {
      $inst setLocation $median_x $median_y
      puts "STRAY [$inst getName] moved from ($x, $y) to the median of its pins ($median_x, $median_y)"
      incr strays
    }
  }
  return $strays
}
