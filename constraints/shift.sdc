# Toulonet-PUD scan shift mode
# Times in ps and loads in fF, as the ASAP7 libraries give them.

source /opt/signoff/sdc.tcl

# clock
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

# Select clk_scan at every test multiplexer and shift through every chain.
set_case_analysis 1 [get_ports test_mode]
# Put every flop's scan multiplexer on its scan input.
set_case_analysis 1 [get_ports scan_en]

set_clock_uncertainty -setup 90 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have only a typical view, so they get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_32x46 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_32x46 */fakeram_256x128}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# every data port against the scan clock
set scan_outside [at_mean_arrival clk_scan]
set clock_pins [get_ports {clk_core clk_scan clk_rx*}]
set mode_pins [get_ports {test_mode scan_en}]
set reset_pins [get_ports {rst_core_n rst_cfg_n rst_rx*_n}]
set_input_delay 0 -clock clk_scan $reset_pins
set data_inputs [delete_from_list [all_inputs] [concat $clock_pins $mode_pins $reset_pins]]
set_input_delay {*}$scan_outside -max 2000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 2000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

# Bound each asynchronous reset pin to the first flop of its synchronizers.
set_max_delay 600 -ignore_clock_latency -from $reset_pins
# The synchronizers take the pins at any time, so there is no hold check.
set_false_path -hold -from $reset_pins

# Drop the hold checks between scan flops on their D pins.
# With scan_en at 1 every scan flop takes SI, so none captures its D. Without this, the trees of
# the functional clocks, which start apart in shift mode, read as hold misses on paths that carry
# nothing (clk_cfg registers into clk_core D pins, write pointers into the lane synchronizers).
# Every SE pin is high in every shift cycle (scan shift simulation, assertion
# shift_scan_enable_high), so no scan flop captures its D pin. Paths from the ports keep their
# hold checks. The scan shift simulation shifts every chain through the routed netlist with these
# paths live.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
set_false_path -hold -from $scan_flops -to [get_pins -of_objects $scan_flops -filter "name == D"]
