# Scan shift mode constraints, in ps and fF

# Clocks
# Every clock shifts at 100 MHz.
foreach clock {clk_core clk_trace clk_ring} {
  create_clock -name $clock -period 10000 [get_ports $clock]
  set_clock_uncertainty -setup [expr {0.03 * 10000}] [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have only a typical view, so they get twice the cell derate.
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_2048x39 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [get_ports trace_ready]
set_load 4 [get_ports {viol_valid viol_data[*]}]
set_load 6 [get_ports {ring_out_valid ring_out_data[*]}]
set_load 6 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl

# Scan chains
# Chains 0 to 5 run on the core clock, chain 6 on the trace clock and chain 7 on the ring clock.
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_trace clk_ring}
for {set chain 0} {$chain < 8} {incr chain} {
  set chain_clock [at_mean_arrival [lindex $chain_clocks $chain]]
  set_input_delay {*}$chain_clock -max 4500 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_clock -max 4500 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# Scan enable
# The tester drives scan enable against the core clock, and the three clocks shift in phase from one
# waveform. Its paths reach the scan-enable pin of every flop and the test enable of every clock gate,
# and those into the trace and ring registers are timed against their own clock's edge. The crossing
# bounds below start at registers, so they leave these paths alone.
set scan_enable_clock [at_mean_arrival clk_core]
set_input_delay {*}$scan_enable_clock -max 4500 [get_ports scan_en]
set_input_delay {*}$scan_enable_clock -min 0 [get_ports scan_en]

# Trace stream
# The functional ports keep their budgets while the chains shift, at the slower clocks.
set trace_clock [at_mean_arrival clk_trace]
set trace_inputs [get_ports {trace_valid trace_data[*]}]
set_input_delay {*}$trace_clock -max 700 $trace_inputs
set_input_delay {*}$trace_clock -min 0 $trace_inputs
set_output_delay {*}$trace_clock -max 700 [get_ports trace_ready]
set_output_delay {*}$trace_clock -min 0 [get_ports trace_ready]

# Violation stream
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 450 [get_ports viol_ready]
set_input_delay {*}$core_clock -min 0 [get_ports viol_ready]
set violation_outputs [get_ports {viol_valid viol_data[*]}]
set_output_delay {*}$core_clock -max 450 $violation_outputs
set_output_delay {*}$core_clock -min 0 $violation_outputs

# Register ring
set ring_clock [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -max 4500 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -max 4500 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Asynchronous inputs
# Each reset enters through its own two-flop synchronizer, and the node number is a strap that never moves
# while the ring runs. Their paths are bounded to one core period rather than timed, with no hold check.
# A reset reaches only its synchronizer's first stage, so it gets a zero input delay on that clock to give
# the stage a timed arrival.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_trace [get_ports rst_trace_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set async_inputs [get_ports {rst_core_n rst_trace_n rst_ring_n ring_node_id[*]}]
set_max_delay 1000 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Clock domain crossings
# The registers of the three clocks stay asynchronous to each other while shifting. Every path between
# them ends on a synchronizer or on a word that a synchronized handshake holds still, so setup is replaced
# by a bound and hold is not checked.
foreach launch {clk_core clk_trace clk_ring} {
  set launch_registers [all_registers -clock $launch -clock_pins]
  foreach capture {clk_core clk_trace clk_ring} {
    if {$launch ne $capture} {
      set_max_delay 1000 -ignore_clock_latency -from $launch_registers -to [get_clocks $capture]
      set_false_path -hold -from $launch_registers -to [get_clocks $capture]
    }
  }
}
