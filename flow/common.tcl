# Horsforth-ERB shared flow steps

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
file mkdir $build/reports

# Leave out the kit's warning on its own timing groups
suppress_message STA 1212

# Read the technology, the cells and the macro
proc read_kit {{corner_list SS}} {
  global tech_lef cell_lefs macro_lef macro_lib
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  if {[llength $corner_list] > 1} {
    define_corners {*}$corner_list
    foreach corner $corner_list {
      foreach lib [concat [corner_libs $corner] $macro_lib] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [concat [corner_libs $corner_list] $macro_lib] {
      read_liberty $lib
    }
  }
}

# Set the wire parasitics of the kit, the clock wire layer and the mesh layers
# The kit gives M8 and M9 no resistance, which stops an analysis of the grid.
proc set_wire_parasitics {} {
  global platform clock_wire_layer mesh_resistance
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  dict for {layer resistance} $mesh_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

# Read a saved stage
proc read_stage {name {corner_list SS}} {
  global build
  read_kit $corner_list
  read_db $build/$name.odb
}

# Read a mode's constraints, and stop on any name that matches nothing
proc read_constraints {mode {tree_built 0}} {
  set ::clock_tree_built $tree_built
  sta::redirect_string_begin
  set failed [catch {uplevel #0 [list source [mode_sdc $mode]]} message]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error "constraints for $mode: $message"
  }
  set unmatched [regexp -all -inline -line {^.*(not found|no valid objects|matches no).*$} $messages]
  if {[llength $unmatched]} {
    error "constraints for $mode name objects that do not exist: [lindex $unmatched 0]"
  }
}

# Stop on an unconstrained endpoint, an unclocked register or an untimed input
proc check_constrained {mode} {
  global build
  set findings [sta::check_timing_cmd 1 1 0 1 1 0 0]
  set faults {}
  foreach finding $findings {
    set heading [lindex $finding 0]
    foreach object [lrange $finding 1 end] {
      # Reset ports are bounded by set_max_delay, with no budget
      if {[string match "*input*set_input_delay*" $heading] && [string match rst_*_n $object]} {
        continue
      }

      # Keep an endpoint that a set_max_delay bounds
      if {[string match "*unconstrained endpoints*" $heading]} {
        set bounded 0
        foreach end [find_timing_paths -to [get_pins -quiet $object] -path_delay max] {
          if {![$end is_unconstrained]} {
            set bounded 1
          }
        }
        if {$bounded} {
          continue
        }
      }

      # Scan ports drive nothing until the chains are stitched
      set bterm [[ord::get_db_block] findBTerm $object]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]] == 0} {
        continue
      }
      lappend faults "$heading: $object"
    }
  }
  set stream [open $build/reports/unconstrained_$mode.txt w]
  puts $stream [join $faults \n]
  close $stream
  if {[llength $faults]} {
    error "$mode has [llength $faults] unconstrained objects, the first: [lindex $faults 0]"
  }
  puts "Constraints of $mode: every endpoint, register and port is timed"
}

# Stop on a supply pin that reaches no grid
proc check_supplies {} {
  global build
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net -error_file $build/reports/unconnected_$net.rpt]} {
      error "the $net grid leaves some supply pins unconnected"
    }
  }
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
  puts "Supplies: every supply pin is on VDD or VSS, and both grids are connected"
}

# Stop on a macro that is unplaced, off the grid, outside the core or on another
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed in place"
    }
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macro $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "Macros: [expr {[llength $boxes] / 2}] fixed on the grid inside the core, none overlapping"
}

# Latest arrival of a clock's rising edge at a pin, in ps
proc clock_arrival {pin clock} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {\(clock (prop|ideal)\)} [$path tag]] || [string first " $clock " " [$path tag] "] < 0} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}

# Estimate the wires of a cell's nets again
# swapMaster drops a swapped cell's estimated wires, so a step that swaps cells estimates them anew
proc estimate_cell_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  }
}

# Count standard cells, leaving out taps and fill
proc count_cells {} {
  set counts [dict create cells 0 area 0.0 flops 0 scan 0 slvt 0 buffers 0 macros 0 taps 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      dict incr counts taps
      continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match DFF* $name] || [string match SDF* $name]} {
      dict incr counts flops
    }
    if {[string match SDF* $name]} {
      dict incr counts scan
    }
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
    if {[string match BUF* $name] || [string match INV* $name]} {
      dict incr counts buffers
    }
  }
  return $counts
}

# Write a report file and show it
proc write_report {name text} {
  global build
  set stream [open $build/reports/$name w]
  puts $stream $text
  close $stream
  puts $text
}

# Names of the ports that match the patterns
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] { get_full_name $port }]
}

# Place each signal port on its shape in a pin table, and fail on a port that the table misses
# The table is that of release 1.1's abstract LEF (scripts/lef_pins.py), whose pins the block keeps.
proc place_frozen_ports {table} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set stream [open $table]
  set lines [split [read $stream] \n]
  close $stream
  set placed [dict create]
  foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    # Check the outline
    if {[regexp {^SIZE (\S+) (\S+)$} $line -> width height]} {
      if {round($width * $dbu) != [$die dx] || round($height * $dbu) != [$die dy]} {
        error "pins: the die is [expr {[$die dx] / double($dbu)}] by [expr {[$die dy] / double($dbu)}] um, the pin table's outline $width by $height"
      }
      continue
    }
    if {[regexp {^PIN \S+ (POWER|GROUND) } $line]} {
      continue
    }
    if {![regexp {^PIN (\S+) SIGNAL (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name layer_name x0 y0 x1 y1]} {
      error "pins: can't parse a line of $table: $line"
    }
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL" || [dict exists $placed $name]} {
      error "pins: $table names $name on $layer_name, which the design has not, or twice"
    }

    # Replace the port's pins by the table's shape
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [expr {[$die xMin] + round($x0 * $dbu)}] [expr {[$die yMin] + round($y0 * $dbu)}] \
      [expr {[$die xMin] + round($x1 * $dbu)}] [expr {[$die yMin] + round($y1 * $dbu)}]
    $pin setPlacementStatus FIRM
    dict set placed $name 1
  }

  # Check that every signal port has its place
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
      error "pins: port [$bterm getName] is not in $table"
    }
  }
  puts "Pins: [dict size $placed] signal ports placed from $table"
}

# Place the ports by side and interface
proc place_ports {} {
  global pin_layers_north_south pin_layers_west frozen_pins
  if {$frozen_pins ne ""} {
    place_frozen_ports $frozen_pins
    return
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set width [expr {[$die dx] / 1000.0}]

  # Host ports on the north edge, over ingress and drain
  set third [expr {$width / 3.0}]
  set slot0 {}
  set slot1 {}
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend slot0 host_in_tdata\[$bit\]
    lappend slot1 host_in_tdata\[[expr {$bit + 128}]\]
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend slot0 host_in_tkeep\[$bit\]
    lappend slot1 host_in_tkeep\[[expr {$bit + 16}]\]
  }
  set free_west {}
  set free_east {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend free_west host_in_free\[$bit\]
    lappend free_east host_in_free\[[expr {$bit + 16}]\]
  }
  set_io_pin_constraint -region top:0-$third -pin_names [concat $slot0 $free_west host_in_tvalid host_in_tready]
  set_io_pin_constraint -region top:$third-[expr {2 * $third}] \
    -pin_names [port_names {host_out_tdata* host_out_tkeep* host_out_tvalid host_out_tready}]
  set_io_pin_constraint -region top:[expr {2 * $third}]-$width -pin_names [concat $slot1 $free_east]

  # Emulator ports on the south edge, each domain under its slice
  set quarter [expr {$width / 4.0}]
  for {set domain 0} {$domain < 4} {incr domain} {
    set names [list emu_out_valid\[$domain\] emu_in_valid\[$domain\] emu_tick\[$domain\]]
    for {set bit [expr {64 * $domain}]} {$bit < 64 * ($domain + 1)} {incr bit} {
      lappend names emu_out_data\[$bit\] emu_in_data\[$bit\]
    }
    if {$domain == 2} {
      lappend names emu_stall
    }
    set low [expr {$domain * $quarter}]
    set_io_pin_constraint -region bottom:$low-[expr {$low + $quarter}] -pin_names $names
  }

  # Registers, test, clocks and resets on the west edge
  set_io_pin_constraint -region left:* -pin_names [port_names {apb_* test_mode scan_en scan_in* scan_out* clk_core clk_host pclk scan_clk rst_*}]

  place_pins -hor_layers $pin_layers_west -ver_layers $pin_layers_north_south -min_distance 2 -min_distance_in_tracks
}

# Report setup and hold slack at every corner of the session, in ps
proc report_stage_slack {stage mode} {
  set lines [list "Slack after $stage, $mode mode (ps)" [format "%-7s %-6s %9s %11s %8s" corner check WNS TNS failing]]
  foreach corner [sta::scenes] {
    foreach {check min_max} {setup max hold min} {
      set failing [llength [find_timing_paths -corner $corner -path_delay $min_max -slack_max 0 \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
      lappend lines [format "%-7s %-6s %9.1f %11.1f %8d" $corner $check \
        [sta::worst_slack -$min_max -corner $corner] [sta::total_negative_slack -$min_max -corner $corner] $failing]
    }
  }

  # Add the worst setup slack of each clock at each corner
  foreach corner [sta::scenes] {
    set groups {}
    foreach group [lsort [sta::path_group_names]] {
      set ends [find_timing_paths -corner $corner -path_group [list $group] -path_delay max]
      if {[llength $ends]} {
        lappend groups [format "%s %.1f" $group [sta::time_sta_ui [[lindex $ends 0] slack]]]
      }
    }
    lappend lines "Setup WNS by group at $corner: [join $groups {, }]"
  }
  write_report ${stage}_slack_$mode.txt [join $lines \n]
}
