# Horsforth-ERB timing repair after the clock tree

set flow [file dirname [file normalize [info script]]]
source $flow/common.tcl

# Slew and capacitance margins in percent, and the fanout limit, of the repair on the placement estimate
set repair_slew_margin 20
set repair_cap_margin 10
set repair_max_fanout 24

# Read the tree at the slow and fast corners, the macros by their typical view in both
read_stage cts {SS FF}
set_wire_parasitics
set_dont_use $dont_use

# Read the constraints again with the tree built, so that the port budgets follow the clock arrival
read_constraints $flow_mode 1
estimate_parasitics -placement
report_stage_slack cts $flow_mode

# Repair slew, capacitance and fanout, with the test controls free
# Case analysis holds test_mode and scan_en constant in every mode, and repair_design leaves a constant
# net alone, so without this their single port buffers would drive every scan flop and clock gate.
# The placement estimate gives the far loads of long nets with many loads as little as a third of
# their extracted slew, so the repair aims below the limit and splits wide nets.
unset_case_analysis [get_ports {test_mode scan_en}]
set_max_fanout $repair_max_fanout [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
read_constraints $flow_mode 1
estimate_parasitics -placement

# Give each input port whose path falls short of hold a hold cell as its port buffer
# Every input is registered at its pin with the port budget counted from the mean clock arrival, and the
# port registers sit 10 to 20 ps after that mean at FF, so nearly every input path falls short of hold:
# on run p1250 of commit 7e72989, by 15.6 ps on the emulator inputs and 27 ps on the host inputs on
# average at the tree stage. The hold repair then put a hold cell beside the port buffer of some 900
# input bits, and the idle run's random port data toggled both cells: with the 577 port buffers next to a
# hold cell taken out of that run's final netlist, the idle run's standard-cell power fell from 2.79 to
# 2.48 mW. Each port buffer short of hold takes instead the smallest hold cell that brings its path's
# hold slack to the margin, or the largest, and the hold repair adds what is still missing. A cell that
# would cost setup slack below the margin or slew above the limit keeps the size before it.
# A hold cell's delay follows its input transition closely, and the timing model holds each input to one
# transition, so a port buffer at the end of a long port wire stays a buffer: on run p1250 of commit
# c7951af, the three hold cells whose inputs read 98 to 114 ps of transition at SS, at the end of about
# 20 fF of port wire, put the model 12.6 to 14.8 ps from flat timing, where every other input stayed
# within 10 ps; the next slowest input read 25 ps. On that run's tree stage the three read 73 to 97 ps on
# the placement estimate, and 26 of the 578 input port buffers read above 50 ps.
proc port_buffers_to_hold_cells {cells hold_margin setup_margin slew_limit input_slew_limit} {
  set block [ord::get_db_block]
  set candidates 0
  set long_wires 0
  set swapped 0
  set sizes {}
  foreach inst [$block getInsts] {
    if {![string match input* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [llength [[$input getNet] getBTerms]] == 0} {
      continue
    }
    set pin [get_pins [$inst getName]/Y]
    sta::worst_slack_cmd min
    set hold [get_property $pin slack_min]
    if {$hold eq "" || $hold >= $hold_margin} {
      continue
    }
    incr candidates
    sta::worst_slack_cmd max
    if {[get_property [get_pins [$inst getName]/A] slew_max] > $input_slew_limit} {
      incr long_wires
      continue
    }
    set kept [$inst getMaster]
    foreach cell $cells {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      estimate_cell_nets $inst
      sta::worst_slack_cmd max
      if {[get_property $pin slack_max] < $setup_margin || [get_property $pin slew_max] > $slew_limit} {
        break
      }
      set kept [$inst getMaster]
      sta::worst_slack_cmd min
      if {[get_property $pin slack_min] >= $hold_margin} {
        break
      }
    }
    if {$kept ne [$inst getMaster]} {
      $inst swapMaster $kept
      estimate_cell_nets $inst
    }
    if {[lsearch -exact $cells [$kept getName]] >= 0} {
      incr swapped
      dict incr sizes [$kept getName]
    }
  }
  sta::worst_slack_cmd max
  puts "Port buffers short of hold: $candidates, $long_wires kept at the end of a long port wire, $swapped made hold cells ([join [lmap {cell count} $sizes {format "%s %d" $cell $count}] {, }])"
}

# Repair setup and then hold in the functional and capture modes, at both corners; shift mode follows
# in a session of its own (shift_repair.tcl)
# The hold buffers are allowed here only, since the kit's weak cells are barred everywhere else. Hold
# repair may add buffers up to 40% of the cells: the register files' clock pins on their side gates need
# more than the default 20% (RSZ-0060 after 14,331 hold buffers on commit 1c94e56).
foreach mode {func capture} {
  read_constraints $mode 1
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  if {$mode eq "func"} {
    port_buffers_to_hold_cells $hold_buffers $hold_margin $setup_margin $port_hold_cell_slew $port_hold_cell_input_slew
  }
  unset_dont_use $hold_buffers
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent 40
  set_dont_use $hold_buffers
}

# Legalize the new and resized cells, which are mirrored once the stage is done (mirror.tcl)
detailed_placement
check_placement -verbose

# Connect the new cells to the supplies and check the grid
global_connect
check_supplies

write_db $build/repair_functional.odb

# Report cells and slack in each timed mode
set counts [count_cells]
write_report repair_counts.txt [join [list \
  "Standard cells after repair (no taps or fill): [dict get $counts cells]" \
  [format "Standard cell area: %.1f um2" [dict get $counts area]] \
  "Buffers and inverters: [dict get $counts buffers]" \
  [format "SLVT cells: %d (%.1f%%)" [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]] \n]
foreach mode {func capture} {
  read_constraints $mode 1
  estimate_parasitics -placement
  report_stage_slack repair $mode
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
