# Horsforth-ERB flow settings

# Run
set design erb
set root [file normalize [file join [file dirname [info script]] ..]]
set build [expr {[info exists ::env(ERB_BUILD)] ? $::env(ERB_BUILD) : "$root/build/flow/default"}]
set threads [expr {[info exists ::env(ERB_THREADS)] ? $::env(ERB_THREADS) : 8}]

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_master fakeregfile_128x64
set macro_lef $platform/lef/$macro_master.lef
set macro_lib $platform/lib/NLDM/$macro_master.lib

# Liberty by corner, unpacked under build, LVT first so that its units set the session's, and the older
# release where the kit has two
# The sequential files are copies in which a held-open clock gate still passes its clock.
# ABC needs the simple gates ahead of the buffers to find its inverter.
set liberty_dir [file normalize $build/../lib]
proc corner_libs {corner {flavours {LVT SLVT RVT}}} {
  global liberty_dir
  set libs {}
  foreach vt $flavours {
    foreach group {SIMPLE INVBUF AO OA SEQ} {
      lappend libs [lindex [lsort [glob $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]] 0]
    }
  }
  return $libs
}

# Cells the flow never picks
# RVT cells come in only by the leakage recovery's swaps on the routed database.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* *_ASAP7_75t_R}

# Synthesis
set rtl_files [lsort [glob -nocomplain $root/rtl/*.sv]]
set synth_period [expr {[info exists ::env(ERB_PERIOD)] ? $::env(ERB_PERIOD) : 1250}]
set cap_depth [expr {[info exists ::env(ERB_CAP_DEPTH)] ? $::env(ERB_CAP_DEPTH) : ""}]
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}

# Constraints by mode
set flow_mode func
proc mode_sdc {mode} { return $::root/constraints/erb_$mode.sdc }

# Scan swap: each plain flop and its scan flop of the same drive
set scan_swap {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
# Clock controller flops, which are never scanned
set scan_exclude {*.occ_* *u_core_occ.* *u_host_occ.* *u_apb_control.*}

# Floorplan
# The outline was frozen at RTL freeze from run p1250, so an RTL change leaves it where it is. It was
# derived at the starting utilization and aspect ratio below, and the floorplan reports the utilization that results.
set die_area {0 0 191.214 137.970}
set core_area {2.160 2.160 189.054 135.810}
set utilization 0.53
set aspect_ratio 1.4
set site asap7sc7p5t
set row_height 0.27
set north_band 35.0
set south_band 50.0
set macro_row_offset 50.0
set ring_channel 10.0
set end_row 1.9
set macro_halo 1.0
# Rings from west to east: the low and high macro of each ring, and whether it is a capture ring
set rings {
  replay_0  {replay_ring[0].u_ring.u_low_memory.u_macro  replay_ring[0].u_ring.u_high_memory.u_macro}  0
  replay_1  {replay_ring[1].u_ring.u_low_memory.u_macro  replay_ring[1].u_ring.u_high_memory.u_macro}  0
  capture_a {capture_ring[0].u_ring.u_low_memory.u_macro capture_ring[0].u_ring.u_high_memory.u_macro} 1
  capture_b {capture_ring[1].u_ring.u_low_memory.u_macro capture_ring[1].u_ring.u_high_memory.u_macro} 1
  replay_2  {replay_ring[2].u_ring.u_low_memory.u_macro  replay_ring[2].u_ring.u_high_memory.u_macro}  0
  replay_3  {replay_ring[3].u_ring.u_low_memory.u_macro  replay_ring[3].u_ring.u_high_memory.u_macro}  0
}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set signal_layers {M1 M7}
set pin_layers_north_south {M5 M7}
set pin_layers_west {M4 M6}
# Release 1.1's pins, which later spins keep: the pin table of its abstract LEF (empty for the pin placer)
set frozen_pins [expr {[info exists ::env(ERB_FROZEN_PINS)] ? $::env(ERB_FROZEN_PINS) : "$root/runs/pins_b9bee0d.txt"}]

# Power grid straps: width, spacing, pitch and offset in um
set rail_width 0.018
set m5_strap {0.12 1.23 2.7 0.30}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.288 5.472 11.52 2.7}
set m8_strap {1.6 1.1 5.4 1.85}
set m9_strap {1.6 1.1 5.4 2.0}
set mesh_resistance {M8 8.4e-3 M9 8.9e-3}

# Placement
set place_density 0.62
set place_pad 0
set clock_fence 6.0
# Sites held free in percent at the capture rings' south side during global placement: the mouth of each
# channel and the band below the two rings, each this deep in um, the band reaching this far past the rings
set mouth_reserve 40
set mouth_depth 6.0
set mouth_reach 5.0
set density_placeholder DECAPx10_ASAP7_75t_L

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_sink_buffer BUFx12_ASAP7_75t_SL
set clock_gate_cluster_size 10
set clock_gate_cluster_diameter 80
# Clock wires are estimated with M4's resistance and capacitance. On the final tree of run p1250 of 1d2cd24
# they put each clk_core register within 5.6 ps rms of its extracted arrival and read 341.7 ps of insertion
# against 342.0 extracted, where M3's values, calibrated on an earlier tree, read 65.0 ps of skew against 98.3.
set clock_wire_layer M4
set macro_clock_buffer BUFx8_ASAP7_75t_SL
set macro_clock_climb 2
# Register clock pin slew at SS on the placement estimate, in ps, and the passes that split leaf nets to meet it
set clock_leaf_slew 35
set clock_leaf_passes 4
# Wire delay in ps from a tree buffer to any of its loads above which its net is split
set clock_wire_delay 15
# Leaf buffers whose loads are all clock sinks shrink to this cell where the register clock pin slew stays
# within clock_leaf_slew and the leaf comes at most this many ps later. On run p1250 of 20b0131 the 2,507
# builder buffers, all BUFx12, drew 5.2 mW of the sign-off power, 3.3 mW of it internal, and BUFx8 takes
# about two thirds of BUFx12's internal energy in the kit's typical Liberty. Built on that run's placement,
# 1,981 of 2,028 leaves shrank, the tree stage met 326.5 ps and 68.6 ps (against 328.6 and 70.6), and its
# clock cells drew 6.18 mW against 7.12 at TT with that run's sign-off activity.
set clock_leaf_small BUFx8_ASAP7_75t_SL
set clock_leaf_delay 4
# Stronger cells for the clock controllers and root gates
set controller_sizes {ICGx1_ASAP7_75t_SL ICGx4_ASAP7_75t_SL OR2x2_ASAP7_75t_SL OR2x6_ASAP7_75t_SL}
set insertion_limit 350
set skew_limit 80
# Gates that lose the builder's root buffer drive their branches themselves
set bank_gate_master ICGx4_ASAP7_75t_SL
set root_gate_master ICGx8DC_ASAP7_75t_SL
# A bank gate whose branch spans more than this half perimeter in um gets the root gate's cell
set wide_gate_span 60
# Balancing chains are rebuilt from these cells, with their delay at SS in ps, and then trimmed and padded
# to the tree stage's targets, which leave 25 ps of insertion and 20 ps of skew for the extracted wires
set clock_delay_cells {HB4xp67_ASAP7_75t_SL 70 BUFx4_ASAP7_75t_SL 29}
set clock_light_buffer BUFx4_ASAP7_75t_SL
set clock_pad_cells {HB4xp67_ASAP7_75t_SL 70 BUFx4_ASAP7_75t_SL 29}
set clock_insertion_target 325
set clock_skew_target 60
# Stage budgets at SS, in ps, which the clock report holds every tree to
# The trunk has no budget of its own: it carries the delay cells that hold back the gates with short
# branches, and takes what the insertion limit leaves.
set clock_stage_budget {shared 75 branch 190 ungated 275}
# Sizes, largest first, that the buffers still running in the idle state may shrink through
set clock_free_sizes {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}

# Timing repair after the tree, in ps
# The hold margin covers the placement estimate's error: on run p1250_eco1's final database at FF, the
# extracted hold slack fell below the estimate's by more than 9.9 ps at 1% of the scan inputs, 9.0 ps at 1%
# of the data pins and 7.3 ps at 1% of the register file pins (runs.rst, hold margins). The routed stage's
# repair on extracted wires takes the few endpoints beyond it.
set setup_margin 40
set hold_margin 10
# Clock derates, early and late, under which shift mode's hold is repaired on the global routes: the
# constraints' 0.95 and 1.05 widened by three points each for the unshared clock wires (shift_repair.tcl)
set route_shift_clock_derate {0.92 1.08}
set hold_buffers {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Highest slew, in ps at SS on the placement estimate, that a hold cell may give as an input port's buffer
# (repair.tcl), a quarter of the kit's 320 ps limit, to keep the weak hold cell's load well below its
# 23 fF limit once routed: on the tree stage of run p1250 of commit 7e72989 the slowest of the swapped
# cells read 98.8 ps when this stood at 100
set port_hold_cell_slew 80
# Highest input transition, in ps at SS on the placement estimate, at which an input port's buffer may become
# a hold cell (repair.tcl); see port_buffers_to_hold_cells for the measurement behind it
set port_hold_cell_input_slew 50

# Routing
# Clock nets take the signal layers too, since the ring channels leave too few M5 and M7 tracks for the
# gated trees that cross the macro row, and on M4 to M7 alone those nets went round the row.
set route_layers {M2 M7}
set layer_adjustment 0.25
# Fill in both flavours, since a gap takes the implant of the cells beside it
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
set extraction_rules $platform/rcx_patterns.rules
