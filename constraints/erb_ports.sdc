# Horsforth-ERB port budgets for the functional and capture modes

# Count each budget from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Host streams on clk_host, from the adjacent link layer
set host_clock [at_mean_arrival clk_host]
set host_inputs [get_ports {host_in_tdata* host_in_tkeep* host_in_tvalid host_out_tready}]
set host_outputs [get_ports {host_in_tready host_in_free* host_out_tdata* host_out_tkeep* host_out_tvalid}]
set_input_delay {*}$host_clock -max 450 $host_inputs
set_input_delay {*}$host_clock -min 0 $host_inputs
set_output_delay {*}$host_clock -max 450 $host_outputs
set_output_delay {*}$host_clock -min 0 $host_outputs

# Emulator ports and ticks on clk_core, with the cable PHY across the die
set core_clock [at_mean_arrival clk_core]
set emulator_inputs [get_ports {emu_in_data* emu_in_valid* emu_tick*}]
set emulator_outputs [get_ports {emu_out_data* emu_out_valid* emu_stall}]
set_input_delay {*}$core_clock -max 680 $emulator_inputs
set_input_delay {*}$core_clock -min 0 $emulator_inputs
set_output_delay {*}$core_clock -max 680 $emulator_outputs
set_output_delay {*}$core_clock -min 0 $emulator_outputs

# APB on pclk
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan ports
# The tester changes scan_in and strobes scan_out only while the chains shift, so in these modes both are static test pads, bounded by the 4 ns test pad budget and with no hold check.
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 4000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
