# ============================================================================
# hold_classes.tcl    Hold buffers by the class of their endpoint
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set sdc ""
if {[info exists ::env(HOLD_SDC)]} {
  set sdc $::env(HOLD_SDC)
}
read_built_stage $::env(HOLD_DB) $::env(HOLD_PARASITICS) $sdc
set block [ord::get_db_block]

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc sta_pin {inst pin_name} {
  set name [string map {[ \\[ ] \\]} [plain_name $inst]]
  return [get_pins $name/$pin_name]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock arrival in ps. The smallest arrival over both corners is the fast
# corner's early one and the largest the slow corner's late one.
proc clock_arrival {pin {edge min}} {
  return [get_property $pin arrival_${edge}_rise]
}

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

# Chains of hold buffers run through the repair's buffers and through the
# inverters between a scan flop's QN and the next SI.
proc chain_cell {master} {
  return [regexp {^(BUF|HB|INV)} [$master getName]]
}

proc timing_end {master} {
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

proc macro_kind {master} {
  return [expr {[string match fakeram* [$master getName]] ? "capture" : "bank"}]
}

proc macro_pin_group {pin_name} {
  regsub {\[[0-9]+\]$} $pin_name {} base
  switch -- $base {
    wd_in - wdata_in      {return data}
    addr_in               {return address}
    waddr_in              {return "write address"}
    raddr_in              {return "read address"}
    wmask_in              {return mask}
    default               {return control}
  }
}

# ----------------------------------------------------------------------------
# Unit clock gate of a clock pin
# ----------------------------------------------------------------------------

set unit_gate_of_net [dict create]

proc unit_gate {iterm} {
  global unit_gate_of_net
  set net [$iterm getNet]
  set visited {}
  while {$net ne "NULL"} {
    set key [$net getName]
    if {[dict exists $unit_gate_of_net $key]} {
      set gate [dict get $unit_gate_of_net $key]
      break
    }
    lappend visited $key
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      set gate none
      break
    }
    set inst [$driver getInst]
    if {[string match $::env(UNIT_GATE_PATTERN) [plain_name $inst]]} {
      set gate [plain_name $inst]
      break
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      set gate none
      break
    }
    set net [$input getNet]
  }
  if {$net eq "NULL"} {
    set gate none
  }
  foreach key $visited {
    dict set unit_gate_of_net $key $gate
  }
  return $gate
}

proc clock_iterm {inst} {
  foreach name {CLK clk rclk wclk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Endpoints of each hold buffer
# ----------------------------------------------------------------------------

# Each hold buffer is followed forward through chain cells to the pins that
# end a timing path. Where a chain enters other logic the trace goes on
# through it, up to trace_limit nets, and the buffer is marked.
set trace_limit 2000
set buffers {}
set buffer_ends [dict create]
set buffer_logic [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  lappend buffers $inst
  set ends {}
  set logic 0
  set queue [list [[$inst findITerm Y] getNet]]
  set seen [dict create]
  while {[llength $queue] && [dict size $seen] < $trace_limit} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [get_ports [$bterm getName]]
      }
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set load_inst [$load getInst]
      set master [$load_inst getMaster]
      if {[timing_end $master]} {
        lappend ends [sta_pin $load_inst [[$load getMTerm] getName]]
        continue
      }
      if {![chain_cell $master]} {
        set logic 1
      }
      foreach output [$load_inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  if {[llength $queue]} {
    set logic 2
  }
  dict set buffer_ends [$inst getName] $ends
  dict set buffer_logic [$inst getName] $logic
}
puts "hold buffers [llength $buffers]"

# ----------------------------------------------------------------------------
# Worst fast-corner hold path through each buffer
# ----------------------------------------------------------------------------

set input_groups {
  tap  {tap_*}
  ahb  {ahb_*}
  scan {scan_*}
}

proc port_group {name} {
  foreach {group pattern} $::input_groups {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return $name
}

# Class of one path end, with the clock pins at launch and capture
proc clock_name {clock} {
  return [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
}

proc classify {path_end} {
  set end_pin   [get_property $path_end endpoint]
  set start_pin [get_property $path_end startpoint]
  set capture_clock [clock_name [get_property $path_end endpoint_clock]]
  set launch_clock  [clock_name [get_property $path_end startpoint_clock]]

  set end_db ""
  if {![is_port $end_pin]} {
    set end_db [sta::sta_to_db_inst [$end_pin instance]]
    set master [$end_db getMaster]
    set end_name [get_property $end_pin lib_pin_name]
  }

  if {$end_db ne "" && [$master isBlock]} {
    return "a macro [macro_kind $master] [macro_pin_group $end_name]"
  }
  if {$end_db ne "" && $end_name eq "SI"} {
    if {[is_port $start_pin]} {
      return "b scan shift, from scan_in"
    }
    if {[clock_iterm [sta::sta_to_db_inst [$start_pin instance]]] eq "NULL"} {
      return "f start [get_full_name $start_pin]"
    }
    set launch_gate  [unit_gate [clock_iterm [sta::sta_to_db_inst [$start_pin instance]]]]
    set capture_gate [unit_gate [$end_db findITerm CLK]]
    if {$launch_gate eq $capture_gate} {
      return "b scan shift, same gate"
    }
    return "b scan shift, different gates"
  }
  if {[is_port $start_pin]} {
    return "c input [port_group [get_full_name $start_pin]]"
  }
  set start_db [sta::sta_to_db_inst [$start_pin instance]]
  if {[clock_iterm $start_db] eq "NULL"} {
    return "f start [[$start_db getMaster] getName]"
  }
  if {$launch_clock ne $capture_clock} {
    return "e crossing $launch_clock to $capture_clock"
  }
  if {$end_db eq ""} {
    return "f output port"
  }
  if {[$master findMTerm GCLK] ne "NULL"} {
    return "d $capture_clock clock gate enable"
  }
  if {[[$start_db getMaster] isBlock]} {
    return "d $capture_clock macro to register"
  }
  set launch_gate  [unit_gate [clock_iterm $start_db]]
  set capture_gate [unit_gate [$end_db findITerm CLK]]
  if {$launch_gate eq $capture_gate} {
    return "d $capture_clock same gate"
  }
  return "d $capture_clock different gates"
}

proc is_port {pin} {
  return [$pin is_top_level_port]
}

# Per endpoint: {class slack without skew}; per buffer: its class
set endpoint_record [dict create]
set buffer_class [dict create]
set others {}
set started [clock seconds]
foreach inst $buffers {
  set name [$inst getName]
  set ends [dict get $buffer_ends $name]
  if {[llength $ends] == 0} {
    dict set buffer_class $name "f no endpoint"
    lappend others "$name no endpoint found"
    continue
  }
  set path_ends [find_timing_paths -path_delay min -scenes fast \
    -through [sta_pin $inst Y] -to $ends \
    -group_path_count [expr {[llength $ends] + 10}] -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    dict set buffer_class $name "f no timed hold path"
    lappend others "$name no timed hold path to [get_full_name [lindex $ends 0]]"
    continue
  }
  set worst ""
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]

    # Cell delay of the hold buffers on the path
    set delay 0.0
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [regexp {^hold[0-9]+/Y$} [get_full_name $pin]]} {
        set delay [expr {$delay + $arrival - $previous}]
      }
      set previous $arrival
    }

    set end_name [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $endpoint_record $end_name] &&
        [lindex [dict get $endpoint_record $end_name] 1] <= $slack} {
      set class [lindex [dict get $endpoint_record $end_name] 0]
    } else {
      set class [classify $path_end]
      set start_pin [get_property $path_end startpoint]
      set launch_pin ""
      if {![is_port $start_pin] &&
          [clock_iterm [sta::sta_to_db_inst [$start_pin instance]]] ne "NULL"} {
        set launch_pin [sta_pin [sta::sta_to_db_inst [$start_pin instance]] \
          [[[clock_iterm [sta::sta_to_db_inst [$start_pin instance]]] getMTerm] getName]]
      }
      set capture_pin ""
      set capture_path [$path_end target_clk_path]
      if {$capture_path ne "NULL"} {
        set capture_pin [$capture_path pin]
      }
      dict set endpoint_record $end_name \
        [list $class $slack [expr {$slack - $delay}] $capture_pin $launch_pin]
    }
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      set worst [list $class $slack]
    }
  }
  dict set buffer_class $name [lindex $worst 0]
  if {[string match f* [lindex $worst 0]]} {
    lappend others "$name [lindex $worst 0]"
  }
}
puts "paths traced in [expr {[clock seconds] - $started}] s"

# Arrivals are read only now, because a graph query frees the path ends
dict for {end_name record} $endpoint_record {
  lassign $record class slack without capture_pin launch_pin
  set skew ""
  if {$launch_pin ne "" && $capture_pin ne ""} {
    set skew [expr {[clock_arrival $capture_pin] - [clock_arrival $launch_pin]}]
  }
  dict set endpoint_record $end_name [list $class $slack $without $skew]
}

# ----------------------------------------------------------------------------
# Class table
# ----------------------------------------------------------------------------

set path [file join $flow_dir $::env(HOLD_REPORT)]
set handle [open $path w]
puts $handle "# $::env(HOLD_REPORT)    generated by flow/hold_classes.tcl"
puts $handle "# database   $::env(HOLD_DB)"
puts $handle "# parasitics $::env(HOLD_PARASITICS)"
puts $handle "# constraints [expr {$sdc eq "" ? $::env(FLOW_SDC) : $sdc}]"
puts $handle ""
puts $handle "Hold buffers by class, fast corner. Skew is the capture clock arrival"
puts $handle "minus the launch clock arrival, both early at the fast corner, and is"
puts $handle "not given for paths from ports. Slack is the worst fast-corner hold path through a hold buffer;"
puts $handle "'without' subtracts the cell delay of the hold buffers on that path."
puts $handle ""

set classes [lsort -unique [dict values $buffer_class]]
set counts [dict create]
dict for {name class} $buffer_class {
  dict incr counts $class
}
set logic_counts [dict create]
dict for {name logic} $buffer_logic {
  if {$logic} {
    dict incr logic_counts [dict get $buffer_class $name]
  }
}

set format "%-40s %7s %6s %6s %7s %6s %7s %7s %8s %8s %6s"
puts $handle [format $format class buffers logic ends "skew" "" "" "slack" "" without ""]
puts $handle [format $format "" "" "" "" min mean max min mean min mean]
foreach class $classes {
  set skews {}
  set slacks {}
  set withouts {}
  dict for {end record} $endpoint_record {
    lassign $record end_class slack without skew
    if {$end_class eq $class} {
      if {$skew ne ""} {
        lappend skews $skew
      }
      lappend slacks $slack
      lappend withouts $without
    }
  }
  set logic [expr {[dict exists $logic_counts $class] ? [dict get $logic_counts $class] : 0}]
  if {[llength $slacks] == 0} {
    puts $handle [format "%-40s %7d %6d %6d" $class [dict get $counts $class] $logic 0]
    continue
  }
  set skew_text [list - - -]
  if {[llength $skews]} {
    set skew_text [list [format %.1f [tcl::mathfunc::min {*}$skews]] [format %.1f [mean $skews]] \
      [format %.1f [tcl::mathfunc::max {*}$skews]]]
  }
  puts $handle [format "%-40s %7d %6d %6d %7s %6s %7s %7.1f %8.1f %8.1f %6.1f" \
    $class [dict get $counts $class] $logic [llength $slacks] {*}$skew_text \
    [tcl::mathfunc::min {*}$slacks] [mean $slacks] \
    [tcl::mathfunc::min {*}$withouts] [mean $withouts]]
}
puts $handle [format "%-40s %7d" total [llength $buffers]]
puts $handle ""
puts $handle "The logic column counts buffers whose chain passes through logic other"
puts $handle "than buffers and inverters before it ends."
puts $handle ""
puts $handle "Other buffers"
foreach line $others {
  puts $handle "  $line"
}
puts $handle ""

# ----------------------------------------------------------------------------
# Macro clocks against their registers
# ----------------------------------------------------------------------------

# Registers on a macro's pins, traced through combinational cells on the
# netlist in one direction
proc register_clock_pins {iterms direction} {
  set found [dict create]
  set queue {}
  foreach iterm $iterms {
    lappend queue [$iterm getNet]
  }
  set seen [dict create]
  while {[llength $queue] && [dict size $seen] < $::trace_limit} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] != ($direction eq "in")} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[timing_end $master]} {
        if {[$master findMTerm GCLK] eq "NULL"} {
          dict set found [$inst getName] [sta_pin $inst CLK]
        }
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$next isOutputSignal] == ($direction eq "out")} {
          lappend queue [$next getNet]
        }
      }
    }
  }
  return [dict values $found]
}

proc mean_arrival {pins edge} {
  return [mean [lmap pin $pins {clock_arrival $pin $edge}]]
}

puts $handle "Macro clock pins against the registers on their inputs and outputs,"
puts $handle "early arrival at the fast corner and late arrival at the slow corner,"
puts $handle "in ps. Differences are the macro pin minus the register mean."
puts $handle ""
set format "%-26s %-5s %5s %5s %7s %7s %7s %7s %7s %7s %7s %7s"
puts $handle [format $format macro pin "in" out "ff pin" "ff in" "ff out" "ss pin" "ss in" "ss out" "ff-in" "ff-out"]
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
foreach macro $macros {
  set inputs [dict create]
  set outputs {}
  foreach iterm [$macro getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" ||
        $name in {clk rclk wclk}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    } elseif {[$macro findITerm rclk] eq "NULL"} {
      dict lappend inputs clk $iterm
    } elseif {[string index $name 0] eq "r"} {
      dict lappend inputs rclk $iterm
    } else {
      dict lappend inputs wclk $iterm
    }
  }
  foreach clock [lsort [dict keys $inputs]] {
    set clock_pin [sta_pin $macro $clock]
    set drivers [register_clock_pins [dict get $inputs $clock] in]
    set receivers {}
    if {$clock ne "wclk"} {
      set receivers [register_clock_pins $outputs out]
    }
    set ff_pin [clock_arrival $clock_pin min]
    set ff_in  [mean_arrival $drivers min]
    set ff_out [mean_arrival $receivers min]
    set ss_pin [clock_arrival $clock_pin max]
    set ss_in  [mean_arrival $drivers max]
    set ss_out [mean_arrival $receivers max]
    set ff_out_text [expr {[llength $receivers] ? [format %.1f [expr {$ff_pin - $ff_out}]] : "-"}]
    puts $handle [format "%-26s %-5s %5d %5d %7.1f %7.1f %7s %7.1f %7.1f %7s %7.1f %7s" \
      [plain_name $macro] $clock [llength $drivers] [llength $receivers] \
      $ff_pin $ff_in [expr {[llength $receivers] ? [format %.1f $ff_out] : "-"}] \
      $ss_pin $ss_in [expr {[llength $receivers] ? [format %.1f $ss_out] : "-"}] \
      [expr {$ff_pin - $ff_in}] $ff_out_text]
  }
}
puts $handle ""

# ----------------------------------------------------------------------------
# Setup slack at the macros
# ----------------------------------------------------------------------------

puts $handle "Worst slow-corner setup slack into the macro inputs and out of the"
puts $handle "macro outputs, in ps, and the worst fast-corner hold slack at the inputs."
puts $handle ""
set format "%-26s %-20s %9s %9s %9s"
puts $handle [format $format macro "input group" "setup in" "setup out" "hold in"]
proc worst_slack {delay scene args} {
  set path_ends [find_timing_paths -path_delay $delay -scenes $scene {*}$args \
    -group_path_count 1 -endpoint_path_count 1]
  set slacks [lmap path_end $path_ends {get_property $path_end slack}]
  if {[llength $slacks] == 0} {
    return "-"
  }
  return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}
foreach macro $macros {
  set groups [dict create]
  set outputs {}
  foreach iterm [$macro getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" ||
        $name in {clk rclk wclk}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs [sta_pin $macro $name]
    } else {
      dict lappend groups [macro_pin_group $name] [sta_pin $macro $name]
    }
  }
  set setup_out [worst_slack max slow -through $outputs]
  foreach group [lsort [dict keys $groups]] {
    set pins [dict get $groups $group]
    puts $handle [format $format [plain_name $macro] $group \
      [worst_slack max slow -to $pins] $setup_out [worst_slack min fast -to $pins]]
    set setup_out ""
  }
}
close $handle
puts [exec cat $path]
