# ============================================================================
# route.tcl    Detailed route and router check
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# The router's result depends on the thread count, so it is pinned
set_thread_count $::env(ROUTE_THREADS)

read_db [file join $flow_dir 7_grt.odb]
read_corner_views
read_parasitic_rules

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set drc_report [file join $report_dir 8_route_drc.rpt]
set route_start [clock seconds]
detailed_route \
  -output_drc $drc_report \
  -drc_report_iter_step 10 \
  -droute_end_iter $::env(ROUTE_END_ITER) \
  -verbose 1

# ----------------------------------------------------------------------------
# Route again the nets of markers left at the last iteration
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] route_repair.tcl]

set summary [open [file join $report_dir 8_route_repair.txt] w]
set markers [read_markers $drc_report]
puts $summary "detailed route: [llength $markers] markers after iteration\
  $::env(ROUTE_END_ITER) at most, [expr {([clock seconds] - $route_start) / 60}] min"
set round 0
while {[llength $markers] > 0 && $round < $::env(ROUTE_REPAIR_ROUNDS)} {
  incr round
  set halo [expr {$round * $::env(ROUTE_REPAIR_HALO_UM)}]
  foreach marker $markers {
    puts $summary "  marker: $marker"
  }
  set nets [marker_nets $markers $halo]
  set destroyed [destroy_wires $nets]
  puts $summary "round $round: [dict size $nets] nets within $halo um of a marker,\
    $destroyed wires destroyed"
  flush $summary
  set round_start [clock seconds]
  set drc_report [file join $report_dir 8_route_drc_round$round.rpt]
  detailed_route \
    -output_drc $drc_report \
    -droute_end_iter $::env(ROUTE_END_ITER) \
    -verbose 1
  set markers [read_markers $drc_report]
  puts $summary "round $round: [llength $markers] markers,\
    [expr {([clock seconds] - $round_start) / 60}] min"
  flush $summary
}
close $summary
puts [exec cat [file join $report_dir 8_route_repair.txt]]

# ----------------------------------------------------------------------------
# Router check
# ----------------------------------------------------------------------------

set markers [llength $markers]
check_antennas -report_file [file join $report_dir 8_route_antennas.rpt]

# A routed database with markers is kept under another name for inspection
if {$markers > 0} {
  write_db [file join $flow_dir 8_route_failed.odb]
  error "$markers router markers remain, see $drc_report"
}

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

write_db [file join $flow_dir 8_route.odb]
write_def [file join $flow_dir 8_route.def]

set spef [file join $flow_dir 8_route.spef]
write_extracted $spef
read_extracted $spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
report_stage 8_route
report_corners 8_route
set handle [open [file join $report_dir 8_route.rpt] a]
puts $handle [format "%-24s %12d" router_markers $markers]
close $handle
