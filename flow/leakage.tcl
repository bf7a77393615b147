# Horsforth-ERB leakage recovery on the routed database

set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl

# Read the repaired design at the slow and fast corners
# The swaps are made against the functional and capture modes, and shift mode is checked in a second
# session, since its constraints cannot follow the others' in one session. A trial on an earlier stage's
# database estimates the wires from the placement instead.
set leakage_session [expr {[info exists ::env(ERB_LEAKAGE_SESSION)] ? $::env(ERB_LEAKAGE_SESSION) : "swap"}]
set leakage_in [expr {[info exists ::env(ERB_LEAKAGE_IN)] ? $::env(ERB_LEAKAGE_IN) : "eco"}]
set leakage_out [expr {[info exists ::env(ERB_LEAKAGE_OUT)] ? $::env(ERB_LEAKAGE_OUT) : "leakage"}]
set leakage_parasitics [expr {[info exists ::env(ERB_LEAKAGE_PARASITICS)] ? $::env(ERB_LEAKAGE_PARASITICS) : "spef"}]
set swaps_file $build/reports/${leakage_out}_swaps.txt
if {$leakage_session eq "swap"} {
  read_stage $leakage_in {SS FF}
} else {
  read_stage ${leakage_out}_functional {SS FF}
}
set_wire_parasitics

# Read a mode's constraints and the wires of both corners
proc time_mode {mode} {
  global build leakage_parasitics
  read_constraints $mode 1
  if {$leakage_parasitics eq "placement"} {
    estimate_parasitics -placement
    return
  }
  foreach corner [sta::scenes] {
    read_spef -corner $corner $build/route.spef
  }
}

# Cells that keep their threshold voltage
# Clock cells stay fast for the tree's insertion delay and skew, and synchronizer flops for their
# resolution time. Fill, taps and tie cells draw nothing worth the swap.
proc kept_cell {name master} {
  if {[regexp {^(clkbuf|delaybuf|clock_|trim_restored)} $name] || [string match *sync* $name]} {
    return 1
  }
  return [regexp {^(ICG|TAPCELL|FILLER|DECAP|TIE)} $master]
}

# Slower twin of a master: SLVT to LVT and LVT to RVT, with the same footprint and pins
# The kit's RVT XOR, XNOR and half adder cells have other arcs at FF than at SS, which the timer cannot
# swap in with both corners loaded, so they stay LVT.
set twins [dict create]
proc slower_twin {master} {
  global twins
  if {![dict exists $twins $master]} {
    set twin ""
    if {[regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} name] ||
        (![regexp {^(XOR2|XNOR2|HAxp5)} $master] && [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} name])} {
      set cells [get_lib_cells -quiet */$name]
      if {[llength $cells]} {
        set twin [lindex $cells 0]
      }
    }
    dict set twins $master $twin
  }
  return [dict get $twins $master]
}

# Worst setup slack at each candidate's outputs over both at-speed modes, in ps
# A cell off every timed path reads a slack of 1e9 and is swapped freely.
proc candidate_slacks {} {
  global instances
  set worst [dict create]
  foreach mode {func capture} {
    time_mode $mode
    foreach inst [get_cells *] {
      set name [get_full_name $inst]
      set cell [$inst liberty_cell]
      if {$cell eq "NULL"} {
        continue
      }
      set master [get_name $cell]
      if {[kept_cell $name $master] || [slower_twin $master] eq ""} {
        continue
      }
      set slack 1e9
      foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack < $slack} {
          set slack $pin_slack
        }
      }
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
        dict set instances $name $inst
      }
    }
  }
  return $worst
}

# Put back the original master of every swapped cell on the paths under the setup or hold margin, until
# none is left
# A slower flop can need more hold time, so the hold paths are checked too.
proc restore_paths {mode} {
  global original leakage_margin leakage_hold_margin
  time_mode $mode
  set restored 0
  while {1} {
    set round 0
    set ends [concat \
      [find_timing_paths -path_delay max -slack_max $leakage_margin -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] \
      [find_timing_paths -path_delay min -slack_max $leakage_hold_margin -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
    # Collect the cells first, since a swap invalidates the paths still to be read
    set found [dict create]
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq ""} {
          continue
        }
        set name [get_full_name $inst]
        if {[dict exists $original $name]} {
          dict set found $name $inst
        }
      }
    }
    dict for {name inst} $found {
      replace_cell $inst [lindex [get_lib_cells -quiet */[dict get $original $name]] 0]
      dict unset original $name
      incr round
    }
    incr restored $round
    if {$round == 0} {
      return $restored
    }
  }
}

# Restore the drivers of any slew or capacitance miss and the paths that this leaves under the margins,
# and report the mode's slack
proc check_mode {mode} {
  global original
  time_mode $mode
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set misses [sta::redirect_string_end]
  set restored 0
  foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $misses] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set name [get_full_name [$driver instance]]
      if {[dict exists $original $name]} {
        replace_cell [$driver instance] [lindex [get_lib_cells -quiet */[dict get $original $name]] 0]
        dict unset original $name
        incr restored
      }
    }
  }
  if {$restored} {
    puts "Leakage recovery: $restored drivers restored for slew or capacitance in $mode mode"
    incr restored [restore_paths $mode]
  }
  report_stage_slack leakage $mode
}

set leakage_margin 15
set leakage_hold_margin 3
set original [dict create]
set instances [dict create]
set start [clock seconds]

# Check shift mode in the second session, with the swaps of the first, and write the stage's database
if {$leakage_session ne "swap"} {
  set stream [open $swaps_file]
  foreach line [split [string trim [read $stream]] \n] {
    if {[llength $line] == 2} {
      dict set original {*}$line
    }
  }
  close $stream
  set restored [restore_paths shift]
  puts "Leakage recovery: $restored cells restored for shift mode, [expr {[clock seconds] - $start}] s"
  check_mode shift
  set to_lvt 0
  set to_rvt 0
  dict for {name master} $original {
    if {[string match *_SL $master]} {
      incr to_lvt
    } else {
      incr to_rvt
    }
  }
  set counts [count_cells]
  write_report ${leakage_out}_counts.txt [join [list \
    "Cells swapped to a slower twin: [expr {$to_lvt + $to_rvt}] ($to_lvt SLVT to LVT, $to_rvt LVT to RVT)" \
    "Standard cells (no taps or fill): [dict get $counts cells]" \
    [format "SLVT cells: %d (%.1f%%)" [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]] \n]
  write_db $build/$leakage_out.odb
  exit
}

# Swap in one batch the cells whose setup slack covers the slower twin on any path through them
# A path through a cell with slack s is at most the clock period less s long, and a twin is at most 1.5
# times as slow, so 430 ps of slack keeps a clk_core path through swapped cells above the 15 ps margin
# (clk_host's shorter period needs less). One batch only: a second batch of swaps in the same timer
# session crashed the timer on the trial runs. Paths under the margins are restored all the same.
set leakage_thresholds {430}
foreach threshold $leakage_thresholds {
  set slacks [candidate_slacks]
  set swapped 0
  dict for {name slack} $slacks {
    if {$slack < $threshold} {
      continue
    }
    set inst [dict get $instances $name]
    set master [get_name [$inst liberty_cell]]
    set twin [slower_twin $master]
    if {![dict exists $original $name]} {
      dict set original $name $master
    }
    replace_cell $inst $twin
    incr swapped
  }
  set restored 0
  foreach mode {func capture} {
    incr restored [restore_paths $mode]
  }
  puts "Leakage recovery: threshold $threshold ps, $swapped cells swapped to a slower twin, $restored restored, [expr {[clock seconds] - $start}] s"
}

# Check both modes and the design rules
foreach mode {func capture} {
  check_mode $mode
}

# Hand the swaps that stand to the shift session
set stream [open $swaps_file w]
dict for {name master} $original {
  puts $stream [list $name $master]
}
close $stream
puts "Leakage recovery: [dict size $original] cells swapped after the functional and capture modes"
write_db $build/${leakage_out}_functional.odb
