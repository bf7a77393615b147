# Horsforth-ERB ECO stage on the routed database

set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl

# Read the routed design at the slow and fast corners
read_stage route {SS FF}
set_wire_parasitics
set_dont_use $dont_use
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
set_global_routing_layer_adjustment [join $route_layers -] $layer_adjustment
set block [ord::get_db_block]

# Read what the routed timing session found on the extracted wires
set stream [open $build/reports/eco_misses.txt]
set missing [split [string trim [read $stream]] \n]
close $stream
if {![llength $missing]} {
  write_db $build/eco.odb
  puts "ECO: no miss on the extracted wires, routed database kept"
  exit
}
puts "ECO: repairing [join $missing {, }]"

# Note each cell's master and place, and each net's pins, to find what the repair touches
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

remove_fillers
set cells_before [cell_states]
set pins_before [net_pins]
global_route -start_incremental

# Repair slew and capacitance, then setup, then hold, in each mode on the extracted wires
# The repair gives the nets that it changes no wire at all (EST-0027), so it aims below the limits.
# The scan flops' larger sizes are allowed here, since some misses are on nets that an SDFHx1 drives.
set eco_slew_margin 20
set eco_cap_margin 10
set eco_repair_setup_margin 10
set eco_repair_hold_margin 10
# The extracted wires are read once, since reading them again would put the old values on the nets
# that the first mode's repair changed (STA-1651).
unset_dont_use {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set spef_read 0
foreach mode {func capture} {
  read_constraints $mode 1
  if {!$spef_read} {
    foreach corner [sta::scenes] {
      read_spef -corner $corner $build/route.spef
    }
    set spef_read 1
  }
  if {[catch {repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin} message]} {
    puts "ECO: repair_design in $mode stopped: $message"
  }
  if {[catch {repair_timing -setup -setup_margin $eco_repair_setup_margin -repair_tns 100} message]} {
    puts "ECO: repair_timing -setup in $mode stopped: $message"
  }
  unset_dont_use $hold_buffers
  if {[catch {repair_timing -hold -setup_margin $eco_repair_setup_margin -hold_margin $eco_repair_hold_margin} message]} {
    puts "ECO: repair_timing -hold in $mode stopped: $message"
  }
  set_dont_use $hold_buffers
}

# Legalize only the new and changed cells
# A plain legalization would also turn every mirrored cell back to its row's orientation, which moves
# the pins of most cells, so the untouched ones are locked around it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net whose pins changed or moved
set cells_after [cell_states]
set pins_after [net_pins]
set touched [dict create]
dict for {name state} $cells_after {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
proc drop_wires {names} {
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
drop_wires [dict keys $touched]
set added [expr {[dict size $cells_after] - [dict size $cells_before]}]
puts "ECO: $added cells added, [dict size $touched] nets to route again"

# Route the touched nets again
# The router keeps the wires of untouched nets, but its first pass still visits the whole die and
# takes about the memory of a full route (26 to 33 GB on this block).
global_route -end_incremental -allow_congestion
# The router stops on a pin without an access point (DRT-1231), also on an untouched net beside a new
# cell, so the wires of that pin's net are dropped and the router runs again.
for {set attempt 1} {1} {incr attempt} {
  set route_log $build/reports/eco_route_$attempt.log
  if {![catch {tee -file $route_log {detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 40 -verbose 1}} message]} {
    break
  }
  set stream [open $route_log]
  set blocked [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
  close $stream
  if {$attempt > 2 || ![llength $blocked]} {
    error "detailed_route: $message"
  }
  set nets {}
  foreach {line pin} $blocked {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  puts "ECO: [llength $nets] nets with blocked pins to route again"
  drop_wires $nets
}

# Count the violations that the router left
set violations 0
if {[file exists $build/reports/eco_drc.rpt]} {
  set stream [open $build/reports/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
write_report eco_violations.txt "Detailed route violations after the ECO: $violations"

# Fill again and connect the new cells
filler_placement $fill_cells
global_connect
check_supplies

write_db $build/eco.odb
