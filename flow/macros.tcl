# Macro placement

source $::env(FLOW_DIR)/clock_source.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Macros by master and by the clocks of their ports
set fifo_macros {}
set order_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_2048x39"} {
    set store_macro $inst
  } elseif {$master eq "fakeram_256x64"} {
    set log_macro $inst
  } elseif {$master eq "fakeregfile_128x64"} {
    set write_clock [clock_source [$inst findITerm wclk]]
    set read_clock [clock_source [$inst findITerm rclk]]
    if {$write_clock eq "clk_trace" && $read_clock eq "clk_core"} {
      lappend fifo_macros $inst
    } elseif {$write_clock eq "clk_core" && $read_clock eq "clk_core"} {
      lappend order_macros $inst
    } else {
      error "[$inst getName] is clocked by $write_clock and $read_clock"
    }
  }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set fifo_macros [lsort -command $by_name $fifo_macros]
set order_macros [lsort -command $by_name $order_macros]
if {[llength $fifo_macros] != 2 || [llength $order_macros] != 4} {
  error "expected 2 FIFO and 4 order-table register files, found [llength $fifo_macros] and [llength $order_macros]"
}

# Macro pins sit on M4 tracks when a macro's origin is a multiple of the M4 pitch.
proc on_pin_grid {y rounding} {
  set steps [expr {$y / 0.048}]
  if {$rounding eq "floor"} {
    return [expr {floor($steps + 1e-6) * 0.048}]
  }
  return [expr {ceil($steps - 1e-6) * 0.048}]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "Macro %-40s %-4s at %8.3f %8.3f to %8.3f %8.3f" [$inst getName] $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Store table
# It sits on the west edge, top-aligned so that its address pins face decode and its read data the edge
# builder, and mirrored so that its pins face east. The south-west corner stays free for the clock entry.
lassign [size $store_macro] store_width store_height
place $store_macro $core_left [on_pin_grid [expr {$core_top - $store_height}] floor] MY

# Register files
# Two columns east of the store table, each with a FIFO half on top and two order-table ways below. The
# west column is mirrored and the east column is not, so all pins face the channel between them, which
# holds the FIFO's read side at the top and the tag compare and forwarding below.
lassign [size [lindex $fifo_macros 0]] regfile_width regfile_height
set west_column [expr {$core_left + $store_width + $::env(STORE_CHANNEL)}]
set east_column [expr {$west_column + $regfile_width + $::env(REGFILE_CHANNEL)}]
set stack_pitch [expr {$regfile_height + $::env(REGFILE_STACK_GAP)}]
set fifo_row [on_pin_grid [expr {$core_top - $regfile_height}] floor]
place [lindex $fifo_macros 0] $west_column $fifo_row MY
place [lindex $fifo_macros 1] $east_column $fifo_row R0
set first_row [on_pin_grid [expr {$fifo_row - $stack_pitch}] floor]
set second_row [on_pin_grid [expr {$fifo_row - 2 * $stack_pitch}] floor]
place [lindex $order_macros 0] $west_column $first_row MY
place [lindex $order_macros 1] $west_column $second_row MY
place [lindex $order_macros 2] $east_column $first_row R0
place [lindex $order_macros 3] $east_column $second_row R0

# Violation log
# South-east corner, with its pins facing west toward the graph and the violation pins.
lassign [size $log_macro] log_width log_height
place $log_macro [expr {$core_right - $log_width}] [on_pin_grid $core_bottom ceil] R0

# Channel mouths
# Soft blockages at the open south ends of the two channels keep the placer from packing logic where the
# channels' wires leave them.
set mouth $::env(CHANNEL_MOUTH)
set channel_bottom [expr {$second_row - $mouth}]
create_blockage -soft -region [list [expr {$core_left + $store_width}] $channel_bottom $west_column $second_row]
create_blockage -soft -region [list [expr {$west_column + $regfile_width}] $channel_bottom $east_column $second_row]
