# ============================================================================
# readback.tcl    OpenSTA sessions of the hand-off read-back
# ============================================================================

set step $::env(READBACK_STEP)
set top  $::env(READBACK_TOP)

foreach lib $::env(READBACK_LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $top

# ----------------------------------------------------------------------------
# Netlist: cells without a library view and the port list
# ----------------------------------------------------------------------------

if {$step eq "netlist"} {
  set cells 0
  foreach cell [get_cells -hierarchical *] {
    incr cells
    if {[get_property $cell liberty_cell] eq "NULL"} {
      puts "UNRESOLVED [get_full_name $cell] [get_property $cell ref_name]"
    }
  }
  foreach port [get_ports *] {
    puts "PORT [get_full_name $port] [get_property $port direction]"
  }
  puts "CELLS $cells"
  puts "END"
  exit
}

# ----------------------------------------------------------------------------
# Constraints and port slacks
# ----------------------------------------------------------------------------

if {[info exists ::env(READBACK_SPEF)] && $::env(READBACK_SPEF) ne ""} {
  read_spef $::env(READBACK_SPEF)
}

# Messages after this line belong to the constraints
puts "SDC $::env(READBACK_SDC)"
read_sdc $::env(READBACK_SDC)
puts "SDC_READ"

if {$step eq "sdc"} {
  puts "END"
  exit
}

# A port that reaches no cell has no timing, and OpenSTA gives it a stale slack
foreach port [get_ports *] {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
    set slacks {INF INF}
  } else {
    set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  puts [format "SLACK %s %s %s %s" [get_full_name $port] [get_property $port direction] {*}$slacks]
}

# Clock arrival at the registers that the port budgets count from. It is read
# only after a slack, because an arrival read before timing is updated
# crashes this OpenSTA.
proc report_arrivals {tag} {
  if {![info exists ::env(READBACK_PINS)]} {
    return
  }
  foreach name $::env(READBACK_PINS) {
    set pin [get_pins $name]
    puts [format "%s %s %s %s" $tag $name \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}
report_arrivals ARRIVAL

# ----------------------------------------------------------------------------
# Output hold with OCV
# ----------------------------------------------------------------------------

if {[info exists ::env(READBACK_OCV_SDC)] && $::env(READBACK_OCV_SDC) ne ""} {
  read_sdc $::env(READBACK_OCV_SDC)
  foreach port [all_outputs] {
    puts [format "OCV_SLACK %s %s" [get_full_name $port] [get_property $port slack_min]]
  }
  report_arrivals OCV_ARRIVAL
}
puts "END"
