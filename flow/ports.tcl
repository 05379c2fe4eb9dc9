# ============================================================================
# ports.tcl    Registers on port paths and their clock offsets
# ============================================================================

# The registers on port paths, by the names of their instances, traced
# through combinational cells on the netlist (OpenSTA's get_fanin crashed
# here). A register is a cell with a CLK pin; macros and clock gates end a
# trace without counting. The asynchronous resets and the scan controls have
# no port budget.
set port_skip [list {*}$::env(CLOCK_PORTS) {*}$::env(PORT_TRIM_SKIP)]

proc is_stop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [string match ICG* [$master getName]]}]
}

# Registers reached from the given nets, forward into their data pins or
# backward from their outputs
proc trace_registers {nets forward} {
  set found {}
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_stop $inst]} {
        continue
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        lappend found [$inst getName]
        continue
      }
      foreach other [$inst getITerms] {
        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $found
}

proc trace_port {bterm} {
  return [trace_registers [list [$bterm getNet]] [expr {[$bterm getIoType] eq "INPUT"}]]
}

proc port_register_pins {} {
  set found [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact $::port_skip [regsub {\[\d+\]$} $name ""]] >= 0} {
      continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach inst_name [trace_port $bterm] {
      dict set found $inst_name 1
    }
  }
  return $found
}


# {pin {clock offset_slow offset_fast pin}} in ps for the port registers
proc port_offsets {ports} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set offsets {}
  dict for {clock pins} $all {
    set means {}
    foreach corner {slow fast} {
      set sum 0.0
      dict for {pin corners} $pins {
        set sum [expr {$sum + [dict get $corners $corner]}]
      }
      dict set means $corner [expr {$sum / [dict size $pins]}]
    }
    dict for {pin corners} $pins {
      set name [get_full_name $pin]
      if {[dict exists $ports [[sta::sta_to_db_inst [$pin instance]] getName]]} {
        set values [list $clock]
        foreach corner {slow fast} {
          lappend values [sta::time_sta_ui [expr {[dict get $corners $corner] - [dict get $means $corner]}]]
        }
        lappend values $pin
        dict set offsets $name $values
      }
    }
  }
  return $offsets
}

proc offset_range {offsets clock} {
  set values {}
  dict for {pin entry} $offsets {
    lassign $entry name slow fast
    if {$name eq $clock} {
      lappend values $slow $fast
    }
  }
  set values [lsort -real $values]
  return [format "%7.1f to %7.1f ps" [lindex $values 0] [lindex $values end]]
}
