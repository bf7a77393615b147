# Horsforth-ERB scan shift timing repair

# A session times one mode with port budgets on one clock: OpenSTA cannot replace an input delay that has a
# reference pin, so shift mode, whose ports are timed on scan_clk, is repaired in a session of its own.
set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl
set stage_in $::env(ERB_SHIFT_IN)
set stage_out $::env(ERB_SHIFT_OUT)
set parasitics $::env(ERB_SHIFT_PARASITICS)

# Read the stage at the slow and fast corners, in shift mode with the tree built
read_stage $stage_in {SS FF}
set_wire_parasitics
set_dont_use $dont_use
read_constraints shift 1
if {$parasitics eq "global_routing"} {
  set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
  set_global_routing_layer_adjustment [join $route_layers -] $layer_adjustment
}
estimate_parasitics -$parasitics
report_stage_slack ${stage_in}_before_shift shift

# On the global routes, time the clock paths with a wider derate while the chains are repaired
# The global routes' estimate misses the extracted hold slack most where the launching and capturing
# registers hang on different branches, since the unshared clock wires are estimated. On run p1250 of
# 20b0131 at FF in shift mode, endpoint slack moved by 0.1 ps on average (2.6 ps rms) from the global routes
# to the extracted wires, but down by up to 15.6 ps on such paths: replay_ring[0]'s write pointer
# synchronizer read 12.7 ps on the global routes and -2.9 ps at sign-off. Three more points of clock derate
# on each side took every endpoint that came out under 5 ps extracted (13 of them) below the 10 ps margin,
# while the mean change stayed small. Setup in shift mode has hundreds of ps to spare.
if {$parasitics eq "global_routing"} {
  lassign $route_shift_clock_derate early late
  set_timing_derate -early -clock $early
  set_timing_derate -late -clock $late
}

# Repair the chains' hold, and setup if any path misses it, until both meet their margins
# One round can leave endpoints under the margin once the new buffers are legalized and, on the global
# routes, routed: on the respin's global routes the first round left 5 scan links at -1.7 ps at FF, and
# the routed stage's repair times only the functional and capture modes. A round runs again while any
# corner misses, three rounds at most.
proc shift_misses {} {
  foreach corner [sta::scenes] {
    if {[sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < $::hold_margin} {
      return 1
    }
  }
  return 0
}
for {set round 1} {$round <= 3 && [shift_misses]} {incr round} {
  if {$parasitics eq "global_routing"} {
    global_route -start_incremental
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  unset_dont_use $hold_buffers
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
  set_dont_use $hold_buffers
  detailed_placement
  # Mirror here only inside the incremental route, since the repair stage mirrors in a session of its own
  # (mirror.tcl)
  if {$parasitics eq "global_routing"} {
    optimize_mirroring
  }
  check_placement -verbose
  if {$parasitics eq "global_routing"} {
    global_route -end_incremental -allow_congestion
  }
  global_connect
  check_supplies
  estimate_parasitics -$parasitics
  report_stage_slack ${stage_in}_shift_round_$round shift
}
# Report with the constraints' own derates (constraints/erb_environment.sdc)
if {$parasitics eq "global_routing"} {
  set_timing_derate -early -clock 0.95
  set_timing_derate -late -clock 1.05
}
report_stage_slack ${stage_in}_shift shift

write_db $build/$stage_out.odb
