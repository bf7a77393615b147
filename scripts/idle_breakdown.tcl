# Horsforth-ERB idle power by class of cell
# Reads the final netlist and parasitics at SS with the idle run's activity, as the idle ratio checks it, and
# sums each standard cell's switching and internal power, and its leakage, by the part of the design that
# it serves. Clock cells are told by the names that the tree stage and the builder give them.

set flow [file normalize [file join [file dirname [info script]] .. flow]]
source $flow/common.tcl
set_thread_count 4

foreach name {NETLIST SPEF ACTIVITY REPORT} {
  if {![info exists ::env(ERB_POWER_$name)]} {
    error "ERB_POWER_$name is not set"
  }
}
read_kit SS
read_verilog $::env(ERB_POWER_NETLIST)
link_design $design
read_constraints func 1
read_spef $::env(ERB_POWER_SPEF)
read_vcd -scope erb_tb/dut $::env(ERB_POWER_ACTIVITY)

# Class of a cell
proc power_class {name cell} {
  if {[regexp {^(clkbuf|delaybuf|clock_|trim_restored)} $name]} {
    return "clock buffer [regsub {_.*$} $cell {}]"
  }
  if {[string match ICG* $cell]} {
    return "clock gate"
  }
  if {[regexp {^(SDF|DFF)} $cell]} {
    return "flop"
  }
  if {[string match hold* $name]} {
    return "hold buffer"
  }
  if {[string match input* $name] || [string match output* $name]} {
    return "port buffer"
  }
  return "other logic"
}

set dynamic [dict create]
set leakage [dict create]
set count [dict create]
set toggling [dict create]
set total_dynamic 0.0
set total_leakage 0.0
foreach inst [get_cells *] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL" || [string match fakeregfile* [get_name $cell]]} {
    continue
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leak total
  set class [power_class [get_full_name $inst] [get_name $cell]]
  dict incr count $class
  dict set dynamic $class [expr {[expr {[dict exists $dynamic $class] ? [dict get $dynamic $class] : 0.0}] + $internal + $switching}]
  dict set leakage $class [expr {[expr {[dict exists $leakage $class] ? [dict get $leakage $class] : 0.0}] + $leak}]
  if {$internal + $switching > 1e-6} {
    dict incr toggling $class
  }
  set total_dynamic [expr {$total_dynamic + $internal + $switching}]
  set total_leakage [expr {$total_leakage + $leak}]
}
if {$total_dynamic <= 0.0} {
  error "no standard cell has idle power: the activity was not read"
}
set lines [list [format "%-22s %7s %15s %12s %12s" class cells "above 1 uW" "dynamic mW" "leakage mW"]]
foreach class [lsort -command {apply {{a b} {
    expr {[dict get $::dynamic $b] > [dict get $::dynamic $a] ? 1 : -1}
  }}} [dict keys $dynamic]] {
  set above [expr {[dict exists $toggling $class] ? [dict get $toggling $class] : 0}]
  lappend lines [format "%-22s %7d %15d %12.3f %12.3f" $class [dict get $count $class] $above \
    [expr {[dict get $dynamic $class] * 1e3}] [expr {[dict get $leakage $class] * 1e3}]]
}
lappend lines [format "%-22s %7s %15s %12.3f %12.3f" total "" "" [expr {$total_dynamic * 1e3}] [expr {$total_leakage * 1e3}]]
set stream [open $::env(ERB_POWER_REPORT) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
