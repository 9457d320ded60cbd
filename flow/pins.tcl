# Pin placement
# Pins go on M4 on the east and west edges and on M5 on the north and south edges.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Trace stream on the north edge, east of the store table
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    set trace_start [expr {double([[$inst getBBox] xMax]) / $dbu + 2}]
  }
}
set_io_pin_constraint -region top:${trace_start}-[expr {$die_width - 2}] \
  -pin_names {trace_valid trace_ready trace_data[*] clk_trace rst_trace_n}

# Violation stream and ring on the east edge, the violation stream low beside the log
set split [expr {0.4 * $die_height}]
set_io_pin_constraint -region right:2-$split -pin_names {viol_valid viol_ready viol_data[*]}
set_io_pin_constraint -region right:$split-[expr {$die_height - 2}] \
  -pin_names {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*] ring_node_id[*] clk_ring rst_ring_n}

# Core clock and reset at the south-west corner, where the clock spine lands
set_io_pin_constraint -region bottom:2-6 -pin_names {clk_core rst_core_n}

# Scan ports along the rest of the south edge
set_io_pin_constraint -region bottom:8-[expr {$die_width - 2}] -pin_names {scan_en scan_in[*] scan_out[*]}

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks
