# Toulonet-PUD scan ports in functional mode
# Read after func.sdc. Times in ps.

# scan inputs and outputs, each against the clock of its own chain
# With scan_en at 0 the scan inputs reach only unselected flop inputs, and each scan output
# repeats the last flop of its chain. Both are timed against that chain's clock with a short
# outside delay, so that every path keeps its setup and hold checks. Chains 0 to 7 belong to the lanes,
# chain 8 to clk_cfg and chains 9 to 15 to clk_core.
set chain_clocks {clk_rx0 clk_rx1 clk_rx2 clk_rx3 clk_rx4 clk_rx5 clk_rx6 clk_rx7 clk_cfg}
foreach chain {9 10 11 12 13 14 15} {
  lappend chain_clocks clk_core
}
foreach clock [lsort -unique $chain_clocks] {
  set scan_outside($clock) [at_mean_arrival $clock]
}
for {set chain 0} {$chain < 16} {incr chain} {
  set outside $scan_outside([lindex $chain_clocks $chain])
  set_input_delay {*}$outside -max 100 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 100 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
