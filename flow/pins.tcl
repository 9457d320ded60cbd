# Pin placement
# The pins follow the data flow: the trace stream on the north edge east of the store table, the violation
# stream low on the east edge beside the log with the ring above it, the core clock and reset at the
# south-west corner where the clock spine lands, and the scan ports along the rest of the south edge, on M4
# at the east and west edges and on M5 at the north and south. Each pin's place is given in pin_places.tcl,
# which make pin-places writes from release 3.0's routed DEF on the same outline.
source $::env(FLOW_DIR)/pin_places.tcl
