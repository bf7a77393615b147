# Horsforth-ERB final database, views and routed timing

set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl

# Read the routed and repaired design at the slow and fast corners
read_stage eco {SS FF}
set_wire_parasitics

# Connect every cell to the supplies and check the grid and the placement
global_connect
check_supplies
check_placement -verbose

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Count cells and fill; the sign-off command's routing check gives the wire length
set block [ord::get_db_block]
set counts [count_cells]
set fill 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
    incr fill
  }
}
write_report final_counts.txt [join [list \
  "Standard cells (no taps or fill): [dict get $counts cells]" \
  [format "Standard cell area: %.1f um2" [dict get $counts area]] \
  "Buffers and inverters: [dict get $counts buffers]" \
  [format "SLVT cells: %d (%.1f%%)" [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]] \
  "Fill and decap cells: $fill"] \n]

# Extract the parasitics and give them to both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final.spef

# Report the routed slack in the functional and capture modes, reading the parasitics after the constraints'
# loads; sign-off times shift mode
foreach mode {func capture} {
  read_constraints $mode 1
  foreach corner [sta::scenes] {
    read_spef -corner $corner $build/final.spef
  }
  report_stage_slack final $mode
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $build/reports/final_paths_$mode.txt
  report_checks -path_delay min -group_path_count 10 -format end > $build/reports/final_hold_$mode.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
