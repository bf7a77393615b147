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

# Build the tree from SLVT buffers
# The builder's own rule would widen the root net of every gated branch, 555 nets that then crowd M2 and M3
# among the cell pins; the trunk gets its rule below instead.
# Dummy loads are left out, since they only burn power in the free-running part of the tree.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -sink_clustering_buffer $clock_sink_buffer -macro_clustering_size $clock_gate_cluster_size \
  -macro_clustering_max_diameter $clock_gate_cluster_diameter -dont_use_dummy_load -repair_clock_nets -apply_ndr none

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
proc split_slow_leaves {limit passes} {
  global copies
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set slow [slow_leaves $limit]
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
    puts "Leaf split pass $pass: [llength $slow] leaf nets over $limit ps, $split split"
    if {$split == 0} {
      break
    }
  }
}
set copies 0
split_slow_leaves $clock_leaf_slew $clock_leaf_passes

# Legalize the tree buffers and split again where the move slowed a leaf
detailed_placement
estimate_parasitics -placement
split_slow_leaves $clock_leaf_slew $clock_leaf_passes
puts "Leaf buffer copies: $copies"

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
report_worst_slack -max
report_worst_slack -min

write_db $build/cts.odb
