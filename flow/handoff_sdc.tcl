# Self-contained constraints of one mode (HANDOFF_MODE) for the routed block, with the port budgets as numbers
# The mode's SDC is read on the extracted layout with every corner loaded, so that each port budget is tied
# to the register nearest the mean clock arrival at all three corners. write_sdc then gives plain SDC, with
# that register's clock pin as the reference of each port delay. A driving cell is written without its
# library, which would tie it to the slow corner.

set corners {slow typical fast}
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/final.odb
set_thread_count $::env(NUM_CORES)

set mode $::env(HANDOFF_MODE)
set source [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
set ::clock_tree_built 1
read_spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).spef
read_sdc $source
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).spef

set name $::env(DESIGN_NAME)
set target $::env(HANDOFF_DIR)/${name}_$mode.sdc
write_sdc -no_timestamp $target.body

set channel [open $target.body]
set body [read $channel]
close $channel
file delete $target.body

set channel [open $target w]
puts $channel "# Mode $mode of $name, written from [file tail $source] on the routed block"
puts $channel "# Times are in ps and capacitances in fF. A port delay counts from the clock arrival at its reference"
puts $channel "# pin, the register whose arrival is nearest the clock's mean at the slow, typical and fast corners."
puts $channel "set_units -time ps -capacitance fF"
set body [regsub -all -line {^# libraries: .*\n} $body {}]
puts -nonewline $channel [regsub -all -line {^(set_driving_cell) -library \S+ } $body {\1 }]
close $channel

set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $body]]
puts "Constraints: $mode written to $target, [llength $references] reference pins"
foreach reference $references {
  puts "Constraints:   $reference"
}
