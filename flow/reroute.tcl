# Horsforth-ERB reroute of sign-off DRC markers that the detailed router does not model
# The router works from the technology LEF, which leaves out some of the kit's rules, such as V1.S.2, the
# corner-to-corner spacing of two V1 cuts that both have a 5 nm M2 end-cap. Each site in
# flow/reroute_sites.txt names a marker of the sign-off DRC report of a run. The cut layers V1 and V2 are
# blocked over a small square at the site, and the nets of every cell near the site are routed again.
# With no site listed, the routed database passes unchanged.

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
if {![llength $sites]} {
  write_db $build/reroute.odb
  write_report reroute.txt "Reroute: no site listed, routed database kept"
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
set reach [expr {round(0.5 * $dbu)}]
# Half the side of the blocked square, wider than the 23 nm corner spacing of V1.S.2
set keep [expr {round(0.06 * $dbu)}]
set tech [[ord::get_db] getTech]
set nets {}
set log {}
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
