# ============================================================================
# handoff.tcl    Stand-alone constraints of one mode for hand-off
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

set final_dir   $::env(FINAL_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set top         $::env(DESIGN_TOP)
set mode        $::env(HANDOFF_MODE)
file mkdir $handoff_dir

# Both corners are loaded so that the port budgets count from the same
# register as in sign-off, which picks the one nearest the mean at every corner.
read_db [file join $final_dir $top.odb]
read_corner_views
read_parasitic_rules
read_extracted [file join $final_dir ${top}_ss.spef]

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# The written constraints name each reference register, so they need no helper
set sdc [file join $handoff_dir ${top}_$mode.sdc]
write_sdc -no_timestamp $sdc
set handle [open $sdc]
set text [read $handle]
close $handle
if {[regexp -line {^\s*source\s.*$} $text line]} {
  error "$sdc still sources a file: $line"
}
