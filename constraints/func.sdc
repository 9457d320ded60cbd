# Functional mode constraints, in ps and fF

# Core clock
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * 1111}] [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Trace clock
create_clock -name clk_trace -period 1600 [get_ports clk_trace]
set_clock_uncertainty -setup [expr {0.03 * 1600}] [get_clocks clk_trace]
set_clock_uncertainty -hold 8 [get_clocks clk_trace]

# Ring clock
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup [expr {0.03 * 10000}] [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have only a typical view, so they get twice the cell derate.
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_2048x39 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Test mode
# Scan enable is held low, so the scan flops take their functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [get_ports trace_ready]
set_load 4 [get_ports {viol_valid viol_data[*]}]
set_load 6 [get_ports {ring_out_valid ring_out_data[*]}]
set_load 6 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl

# Trace stream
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

# Scan ports
# Scan data moves only in shift mode, which has its own budgets. Here the ports are bounded like an
# asynchronous pin, from a zero delay on their chain's clock, so a chain that strays across the block still
# shows up.
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_trace clk_ring}
for {set chain 0} {$chain < 8} {incr chain} {
  set_input_delay 0 -clock [lindex $chain_clocks $chain] [get_ports "scan_in\[$chain\]"]
  set_output_delay 0 -clock [lindex $chain_clocks $chain] [get_ports "scan_out\[$chain\]"]
}
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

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
# The three clocks are asynchronous. Every path between them ends on a synchronizer or on a word that a
# synchronized handshake holds still, so setup is replaced by a bound of one core period and hold is not checked.
foreach launch {clk_core clk_trace clk_ring} {
  foreach capture {clk_core clk_trace clk_ring} {
    if {$launch ne $capture} {
      set_max_delay 1000 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
      set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}
