# Reserved M7 tracks kept open in a LEF abstract, run as: tclsh flow/abstract_tracks.tcl IN.lef OUT.lef
# The abstract's obstructions are merged and grown, so on M7 they also cover reserved tracks that no
# block shape touches. Each M7 obstruction loses a strip of half a wire width plus a spacing around every
# reserved track, which the rules report has shown to be free of the block's own shapes.
lassign $argv source target
set offset $::env(RESERVED_M7_OFFSET)
set period $::env(RESERVED_M7_PERIOD)
set keep_out 0.048

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set output {}
set in_obstructions 0
set layer ""
set cut 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  } elseif {$in_obstructions && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
  } elseif {$in_obstructions && $layer eq "M7" && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
    # Pieces left between the strips of the reserved tracks that the rectangle reaches
    set pieces {}
    set left $x0
    set track [expr {$offset + $period * ceil(($x0 - $keep_out - $offset) / $period)}]
    while {$track - $keep_out < $x1} {
      if {$track + $keep_out > $x0} {
        if {$track - $keep_out > $left} {
          lappend pieces $left [expr {$track - $keep_out}]
        }
        set left [expr {max($left, $track + $keep_out)}]
      }
      set track [expr {$track + $period}]
    }
    if {$left < $x1} {
      lappend pieces $left $x1
    }
    if {[llength $pieces] != 2 || [lindex $pieces 0] != $x0 || [lindex $pieces 1] != $x1} {
      incr cut
    }
    foreach {piece_left piece_right} $pieces {
      lappend output [format "%sRECT  %.3f %s %.3f %s ;" $indent $piece_left $y0 $piece_right $y1]
    }
    continue
  }
  lappend output $line
}

set channel [open $target w]
puts -nonewline $channel [join $output \n]
close $channel
puts "Abstract: $cut M7 obstructions cut back from the reserved tracks"
