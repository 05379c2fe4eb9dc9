# ============================================================================
# route_repair.tcl    Router sessions of the route stage
# ============================================================================
#
# The detailed router can keep one marker for tens of iterations: in run
# r22 a short on M6 at spectrum bank 4's pin edge stayed from iteration 20
# to 57, and one iteration then ran for 40 minutes. The route stage
# therefore ends the router at ROUTE_END_ITER and, while markers remain,
# destroys the wires of the nets at each marker and routes them again on
# the routed database, where every other wire is kept (as the ECO's round
# does). The nets taken are those named by a marker and the signal nets
# whose route guide on the marker's layer lies within ROUTE_REPAIR_HALO_UM
# (times the round) of it, so that the router finds the spot empty of the
# wires that held the short. Clock nets are taken only when a marker names
# them, so that the tree's wires stay as they were timed.
#
# Sourced by flow/route.tcl, this file defines the procedures. Run by
# router_session as a script, it is one router session: ROUTE_ROUND 0 routes
# 7_grt.odb, round N > 0 routes again on round N-1's database at its
# markers. Each session writes 8_route_round<N>.odb and its marker report.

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
    # The router writes names as the database holds them, escapes and all,
    # so they are not read as a Tcl list
    foreach {all name} [regexp -all -inline {(?:^|\s)net:(\S+)} $srcs] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "marker source net:$name names no net"
      }
      if {![$net isSpecial]} {
        dict set nets [$net getName] $net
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

# Database and marker report of a round
proc round_db {round} {
  return [file join $::flow_dir 8_route_round$round.odb]
}
proc round_report {round} {
  if {$round == 0} {
    return [file join $::report_dir 8_route_drc.rpt]
  }
  return [file join $::report_dir 8_route_drc_round$round.rpt]
}

# Pins named by DRT-1231 in a round's earlier tries
proc round_pins_file {round} {
  return [file join $::report_dir 8_route_round${round}_pins.txt]
}

# Run one round in a session of its own and return its markers. A repair
# round's router can stop with DRT-1231 on a pin whose net it did not touch
# (u_accum/read_select[1]_reg/SI on r19's route, in the ECO's round and in
# a repair round alike); the round is then tried again with that pin's net
# routed again too, up to twice. The first route (round 0) is not tried
# again.
proc router_session {round} {
  set ::env(ROUTE_ROUND) $round
  set script [file join [file dirname [file normalize $::route_repair_script]] route_repair.tcl]
  for {set try 0} {1} {incr try} {
    set log [file join $::env(FLOW_DIR) logs 8_route_round${round}_try$try.log]
    file mkdir [file dirname $log]
    set failed [catch {exec openroad -no_init -no_splash -exit $script > $log 2>@1} result]
    puts [exec cat $log]
    if {!$failed} {
      break
    }
    set text [exec cat $log]
    if {$round > 0 && $try < 2 &&
        [regexp {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      set handle [open [round_pins_file $round] a]
      puts $handle $pin
      close $handle
      continue
    }
    error "router session of round $round failed: $result"
  }
  unset ::env(ROUTE_ROUND)
  return [read_markers [round_report $round]]
}
set ::route_repair_script [info script]

# The signal net of a pin as the router names it (instance/terminal, with
# the instance name's escapes)
proc pin_net {name} {
  set block [ord::get_db_block]
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name term]} {
    error "no pin $name"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map [list "\\" ""] $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "pin $name: no instance $inst_name"
  }
  set iterm [$inst findITerm $term]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "pin $name has no net"
  }
  return [$iterm getNet]
}

# ----------------------------------------------------------------------------
# One router session
# ----------------------------------------------------------------------------

if {![info exists ::route_repair_library]} {
  source [file join [file dirname [info script]] common.tcl]
  set round $::env(ROUTE_ROUND)
  set summary [open [file join $report_dir 8_route_repair.txt] a]
  set_thread_count $::env(ROUTE_THREADS)
  if {$round == 0} {
    read_db [file join $flow_dir 7_grt.odb]
  } else {
    read_db [round_db [expr {$round - 1}]]
    set halo [expr {$round * $::env(ROUTE_REPAIR_HALO_UM)}]
    set markers [read_markers [round_report [expr {$round - 1}]]]
    foreach marker $markers {
      puts $summary "  marker: $marker"
    }
    set nets [marker_nets $markers $halo]
    if {[file exists [round_pins_file $round]]} {
      foreach pin [split [string trim [exec cat [round_pins_file $round]]] "\n"] {
        set net [pin_net $pin]
        dict set nets [$net getName] $net
        puts $summary "round $round: route again the net of $pin ([$net getName]) after DRT-1231"
      }
    }
    set destroyed [destroy_wires $nets]
    puts $summary "round $round: [dict size $nets] nets within $halo um of a marker,\
      $destroyed wires destroyed"
    flush $summary
  }
  set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set start [clock seconds]
  detailed_route \
    -output_drc [round_report $round] \
    -drc_report_iter_step 10 \
    -droute_end_iter $::env(ROUTE_END_ITER) \
    -verbose 1
  set left [read_markers [round_report $round]]
  puts $summary "round $round: [llength $left] markers after iteration\
    $::env(ROUTE_END_ITER) at most, [expr {([clock seconds] - $start) / 60}] min"
  close $summary
  write_db [round_db $round]
}
