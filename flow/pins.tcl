# Pin placement
# Release 1.0 placed the pins from the data flow: the trace stream on the north edge east of the store
# table, the violation stream low on the east edge beside the log with the ring above it, the core clock
# and reset at the south-west corner where the clock spine lands, and the scan ports along the rest of the
# south edge, on M4 at the east and west edges and on M5 at the north and south. The chip has placed the
# block since, so every later release keeps each pin exactly where release 1.2 has it.
source $::env(FLOW_DIR)/pin_places.tcl
