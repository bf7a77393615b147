# Horsforth-ERB trial clock tree

set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl

# Read the placed design with its scan chains
read_stage scan
read_constraints $flow_mode
set_wire_parasitics
set_dont_use $dont_use

# Take the macro clock pins off their nets, so that the macros get no tree of their own
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] && ![string match *root_gate* [[$driver getInst] getName]]} {
      continue
    }
    lappend macro_clocks $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# Strengthen the controller and root gate cells, which drive the whole tree
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $controller_sizes $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $controller_sizes $master]]
    }
  }
}

# Strengthen the gates that drive macro clock pins
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach pin {rclk wclk} {
    set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "ICGx1_ASAP7_75t_SL"} {
      [$driver getInst] swapMaster [[ord::get_db] findMaster $bank_gate_master]
    }
  }
}

# Note where the fenced controller and root gate cells stand
# The tree builder can move a clock gate towards its loads: on the placement of the respin that mended
# design fault I14 it put both root gates and two controller ORs outside their fences, over register files,
# and the legalizer then stopped with DPL-0017 on the fences. They go back once the tree is built.
set fenced_places {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    lappend fenced_places $inst [$inst getLocation]
  }
}

# Build the tree from SLVT buffers
# The builder's own rule would widen the root net of every gated branch, 555 nets that then crowd M2 and M3
# among the cell pins; the trunk gets its rule below instead.
# Dummy loads are left out, since they only burn power in the free-running part of the tree.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -sink_clustering_buffer $clock_sink_buffer -macro_clustering_size $clock_gate_cluster_size \
  -macro_clustering_max_diameter $clock_gate_cluster_diameter -dont_use_dummy_load -repair_clock_nets -apply_ndr none

# Put the fenced cells back where they stood
set restored 0
foreach {inst location} $fenced_places {
  if {[$inst getLocation] ne $location} {
    $inst setLocation {*}$location
    incr restored
  }
}
puts "Fenced cells that the tree builder moved, put back: $restored"

# Tell a cell that the tree builder added
proc is_tree_buffer {inst} {
  return [expr {[lsearch -exact $::clock_buffers [[$inst getMaster] getName]] >= 0}]
}

# Collect the nets below a clock net that drive flops
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set drives_flop 0
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        set drives_flop 1
      }
    }
    if {$drives_flop} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Hang each macro clock pin on the register tree, through its own buffer, above the nearest leaf buffer
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set count 0
foreach {iterm net_name} $macro_clocks {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "the tree builder removed the clock net $net_name"
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance ""
  foreach leaf [leaf_nets $net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $iterm connect $net
    continue
  }

  # Climb the tree a level for each buffer that the macro's own buffer and pin load stand in for
  set feed [[[$best getInst] findITerm A] getNet]
  for {set level 1} {$level < $macro_clock_climb} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      break
    }
    set feed [[[$driver getInst] findITerm A] getNet]
  }

  incr count
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$count]
  set output [odb::dbNet_create $block macro_clock_$count]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  $iterm connect $output

  # Place the buffer in the channel beside the macro pin, just past the halo, so that the buffer input
  # rather than the macro pin takes the long wire from the feed
  set macro_box [[$iterm getInst] getBBox]
  set offset [expr {round(($macro_halo + 0.5) * [$block getDbUnitsPerMicron])}]
  if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {[$macro_box xMin] - $offset - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $offset}]
  }
  $buffer setLocation $buffer_x [expr {round($y)}]
  $buffer setPlacementStatus PLACED
}
puts "Macro clock pins hung on the register tree: $count"

# Find when a clock reaches a cell's pin, once the search has run
proc pin_arrival {inst pin} {
  sta::worst_slack_cmd max
  foreach clock {clk_core clk_host pclk} {
    set time [clock_arrival [get_pins "[$inst getName]/$pin"] $clock]
    if {$time ne ""} {
      return $time
    }
  }
  error "no clock reaches [$inst getName]/$pin"
}

# Take a buffer out, joining its loads to its input net
proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# List the tree buffers below a net, in order of depth, each with the net that feeds it
proc tree_buffers_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![is_tree_buffer $inst]} {
        continue
      }
      lappend found [list $inst $net]
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $found
}

# Take the builder's root buffer off each gate output and drive its branches from a stronger gate
# Every net gets a root buffer ahead of its first split, which adds a level below every gate.
proc collapse_gate_roots {bank_master root_master} {
  set block [ord::get_db_block]
  set collapsed 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [string match *occ_* [$gate getName]]} {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set roots {}
    foreach iterm [$output getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [is_tree_buffer $inst] && [string match clkbuf_0_* [$inst getName]]} {
        lappend roots $inst
      }
    }
    foreach inst $roots {
      bypass_buffer $inst
      incr collapsed
    }
    if {[llength $roots]} {
      set master [expr {[string match *root_gate* [$gate getName]] ? $root_master : $bank_master}]
      $gate swapMaster [[ord::get_db] findMaster $master]
    }
  }
  estimate_parasitics -placement
  puts "Gate root buffers taken out: $collapsed"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
collapse_gate_roots $bank_gate_master $root_gate_master

# Feed each root gate straight from its controller, since the tree builder put buffers between them
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach gate [$block getInsts] {
  if {![string match *root_gate* [$gate getName]] || ![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set controller_net [$clock_pin getNet]
  while {[$controller_net getFirstOutput] ne "NULL" && [is_tree_buffer [[$controller_net getFirstOutput] getInst]]} {
    set controller_net [[[[$controller_net getFirstOutput] getInst] findITerm A] getNet]
  }
  if {$controller_net eq [$clock_pin getNet]} {
    continue
  }
  set before [pin_arrival $gate CLK]
  $clock_pin disconnect
  $clock_pin connect $controller_net
  estimate_parasitics -placement
  set saved [expr {$before - [pin_arrival $gate CLK]}]

  # Take the same delay out of the controller's other branches, one balancing buffer at a time
  set chains {}
  foreach item [tree_buffers_below $controller_net] {
    lassign $item inst net
    set driver [$net getFirstOutput]
    if {[string match delaybuf* [$inst getName]] && ($driver eq "NULL" || ![string match delaybuf* [[$driver getInst] getName]])} {
      lappend chains $inst
    }
  }
  set removed 0
  foreach head $chains {
    set step [expr {[pin_arrival $head Y] - [pin_arrival $head A]}]
    set inst $head
    for {set count [expr {round($saved / $step)}]} {$count > 0 && $inst ne ""} {incr count -1} {
      set output [[$inst findITerm Y] getNet]
      set next ""
      foreach load [$output getITerms] {
        if {[$load getInst] ne $inst && [llength [$output getITerms]] == 2 && [string match delaybuf* [[$load getInst] getName]]} {
          set next [$load getInst]
        }
      }
      bypass_buffer $inst
      incr removed
      set inst $next
    }
  }
  estimate_parasitics -placement
  puts [format "Root gate %s fed from its controller, %.1f ps earlier; %d balancing buffers taken out" [$gate getName] $saved $removed]
}

# Take out the balancing chains between each clock port and its controller's own flops
# The builder delays those flops to match the trees below the gates, and the chains only add power.
foreach port {clk_core clk_host pclk scan_clk} {
  set chain {}
  foreach item [tree_buffers_below [$block findNet $port]] {
    set inst [lindex $item 0]
    if {[string match delaybuf* [$inst getName]]} {
      lappend chain $inst
    }
  }
  foreach inst $chain {
    bypass_buffer $inst
  }
  puts "Port $port: [llength $chain] balancing buffers taken out ahead of the controller"
}
estimate_parasitics -placement

# Find the leaf nets on which a register clock pin sees more than the slew limit
proc slow_leaves {limit} {
  sta::worst_slack_cmd max
  set slow {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $slow $net]} {
      continue
    }
    if {[get_property [get_pins [$inst getName]/CLK] slew_max] > $limit} {
      dict set slow $net 1
    }
  }
  return [dict keys $slow]
}

# Place a cell with its centre on the mean position of some pins
proc place_at_centre {inst iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set master [$inst getMaster]
  set count [llength $iterms]
  $inst setLocation [expr {round($sum_x / $count - [$master getWidth] / 2)}] [expr {round($sum_y / $count - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Split the slow leaf nets, each between its buffer and a copy of that buffer on the same input net
# The builder clusters registers only on nets of 200 or more, and ends a smaller gated branch at 15
# registers a leaf however far apart they sit. On the widely spread capture and replay entries the leaf
# wire then sets the slew. A copy adds no level to the tree.
proc split_slow_nets {finder limit passes} {
  global copies
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set slow [$finder $limit]
    set split 0
    foreach net $slow {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
        puts "Slow leaf [$net getName] has no tree buffer to copy"
        continue
      }
      set buffer [$driver getInst]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $buffer && [[$iterm getMTerm] getIoType] eq "INPUT"} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] < 2} {
        puts "Slow leaf [$net getName] has a single load"
        continue
      }

      # Order the loads along the longer side of the net and give the far half to the copy
      set box [$net getTermBBox]
      set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
      set ordered [lsort -real -index 0 [lmap load $loads { list [lindex [$load getAvgXY] $axis] $load }]]
      set half [expr {[llength $ordered] / 2}]
      set near [lmap item [lrange $ordered 0 [expr {$half - 1}]] { lindex $item 1 }]
      set far [lmap item [lrange $ordered $half end] { lindex $item 1 }]
      incr copies
      set copy [odb::dbInst_create $block [$buffer getMaster] clock_leaf_buffer_$copies]
      set output [odb::dbNet_create $block clock_leaf_$copies]
      $output setSigType [$net getSigType]
      [$copy findITerm A] connect [[$buffer findITerm A] getNet]
      [$copy findITerm Y] connect $output
      foreach load $far {
        $load disconnect
        $load connect $output
      }
      place_at_centre $buffer $near
      place_at_centre $copy $far
      incr split
    }
    estimate_parasitics -placement
    puts "Split pass $pass ($finder): [llength $slow] nets over $limit ps, $split split"
    if {$split == 0} {
      break
    }
  }
}
# Find the tree nets below a buffer whose wire alone delays a load by more than a limit
# After the gates take over their root buffers' loads, one buffer can be left driving leaves across
# half the core.
proc slow_wires {limit} {
  sta::worst_slack_cmd max
  set slow {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_tree_buffer $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[catch {pin_arrival $inst Y} start]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      if {[catch {pin_arrival $load [[$iterm getMTerm] getName]} time]} {
        continue
      }
      if {$time - $start > $limit} {
        lappend slow $net
        break
      }
    }
  }
  return $slow
}

set copies 0
split_slow_nets slow_leaves $clock_leaf_slew $clock_leaf_passes
split_slow_nets slow_wires $clock_wire_delay $clock_leaf_passes

# Legalize the tree buffers and split again where the move slowed a leaf
detailed_placement
estimate_parasitics -placement
split_slow_nets slow_leaves $clock_leaf_slew $clock_leaf_passes
split_slow_nets slow_wires $clock_wire_delay $clock_leaf_passes
puts "Leaf buffer copies: $copies"

# Rebuild the balancing chains from delay cells, then trim the latest paths and pad the earliest gates
# A chain of strong buffers burns clock power on every edge only to add delay.
proc chain_members {head} {
  set members [list $head]
  set inst $head
  while 1 {
    set output [[$inst findITerm Y] getNet]
    set next ""
    set loads 0
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      incr loads
      if {[string match delaybuf* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || $loads != 1} {
      break
    }
    lappend members $next
    set inst $next
  }
  return $members
}

proc delay_cell_chains {cells} {
  set block [ord::get_db_block]
  set heads {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf* [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match delaybuf* [[$driver getInst] getName]]} {
      lappend heads $inst
    }
  }
  set rebuilt 0
  set replaced 0
  set added 0
  set count 0
  foreach head $heads {
    set members [chain_members $head]
    if {[llength $members] < 2} {
      continue
    }
    set last [lindex $members end]
    set target_arrival [pin_arrival $last A]
    set target [expr {$target_arrival - [pin_arrival $head A]}]
    set input [[$head findITerm A] getNet]
    lassign [[$head findITerm A] getAvgXY] found x0 y0
    lassign [[$last findITerm A] getAvgXY] found x1 y1
    foreach inst [lrange $members 0 end-1] {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr replaced
    }
    [$last findITerm A] disconnect

    # Chain delay cells, the slowest first, until the delay is within half of the fastest cell's
    set feed $input
    set made 0
    set remaining $target
    foreach {cell delay} $cells {
      while {$remaining >= $delay - [lindex $cells end] / 2.0} {
        incr count
        set new [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_delay_$count]
        set net [odb::dbNet_create $block clock_delay_net_$count]
        $net setSigType CLOCK
        [$new findITerm A] connect $feed
        [$new findITerm Y] connect $net
        set fraction [expr {min(1.0, ($target - $remaining + $delay / 2.0) / max($target, 1.0))}]
        $new setLocation [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]
        $new setPlacementStatus PLACED
        set feed $net
        set remaining [expr {$remaining - $delay}]
        incr made
      }
    }
    [$last findITerm A] connect $feed

    # Take delay cells out from the end of the new chain while the branch arrives late
    estimate_parasitics -placement
    while {$made > 0 && [pin_arrival $last A] > $target_arrival + 8} {
      set cell [[[$last findITerm A] getNet] getFirstOutput]
      if {$cell eq "NULL" || ![string match clock_delay_* [[$cell getInst] getName]]} {
        break
      }
      bypass_buffer [$cell getInst]
      estimate_parasitics -placement
      incr made -1
    }
    puts [format "Chain at %s: %d buffers, %.1f ps; %d delay cells, %.1f ps late" [$last getName] [expr {[llength $members] - 1}] $target $made [expr {[pin_arrival $last A] - $target_arrival}]]
    incr added $made
    incr rebuilt
  }
  estimate_parasitics -placement
  puts "Balancing chains rebuilt from delay cells: $rebuilt, $replaced buffers replaced by $added delay cells"
}

# Swap each balancing buffer that drives at most a few cell inputs to a smaller buffer
proc shrink_light_balancing_buffers {master_name max_loads} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf* [$inst getName]] || [[$inst getMaster] getName] eq $master_name} {
      continue
    }
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        incr loads
      }
    }
    if {$loads <= $max_loads} {
      $inst swapMaster $master
      incr swapped
    }
  }
  estimate_parasitics -placement
  puts "Light balancing buffers swapped to $master_name: $swapped"
}

# Size each leaf buffer of the built tree to its load: swap a buffer whose loads are all clock sinks to the
# smaller cell where every load's slew stays within the limit and the buffer's output comes at most
# delay_limit ps later. The builder puts its largest buffer at every leaf, and the leaves carry most of the
# tree's internal power; the balancing that follows takes up the added delay. All leaves are swapped at once
# and timed once, and those that break a limit go back.
proc size_leaf_buffers {large_name small_name slew_limit delay_limit} {
  set block [ord::get_db_block]
  set large [[ord::get_db] findMaster $large_name]
  set small [[ord::get_db] findMaster $small_name]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $large || ![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      if {[is_tree_buffer [$iterm getInst]]} {
        set loads {}
        break
      }
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    # A leaf that no functional clock reaches, such as scan_clk's own, keeps its cell
    if {[llength $loads] && ![catch {pin_arrival $inst Y} before]} {
      lappend leaves $inst $loads $before
    }
  }
  foreach {inst loads before} $leaves {
    $inst swapMaster $small
  }
  set swapped 0
  set kept 0
  set reverted {}
  foreach {inst loads before} $leaves {
    set later [expr {[pin_arrival $inst Y] - $before}]
    set slew 0
    foreach load $loads {
      set slew [expr {max($slew, [get_property [get_pins $load] slew_max])}]
    }
    if {$later > $delay_limit || $slew > $slew_limit} {
      lappend reverted $inst
    } else {
      incr swapped
    }
  }
  foreach inst $reverted {
    $inst swapMaster $large
  }
  estimate_parasitics -placement
  puts "Leaf buffers sized to their load: $swapped swapped to $small_name, [llength $reverted] kept as $large_name"
}

# Find a domain's controller gate: the first clock gate past the port and its buffers
proc domain_controller {port} {
  set pending [list [[ord::get_db_block] findNet $port]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        return $inst
      }
    }
  }
  error "no clock controller found on $port"
}

# List the flop and macro clock pins below a net, through every cell but the flops
proc clock_sinks_below {net} {
  set sinks {}
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        if {$pin in {rclk wclk}} {
          lappend sinks "[$inst getName]/$pin"
        }
      } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
        if {$pin eq "CLK"} {
          lappend sinks "[$inst getName]/CLK"
        }
      } else {
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Take balancing buffers out of the paths to a domain's latest sinks while the earliest sink below each

# Find the earliest register or macro clock pin below a net
proc earliest_below {net clock} {
  sta::worst_slack_cmd max
  set lowest ""
  foreach name [clock_sinks_below $net] {
    set time [clock_arrival [get_pins $name] $clock]
    if {$time ne "" && ($lowest eq "" || $time < $lowest)} {
      set lowest $time
    }
  }
  return $lowest
}

# Put delay cells ahead of each cell that drives clock pins below a net, so that none of them is reached
# before a given time, as far as the cell's latest pin allows
proc lift_leaves_below {net clock earliest latest} {
  global clock_pad_cells pads
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set leaves {}
  foreach name [clock_sinks_below $net] {
    set time [clock_arrival [get_pins $name] $clock]
    if {$time eq ""} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
    if {[llength $driver] == 1} {
      dict lappend leaves [sta::sta_to_db_inst [$driver instance]] $time
    }
  }
  set cell [lindex $clock_pad_cells end-1]
  set delay [lindex $clock_pad_cells end]
  set lifted 0
  dict for {leaf times} $leaves {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    if {$low >= $earliest} {
      continue
    }
    set count [expr {int(ceil(($earliest - $low) / $delay))}]
    while {$count > 0 && $high + $count * $delay > $latest} {
      incr count -1
    }
    if {$count == 0} {
      continue
    }
    set input [$leaf findITerm [expr {[$leaf findITerm A] ne "NULL" ? "A" : "CLK"}]]
    set feed [$input getNet]
    $input disconnect
    lassign [$input getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      incr pads
      set new [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_lift_$pads]
      set output [odb::dbNet_create $block clock_lift_net_$pads]
      $output setSigType CLOCK
      [$new findITerm A] connect $feed
      [$new findITerm Y] connect $output
      $new setLocation [expr {round($x)}] [expr {round($y)}]
      $new setPlacementStatus PLACED
      set feed $output
    }
    $input connect $feed
    incr lifted
  }
  if {$lifted} {
    estimate_parasitics -placement
  }
  return $lifted
}


# Hang the ungated registers' leaf buffers below each root gate on the trunk nets that feed the bank gates
# The builder gives the registers without a bank gate a tree of their own across the whole core, four levels
# deep behind a balancing chain. The trunk already reaches every part of the core a gate's delay ahead of
# the gated registers, so each leaf takes its clock from the nearest trunk net that feeds bank gates, and the
# separate tree and its chain are taken out.
proc hang_ungated_leaves {root} {
  set block [ord::get_db_block]
  set trunk {}
  set leaves {}
  set pending [list [[$root findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set gates 0
    set flops 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        incr gates
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        incr flops
      } elseif {[is_tree_buffer $inst] || [string match clock_delay_* [$inst getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    set driver [$net getFirstOutput]
    if {$gates} {
      lappend trunk $net
    } elseif {$flops && $driver ne "NULL" && [is_tree_buffer [$driver getInst]]} {
      lappend leaves [$driver getInst]
    }
  }
  if {![llength $trunk]} {
    return
  }

  # Move each leaf buffer onto the trunk net whose buffer is nearest
  # Judged from the net's centre, a leaf could hang at the far end of a long trunk wire, whose delay the
  # placement estimate reads badly: such leaves were the earliest registers once extracted.
  set moved 0
  foreach leaf $leaves {
    set input [$leaf findITerm A]
    lassign [$input getAvgXY] found x y
    set best ""
    set best_distance ""
    foreach net $trunk {
      lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {[$input getNet] eq $best} {
      continue
    }
    $input disconnect
    $input connect $best
    incr moved
  }

  # Take out the tree cells left without loads
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![is_tree_buffer $inst] && ![string match clock_delay_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set loads 0
      if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
          if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            incr loads
          }
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        incr removed
        set again 1
      }
    }
  }
  estimate_parasitics -placement
  puts "Root gate [$root getName]: [llength $leaves] ungated leaf buffers, $moved hung on [llength $trunk] trunk nets, $removed tree cells taken out"
}


# Give the bank gates whose branch spreads across the core the strongest gate
proc upsize_wide_gates {limit master} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set swapped 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [regexp {occ_|root_gate} [$gate getName]]} {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    if {double([$box dx] + [$box dy]) / $units > $limit} {
      $gate swapMaster [[ord::get_db] findMaster $master]
      incr swapped
    }
  }
  estimate_parasitics -placement
  puts "Bank gates wider than $limit um swapped to $master: $swapped"
}


# Put a buffer back where one was taken out, driving the same loads
proc restore_buffer {undo name} {
  lassign $undo master location input loads
  insert_clock_buffer $master $name ${name}_net $input $loads $location
}

# Put a clock buffer at a location, fed from the input net, with the loads moved onto its new output net
proc insert_clock_buffer {master name net_name input loads location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# stays inside the skew target, until the insertion delay meets its target
proc trim_balancing_buffers {port clock insertion_target skew_target} {
  set gate [domain_controller $port]
  set start [pin_arrival $gate CLK]
  set floor [expr {$start + $insertion_target - $skew_target}]
  set removed 0
  set undo ""
  set previous ""
  for {set round 0} {$round < 100} {incr round} {
    sta::worst_slack_cmd max
    set latest ""
    set latest_time ""
    set earliest_time ""
    foreach name [clock_sinks_below [[$gate findITerm GCLK] getNet]] {
      set time [clock_arrival [get_pins $name] $clock]
      if {$time eq ""} {
        continue
      }
      if {$latest_time eq "" || $time > $latest_time} {
        set latest $name
        set latest_time $time
      }
      if {$earliest_time eq "" || $time < $earliest_time} {
        set earliest_time $time
      }
    }
    puts [format "Trim %s round %d: insertion %.1f, skew %.1f, latest %s" $port $round [expr {$latest_time - $start}] [expr {$latest_time - $earliest_time}] $latest]

    # Put the last buffer back when taking it out loaded its driver so much that the latest register came later
    if {$undo ne "" && $latest_time > $previous + 0.5} {
      incr ::pads
      restore_buffer $undo trim_restored_$::pads
      estimate_parasitics -placement
      incr removed -1
      puts "Trim $port: the last buffer taken out made the latest register later, and is back"
      break
    }
    set undo ""
    set previous $latest_time
    if {$latest_time - $start <= $insertion_target} {
      break
    }

    # Walk up from the latest sink to the controller, trying the nearest balancing buffer first
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $latest]]]
    set done 0
    while {!$done} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [$driver getInst] eq $gate} {
        break
      }
      set inst [$driver getInst]
      set input [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]
      if {[regexp {^(delaybuf|clock_delay_)} [$inst getName]]} {
        set step [expr {[pin_arrival $inst Y] - [pin_arrival $inst A]}]
        set lowest [earliest_below [[$inst findITerm Y] getNet] $clock]
        if {$lowest ne "" && $lowest - $step < $floor} {
          set lifted [lift_leaves_below [[$inst findITerm Y] getNet] $clock [expr {$floor + $step}] $latest_time]
          if {$lifted} {
            set lowest [earliest_below [[$inst findITerm Y] getNet] $clock]
          }
        }
        if {$lowest ne "" && $lowest - $step >= $floor} {
          set loads {}
          foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {[$load getInst] ne $inst} {
              lappend loads $load
            }
          }
          set undo [list [$inst getMaster] [$inst getLocation] [[$inst findITerm A] getNet] $loads]
          bypass_buffer $inst
          estimate_parasitics -placement
          incr removed
          set done 1
          break
        }
      }
      set net [[$inst findITerm $input] getNet]
    }
    if {!$done} {
      break
    }
  }
  puts "Trim $port: $removed balancing buffers taken out"
}

# Delay the leaf buffers whose registers arrive too early for the skew target below the insertion target
# Taking out the builder's root buffers and trimming chains leaves some branches short. A leaf is padded
# only as far as its own latest register allows.
proc pad_early_leaves {port clock insertion_target skew_target cells} {
  global pads
  set block [ord::get_db_block]
  set gate [domain_controller $port]
  set start [pin_arrival $gate CLK]
  sta::worst_slack_cmd max
  set leaves {}
  set latest ""
  foreach name [clock_sinks_below [[$gate findITerm GCLK] getNet]] {
    set time [clock_arrival [get_pins $name] $clock]
    if {$time eq ""} {
      continue
    }
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {[is_tree_buffer $inst]} {
      dict lappend leaves $inst $time
    }
  }
  set floor [expr {min($latest, $start + $insertion_target) - $skew_target}]
  set padded 0
  set count 0
  dict for {leaf times} $leaves {
    set early [tcl::mathfunc::min {*}$times]
    set room [expr {$latest - [tcl::mathfunc::max {*}$times]}]
    set needed [expr {min($floor + 3 - $early, $room)}]
    if {$early >= $floor || $needed <= 0} {
      continue
    }

    # Chain delay cells ahead of the leaf buffer, the slowest first
    set input [$leaf findITerm A]
    set feed [$input getNet]
    lassign [$input getAvgXY] found x y
    set added 0
    set made 0
    # The fastest cell may overshoot, as far as the leaf's own latest register allows
    set fastest [lindex $cells end]
    foreach {cell delay} $cells {
      while {($delay > $fastest && $needed - $added >= $delay * 0.75) || ($delay == $fastest && $added < $needed && $added + $delay <= $room)} {
        if {$made == 0} {
          $input disconnect
        }
        incr count
        incr made
        incr pads
        set new [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_pad_$pads]
        set net [odb::dbNet_create $block clock_pad_net_$pads]
        $net setSigType CLOCK
        [$new findITerm A] connect $feed
        [$new findITerm Y] connect $net
        $new setLocation [expr {round($x)}] [expr {round($y)}]
        $new setPlacementStatus PLACED
        set feed $net
        set added [expr {$added + $delay}]
      }
    }
    if {$made} {
      $input connect $feed
      incr padded
    }
  }
  estimate_parasitics -placement
  puts [format "Pad %s: %d leaves delayed with %d cells, skew floor %.1f ps" $port $padded $count [expr {$floor - $start}]]
}

# List the tree buffers that keep running while every bank gate is closed
# From a clock port through its buffers, the controller, the OR and the root gate to the bank gates: the
# port's buffers, the trunk with its balancing cells, the ungated leaves and the controller's free clock.
# The walk passes the controllers' functional gates and the root gates, and stops at any other clock gate.
proc free_running_buffers {port} {
  set found {}
  set seen {}
  set pending [list [[ord::get_db_block] findNet $port]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} $name]} {
        continue
      }
      if {[string match ICG* $name] && ![regexp {(root_gate|occ_fast_gate|occ_apb_gate)} [$inst getName]]} {
        continue
      }
      if {[is_tree_buffer $inst]} {
        lappend found $inst
      }
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# Shrink the free-running buffers of a domain as far as its latest clock pin and the leaf slew allow
# In the specification's idle state only these buffers and the clock pins that they reach still toggle.
# In the idle run of run p1250, 157 BUFx12 among them took 1.3 mW of the 2.8 mW of idle switching and
# internal power at TT, and the same cells as BUFx8 would have taken 0.27 mW less. Each buffer takes the
# smallest tree buffer size that keeps every register and macro clock pin below it no later than the
# domain's latest pin, and the slew at its loads within the leaf limit; otherwise it keeps its size.
proc shrink_free_running_buffers {port clock sizes slew_limit} {
  set gate [domain_controller $port]
  sta::worst_slack_cmd max
  set ceiling ""
  foreach name [clock_sinks_below [[$gate findITerm GCLK] getNet]] {
    set time [clock_arrival [get_pins $name] $clock]
    if {$time ne "" && ($ceiling eq "" || $time > $ceiling)} {
      set ceiling $time
    }
  }
  set shrunk 0
  set candidates 0
  foreach inst [free_running_buffers $port] {
    set first [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$first < 0 || $first == [llength $sizes] - 1} {
      continue
    }
    incr candidates
    set output [[$inst findITerm Y] getNet]
    set sinks [lmap name [clock_sinks_below $output] { get_pins $name }]
    set loads {}
    foreach load [$output getITerms] {
      if {[[$load getMTerm] getIoType] eq "INPUT"} {
        lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
    }
    set kept [$inst getMaster]
    foreach size [lrange $sizes [expr {$first + 1}] end] {
      # A swapped cell's nets lose their estimated wires until they are estimated again
      $inst swapMaster [[ord::get_db] findMaster $size]
      estimate_cell_nets $inst
      sta::worst_slack_cmd max
      set fits 1
      foreach pin $sinks {
        set time [clock_arrival $pin $clock]
        if {$time ne "" && $time > $ceiling} {
          set fits 0
          break
        }
      }
      if {$fits} {
        foreach pin $loads {
          if {[get_property $pin slew_max] > $slew_limit} {
            set fits 0
            break
          }
        }
      }
      if {!$fits} {
        break
      }
      set kept [$inst getMaster]
    }
    if {$kept ne [$inst getMaster]} {
      $inst swapMaster $kept
      estimate_cell_nets $inst
    }
    if {[$kept getName] ne [lindex $sizes $first]} {
      incr shrunk
    }
  }
  sta::worst_slack_cmd max
  puts [format "Shrink %s: %d of %d free-running buffers made smaller below a ceiling of %.1f ps" $port $shrunk $candidates $ceiling]
}

# Give the free-running branch of each root gate's clock a buffer of its own beside the controller
# The controller's OR drove the root gate and the heads of the free-running tree, up to 50 um away, on one
# net, and that wire set the shared stage: 75.7 ps against its budget of 75 at SS on the placement estimate
# of commit 19e5b89 (79.6 in shift).
proc isolate_free_branches {} {
  global block clock_sink_buffer
  set master [[ord::get_db] findMaster $clock_sink_buffer]
  set count 0
  foreach gate [$block getInsts] {
    if {![string match *root_gate* [$gate getName]] || ![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set net [[$gate findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    set others {}
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getIoType] eq "INPUT" && [[$load getInst] getName] ne [$gate getName]} {
        lappend others $load
      }
    }
    if {$driver eq "NULL" || ![llength $others]} {
      continue
    }

    # Move every load but the root gate onto the new buffer, placed at the driver in its fence
    set source [$driver getInst]
    set buffer [insert_clock_buffer $master free_branch_buffer_$count free_branch_$count $net $others [$source getLocation]]
    if {[$source getGroup] ne "NULL"} {
      [$source getGroup] addInst $buffer
    }
    puts "Free-running branch of [$gate getName]: [llength $others] loads moved onto free_branch_buffer_$count"
    incr count
  }
  estimate_parasitics -placement
}

isolate_free_branches
foreach gate [$block getInsts] {
  if {[string match *root_gate* [$gate getName]] && [string match ICG* [[$gate getMaster] getName]]} {
    hang_ungated_leaves $gate
  }
}

# Split the trunk nets again where a hung leaf still sits far from its buffer
# Behind a long trunk wire and a pad cell, the earliest registers of run p1250 of 1d2cd24 arrived up to 26 ps
# before the placement estimate once extracted, since the router takes long clock nets to the upper layers.
split_slow_nets slow_wires $clock_wire_delay $clock_leaf_passes
size_leaf_buffers $clock_sink_buffer $clock_leaf_small $clock_leaf_slew $clock_leaf_delay
upsize_wide_gates $wide_gate_span $root_gate_master
delay_cell_chains $clock_delay_cells
shrink_light_balancing_buffers $clock_light_buffer 2
set pads 0
foreach port {clk_core clk_host} {
  foreach round {1 2} {
    pad_early_leaves $port $port $clock_insertion_target $clock_skew_target $clock_pad_cells
    trim_balancing_buffers $port $port $clock_insertion_target $clock_skew_target
  }
  pad_early_leaves $port $port $clock_insertion_target $clock_skew_target $clock_pad_cells
}
detailed_placement
estimate_parasitics -placement

# Report the worst register and macro clock pin slew
sta::worst_slack_cmd max
foreach kind {register macro} {
  set worst 0
  set worst_pin ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$kind eq "macro"} {
      set pins [expr {[$master isBlock] ? {rclk wclk} : {}}]
    } else {
      set pins [expr {[regexp {^(DFF|SDF)} [$master getName]] ? "CLK" : {}}]
    }
    foreach pin $pins {
      set slew [get_property [get_pins [$inst getName]/$pin] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [$inst getName]/$pin
      }
    }
  }
  puts [format "Worst %s clock pin slew: %.1f ps at %s" $kind $worst $worst_pin]
}

# Give the trunk of each domain double width and double spacing: the nets that leave the fenced controller
# and root gate cells for a clock pin or a tree buffer, and the nets of the buffers that they drive directly
create_ndr -name clock_trunk -spacing *2 -width *2
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
      }
      set buffers {}
      set clocks 0
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {[[$load getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        if {[is_tree_buffer $cell]} {
          lappend buffers $cell
        } elseif {[string match ICG* [[$cell getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
          incr clocks
        }
      }
      if {[llength $buffers] + $clocks == 0} {
        continue
      }
      lappend trunk $net
      foreach buffer $buffers {
        lappend trunk [[$buffer findITerm Y] getNet]
      }
    }
  }
}
set trunk [lsort -unique $trunk]
foreach net $trunk {
  $net setNonDefaultRule $trunk_rule
}
puts "Clock trunk nets with double width and spacing: [llength $trunk]"
write_report clock_trunk.txt [join [lmap net $trunk { $net getName }] \n]

# Legalize the tree buffers
detailed_placement
check_placement -verbose

# Connect the new cells to the supplies and check the grid
global_connect
check_supplies

# Read the constraints again with the tree built, for the port budgets
estimate_parasitics -placement
read_constraints $flow_mode 1

# Shrink the free-running buffers last, timed as the clock report times the tree
# A smaller buffer keeps its origin and fits inside the place of the larger one, so the placement stays legal.
foreach port {clk_core clk_host pclk} {
  shrink_free_running_buffers $port $port $clock_free_sizes $clock_leaf_slew
}
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

write_db $build/cts.odb
