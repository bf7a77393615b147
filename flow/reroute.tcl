# Horsforth-ERB reroute of sign-off DRC markers that the detailed router does not model, and of nets too
# long for their driver
# The router works from the technology LEF, which leaves out some of the kit's rules, such as V1.S.2, the
# corner-to-corner spacing of two V1 cuts that both have a 5 nm M2 end-cap. Each site in
# flow/reroute_sites.txt names a marker of the sign-off DRC report of a run. The cut layers V1 and V2 are
# blocked over a small square at the site, and the nets of every cell near the site are routed again.
# Each net in flow/reroute_nets.txt gets a buffer for its far loads, where the routed wire left them over
# the Liberty slew limit. With no site or net listed, the routed database passes unchanged.

set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl

read_stage route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the sites: x and y in um, then the rule and the run that reported it
set sites {}
set stream [open $flow/reroute_sites.txt]
foreach line [split [read $stream] \n] {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} {
    continue
  }
  if {![regexp {^([0-9.]+)\s+([0-9.]+)$} $line -> x y]} {
    error "reroute_sites.txt: cannot read '$line'"
  }
  lappend sites [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}
close $stream

# Read the nets whose far loads take a buffer of their own: the net, the buffer's place in um, and the loads
set far_nets {}
set stream [open $flow/reroute_nets.txt]
foreach line [split [read $stream] \n] {
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} {
    continue
  }
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(.+)$} $line -> net_name x y loads]} {
    error "reroute_nets.txt: cannot read '$line'"
  }
  lappend far_nets [list $net_name $x $y $loads]
}
close $stream
if {![llength $sites] && ![llength $far_nets]} {
  write_db $build/reroute.odb
  write_report reroute.txt "Reroute: no site or net listed, routed database kept"
  exit
}

# Cells that hold pins: no fill, decap or tap
proc is_logic {inst} {
  return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]}]
}

# Cells whose outline comes within a distance of a point, in database units
proc cells_near {x y reach} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] <= $x + $reach && [$box xMax] >= $x - $reach && [$box yMin] <= $y + $reach && [$box yMax] >= $y - $reach} {
      lappend found $inst
    }
  }
  return $found
}

global_route -start_incremental
set nets {}
set log {}

# Nearest place to a point, within 10 um, where a cell of the given width covers only fill: row, x and y
proc free_spot {x y width} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [cells_near $x $y [expr {10000 + $width}]] {
    if {[is_logic $inst]} {
      set cell [$inst getBBox]
      lappend boxes [list [$cell xMin] [$cell xMax] [$cell yMin]]
    }
  }
  set best ""
  set best_distance 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) > 10000 || [$box xMax] < $x - 10000 || [$box xMin] > $x + 10000} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set row_y [$box yMin]
    for {set px [$box xMin]} {$px + $width <= [$box xMax]} {incr px $site_width} {
      set distance [expr {abs($px - $x) + abs($row_y - $y)}]
      if {$distance > 10000 || ($best ne "" && $distance >= $best_distance)} {
        continue
      }
      set free 1
      foreach cell_box $boxes {
        lassign $cell_box left right bottom
        if {$right > $px && $left < $px + $width && $bottom == $row_y} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $row $px $row_y]
        set best_distance $distance
      }
    }
  }
  return [expr {$best eq "" ? [list "" 0 0] : $best}]
}

# Give the far loads of each listed net a buffer on free sites near them
# Fill is taken out under the buffer and put back around it afterwards.
set far_buffer_master BUFx4_ASAP7_75t_L
set buffered 0
foreach far $far_nets {
  lassign $far net_name x y loads
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "reroute: no net $net_name"
  }
  set master [[ord::get_db] findMaster $far_buffer_master]
  lassign [free_spot [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [$master getWidth]] row px py
  if {$row eq ""} {
    error "reroute: no free sites near ($x, $y) for the buffer of $net_name"
  }
  set right [expr {$px + [$master getWidth]}]
  foreach inst [cells_near $px $py [$master getWidth]] {
    set box [$inst getBBox]
    if {[$box xMax] > $px && [$box xMin] < $right && [$box yMin] == $py} {
      odb::dbInst_destroy $inst
    }
  }
  incr buffered
  set buffer [odb::dbInst_create $block $master far_buffer_$buffered]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $px $py
  $buffer setPlacementStatus FIRM
  set far_net [odb::dbNet_create $block far_net_$buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  foreach load $loads {
    lassign [split $load /] inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    $iterm disconnect
    $iterm connect $far_net
  }
  dict set nets $net_name $net
  dict set nets [$far_net getName] $far_net
  lappend log [format "Net %s: %s at (%.3f, %.3f) drives %s" $net_name [$master getName] \
    [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] [join $loads {, }]]
}
if {$buffered} {
  global_connect
  filler_placement $fill_cells
}

set reach [expr {round(0.5 * $dbu)}]
# Half the side of the blocked square, wider than the 23 nm corner spacing of V1.S.2
set keep [expr {round(0.06 * $dbu)}]
set tech [[ord::get_db] getTech]
foreach {x y} $sites {
  set near {}
  foreach inst [cells_near $x $y [expr {20 * $reach}]] {
    if {[is_logic $inst]} {
      lappend near $inst
    }
  }
  set under ""
  foreach inst $near {
    set box [$inst getBBox]
    if {[$box xMin] <= $x && [$box xMax] >= $x && [$box yMin] <= $y && [$box yMax] >= $y} {
      set under $inst
    }
  }
  if {$under eq ""} {
    error [format "reroute: no cell under the site at (%.3f, %.3f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }

  # Block the cut layers V1 and V2 over a small square at the site, so that the router puts its vias elsewhere
  # Mirroring the cell under the site of run p1250 in place left the marker 10 nm from where it was: the
  # router chose the same access point on the clock pin, which spans most of the cell.
  foreach layer {V1 V2} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$x - $keep}] [expr {$y - $keep}] \
      [expr {$x + $keep}] [expr {$y + $keep}]
  }
  lappend log [format "Site (%.3f, %.3f): V1 and V2 blocked within %.3f um, under %s" [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [expr {double($keep) / $dbu}] [$under getName]]

  # Route again the nets of every cell near the site
  foreach inst [cells_near $x $y $reach] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
lappend log "Nets routed again: [dict size $nets]"
global_route -end_incremental -allow_congestion

# Route the changed nets in detail
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
detailed_route -output_drc $build/reports/reroute_drc.rpt -drc_report_iter_step 10 -droute_end_iter 40 -verbose 1
set violations 0
if {[file exists $build/reports/reroute_drc.rpt]} {
  set stream [open $build/reports/reroute_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
lappend log "Detailed route violations after the reroute: $violations"
write_report reroute.txt [join $log \n]
puts [join $log \n]
write_db $build/reroute.odb
