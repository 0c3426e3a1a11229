# Toulonet-PUD functional mode
# Times in ps and loads in fF, as the ASAP7 libraries give them.

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 1039.6 [get_ports clk_core]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 \
  [get_pins {u_clock_reset.u_cfg_buffer.u_cell/Y}]
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name clk_rx$lane -period 3119.1 [get_ports clk_rx$lane]
}

# Select the functional clocks at every test multiplexer.
set_case_analysis 0 [get_ports test_mode]
# Hold the scan multiplexers of the flops on their functional input.
set_case_analysis 0 [get_ports scan_en]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_cfg]
set_clock_uncertainty -setup 90 [get_clocks clk_rx*]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have only a typical view, so they get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_32x46 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_32x46 */fakeram_256x128}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# lane data, counted from its own clock pin
foreach lane {0 1 2 3 4 5 6 7} {
  set_input_delay -clock clk_rx$lane -max 1400 [get_ports rx${lane}_data*]
  set_input_delay -clock clk_rx$lane -min 200 [get_ports rx${lane}_data*]
}

# tracker bus, trigger and readout on clk_core
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 520 [get_ports tracker_in*]
set_input_delay {*}$core_outside -min 0 [get_ports tracker_in*]
set_output_delay {*}$core_outside -max 470 [get_ports tracker_out*]
set_output_delay {*}$core_outside -min 0 [get_ports tracker_out*]
set_output_delay {*}$core_outside -max 570 [get_ports {trigger_word* trigger_valid readout_data* readout_valid readout_last cfg_phase}]
set_output_delay {*}$core_outside -min 0 [get_ports {trigger_word* trigger_valid readout_data* readout_valid readout_last cfg_phase}]
set_input_delay {*}$core_outside -max 570 [get_ports readout_ready]
set_input_delay {*}$core_outside -min 0 [get_ports readout_ready]

# AXI4-Lite and accept on clk_cfg
set cfg_outside [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready accept_valid accept_crossing*}]
set cfg_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid accept_ready}]
set_input_delay {*}$cfg_outside -max 830 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 830 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Bound each asynchronous reset pin to the first flop of its synchronizers.
set reset_pins [get_ports {rst_core_n rst_cfg_n rst_rx*_n}]
set_input_delay 0 -clock clk_core $reset_pins
set_max_delay 600 -ignore_clock_latency -from $reset_pins
# The synchronizers take the pins at any time, so there is no hold check.
set_false_path -hold -from $reset_pins

# lane crossings
# Each Gray pointer bit and the lock level go straight from their source flop to the first
# synchronizer flop. The bound keeps every bit of a bus within one lane period of the others.
set write_gray [get_cells {*u_receiver.write_pointer_gray*_reg}]
set write_sync [get_cells {*u_reader.u_write_sync.stage1_q*_reg}]
set read_gray [get_cells {*u_reader.read_pointer_gray*_reg}]
set read_sync [get_cells {*u_receiver.u_read_sync.stage1_q*_reg}]
set lock_flop [get_cells {*u_receiver.locked_reg}]
set lock_sync [get_cells {*u_reader.u_lock_sync.stage1_q_reg}]
set_max_delay 600 -ignore_clock_latency -from $write_gray -to $write_sync
set_max_delay 600 -ignore_clock_latency -from $read_gray -to $read_sync
set_max_delay 600 -ignore_clock_latency -from $lock_flop -to $lock_sync
# The synchronizers sample asynchronously, so there is no hold check.
set_false_path -hold -from $write_gray -to $write_sync
set_false_path -hold -from $read_gray -to $read_sync
set_false_path -hold -from $lock_flop -to $lock_sync

