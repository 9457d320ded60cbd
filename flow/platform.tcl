# Run-time copy of the ASAP7 platform with the yield rules applied, run as: tclsh flow/platform.tcl FROM TO
lassign $argv source target

file delete -force $target
file mkdir [file dirname $target]
file copy $source $target

# Reserved M7 tracks
# Chip nets that cross the block use every fourth M7 track, counted from the die's origin, so the block's
# own M7 grid keeps only the three tracks in between. The reserved ones sit at 0.208 + 0.256 k.
set tracks [file join $target openRoad make_tracks.tcl]
set text [read [set channel [open $tracks]]]
close $channel
set kept {}
foreach offset {0.016 0.080 0.144} {
  lappend kept "make_tracks M7 -x_offset $offset -x_pitch 0.256 -y_offset 0.016 -y_pitch 0.064"
}
set count [regsub -line {^make_tracks M7 .*$} $text [join $kept \n] text]
if {$count != 1} {
  error "expected one M7 line in $tracks, found $count"
}
set channel [open $tracks w]
puts -nonewline $channel $text
close $channel

# Supply layer resistance
# The platform gives M8 and M9 no resistance, which stops the drop analysis, so they get the values of the
# extraction rules.
set channel [open [file join $target setRC.tcl] a]
puts $channel "set_layer_rc -layer M8 -resistance 8.4E-03"
puts $channel "set_layer_rc -layer M9 -resistance 8.9E-03"
close $channel
