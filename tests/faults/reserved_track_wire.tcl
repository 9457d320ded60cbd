# Deliberate test fault: a copy of a routed DEF with one M7 wire moved onto a reserved track, run as:
#   tclsh tests/faults/reserved_track_wire.tcl FROM.def TO.def
# The rules report must fail on the copy. Reserved tracks stand at 0.208 + 0.256 k um from the die's
# origin, and the DEF's units are read from its UNITS line.
lassign $argv source target

set channel [open $source]
set text [read $channel]
close $channel

regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
set offset [expr {round(0.208 * $units)}]
set period [expr {round(0.256 * $units)}]

# First vertical M7 segment of a routed signal net, moved sideways onto the nearest reserved track
set start [string first "\nNETS " $text]
if {![regexp -start $start -indices {NEW M7 \( (\d+) (\d+) \) \( \* (\d+) \)} $text found x_range]} {
  error "no M7 wire segment in $source"
}
set x [string range $text {*}$x_range]
set track [expr {$offset + $period * round(double($x - $offset) / $period)}]
set text [string replace $text {*}$x_range $track]
puts "Moved the M7 wire at x = $x onto the reserved track at x = $track ([expr {double($track) / $units}] um)"

set channel [open $target w]
puts -nonewline $channel $text
close $channel
