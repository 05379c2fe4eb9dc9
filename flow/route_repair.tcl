# ============================================================================
# route_repair.tcl    Route again the nets of markers that the router left
# ============================================================================
#
# The detailed router can keep one marker for tens of iterations: in run
# r22 a short on M6 at spectrum bank 4's pin edge stayed from iteration 20
# to 57, and one iteration then ran for 40 minutes. The route stage
# therefore ends the router at ROUTE_END_ITER and, while markers remain,
# destroys the wires of the nets at each marker and routes them again on
# the routed database, where every other wire is kept (as the ECO's round
# does). The nets taken are those named by a marker and those whose route
# guide on the marker's layer lies within ROUTE_REPAIR_HALO_UM of it, so that
# the router finds the spot empty of the wires that held the short. Clock
# nets are taken only when a marker names them, so that the tree's wires
# stay as they were timed.

# Markers of a router report: a list of {type layer x1 y1 x2 y2 sources}.
# A marker block that does not parse stops the stage.
proc read_markers {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set text [exec cat $report]
  set markers {}
  set blocks [regexp -all -inline -line {^violation type:.*$} $text]
  foreach {all type srcs x1 y1 x2 y2 layer} [regexp -all -inline -line -- \
      {^violation type:\s*(.*)\n\s*srcs:\s*(.*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $text] {
    lappend markers [list [string trim $type] $layer $x1 $y1 $x2 $y2 $srcs]
  }
  if {[llength $markers] != [llength $blocks]} {
    error "$report: [llength $blocks] markers, [llength $markers] parsed"
  }
  return $markers
}

# The signal nets to route again at the given markers
proc marker_nets {markers halo_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set nets [dict create]
  set boxes {}
  foreach marker $markers {
    lassign $marker type layer x1 y1 x2 y2 srcs
    foreach src $srcs {
      if {[regexp {^net:(.*)$} $src -> name]} {
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net eq "NULL"} {
          error "marker source $src names no net"
        }
        if {![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
    lappend boxes [list $layer \
      [expr {round(($x1 - $halo_um) * $dbu)}] [expr {round(($y1 - $halo_um) * $dbu)}] \
      [expr {round(($x2 + $halo_um) * $dbu)}] [expr {round(($y2 + $halo_um) * $dbu)}]]
  }
  # Nets whose guide on the marker's layer meets the box around it
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $nets [$net getName]]} {
      continue
    }
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      set box [$guide getBox]
      set gx1 [$box xMin]; set gy1 [$box yMin]; set gx2 [$box xMax]; set gy2 [$box yMax]
      set hit 0
      foreach b $boxes {
        lassign $b blayer bx1 by1 bx2 by2
        if {$blayer eq $layer && $gx1 <= $bx2 && $gx2 >= $bx1 && $gy1 <= $by2 && $gy2 >= $by1} {
          set hit 1
          break
        }
      }
      if {$hit} {
        dict set nets [$net getName] $net
        break
      }
    }
  }
  return $nets
}

# Destroy the wires of the given nets; returns how many had one
proc destroy_wires {nets} {
  set count 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
