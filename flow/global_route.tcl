# Horsforth-ERB global routing

set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl

# Repair on the global routes: slew and capacitance margins in percent, setup and hold margins in ps
set route_slew_margin 40
set route_cap_margin 10
set route_setup_margin 25
# The hold margin is the tree stage's, measured on the placement estimate (settings.tcl)
set route_hold_margin $hold_margin

# Read the repaired design at the slow and fast corners
read_stage repair {SS FF}
set_wire_parasitics
set_dont_use $dont_use
read_constraints $flow_mode 1

# Route signals up to M7, since M8 and M9 carry the power mesh
set_routing_layers -signal [join $route_layers -] -clock [join $route_layers -]
set_global_routing_layer_adjustment [join $route_layers -] $layer_adjustment

# Route globally
# A single gcell of M6 stays one track over after layer assignment, so the overflow that is left goes to
# the detailed router, whose violation count is the measure.
global_route -allow_congestion -verbose

# Repair slew and capacitance on the global routes, with the test controls free, and route the changed nets again
# The extracted wires give the far loads of long nets up to 1.67 times the slew of the global routes: on
# run p1250 of 20b0131, net4834 (one BUFx5, 12 loads over 111 um) read 204 ps on the global routes and
# 337 ps extracted, with 35% more wire capacitance, and the 30% margin that the repair had then left it
# over the 320 ps limit. The repair aims 40% below the limit, which that ratio takes to 307 ps. A second
# pass takes the nets that the first one's legalization and new routes made longer.
unset_case_analysis [get_ports {test_mode scan_en}]
foreach pass {1 2} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  detailed_placement
  global_route -end_incremental -allow_congestion
}

# Repair what the global routes broke in the functional and capture modes, and route the changed nets again
# Shift mode follows in a session of its own (shift_repair.tcl).
foreach mode {func capture} {
  read_constraints $mode 1
  estimate_parasitics -global_routing
  report_stage_slack global_route $mode
  set broken 0
  foreach corner [sta::scenes] {
    if {[sta::worst_slack -max -corner $corner] < $route_setup_margin ||
        [sta::worst_slack -min -corner $corner] < $route_hold_margin} {
      set broken 1
    }
  }
  if {$broken} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
    unset_dont_use $hold_buffers
    repair_timing -hold -setup_margin $route_setup_margin -hold_margin $route_hold_margin
    set_dont_use $hold_buffers
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    report_stage_slack global_route_repair $mode
  }
}

# Repair slew and capacitance once more, with the margin, since the timing repair above resizes and moves
# cells and buffers nets without it. On run p1250 of 9e2336c, net5073 (one BUFx5, three loads over 104 um
# across the macro row) read 372.9 ps at its far loads on the extracted wires, against the limit of 320.
read_constraints func 1
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
detailed_placement
global_route -end_incremental -allow_congestion

# Report both modes on the final global routes
foreach mode {func capture} {
  read_constraints $mode 1
  estimate_parasitics -global_routing
  report_stage_slack global_route_final $mode
}
report_check_types -max_slew -max_capacitance -violators

# Check antennas, of which the kit's technology has no rules
check_antennas -report_file $build/reports/antennas.txt

write_db $build/global_route_functional.odb
