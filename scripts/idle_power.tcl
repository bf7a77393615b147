# Horsforth-ERB standard-cell power of one simulated run

set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/common.tcl

# Run beside the other checks on two threads
set_thread_count 2

# Inputs
foreach name {NETLIST SPEF ACTIVITY RUN MIN_ANNOTATED CORNER} {
  if {![info exists ::env(ERB_POWER_$name)]} {
    error "ERB_POWER_$name is not set"
  }
}
set netlist $::env(ERB_POWER_NETLIST)
set parasitics $::env(ERB_POWER_SPEF)
set activity $::env(ERB_POWER_ACTIVITY)
set run $::env(ERB_POWER_RUN)
set min_annotated $::env(ERB_POWER_MIN_ANNOTATED)
set corner $::env(ERB_POWER_CORNER)
set scope erb_tb/dut
foreach file [list $netlist $parasitics $activity] {
  if {![file readable $file] || [file size $file] == 0} {
    error "$run: cannot read $file"
  }
}

# Read the netlist at the corner asked for
puts "$run: reading the netlist at $corner"
read_kit $corner
read_verilog $netlist
link_design $design

# Read the functional constraints as after the tree, then the parasitics
read_constraints func 1
read_spef $parasitics

# Read the activity of the traced window
puts "$run: reading the activity of $activity"
read_vcd -scope $scope $activity

# Count the pins whose power uses the simulated activity
# A clock pin that the trace left out would take the full rate of its SDC clock, so each pin's own origin is counted.
set pins 0
set annotated 0
set origins [dict create]
set left_out {}
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin eq "vcd"} {
      incr annotated
    } elseif {[llength $left_out] < 5} {
      lappend left_out "[get_full_name $pin] ($origin)"
    }
  }
}
if {$pins == 0} {
  error "$run: the netlist has no pins with Liberty cells"
}
set annotated_pct [expr {100.0 * $annotated / $pins}]
puts [format "%s: activity from the trace on %d of %d pins (%.1f%%), by origin: %s" $run $annotated $pins $annotated_pct $origins]
if {$annotated < $pins} {
  puts "$run: pins without traced activity include [join $left_out {, }]"
}
if {$annotated_pct < $min_annotated} {
  error [format "%s: only %.1f%% of the pins take their activity from the trace, below %g%%" $run $annotated_pct $min_annotated]
}

# Report power and add the standard-cell groups, leaving out the macros
report_power
set groups [sta::design_power [sta::cmd_scene]]
set standard {0.0 0.0 0.0 0.0}
foreach first {4 8 12} {
  set standard [lmap sum $standard part [lrange $groups $first [expr {$first + 3}]] { expr {$sum + $part} }]
}
lassign $standard internal switching leakage total
set macro [lindex $groups 19]
puts [format "POWER %s %s standard_mw %.6g internal_mw %.6g switching_mw %.6g leakage_mw %.6g macro_mw %.6g annotated_pct %.2f" \
  $run $corner [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
  [expr {$macro * 1e3}] $annotated_pct]
