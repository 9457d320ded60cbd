# Routing keep-outs, shared by the routing and ECO stages

# Reserved M7 tracks
# The track grid leaves them out, but the router may still jog across one on M7 against the preferred
# direction. Thin obstructions the width of a chip wire stand on every reserved track while the block is
# routed, and go again before the database is written, since the chip's own wires will use them.
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m7 [$tech findLayer M7]
set die [$block getDieArea]
set half_width [expr {[$m7 getWidth] / 2}]
set offset [expr {round($::env(RESERVED_M7_OFFSET) * $dbu)}]
set period [expr {round($::env(RESERVED_M7_PERIOD) * $dbu)}]
set obstructions {}
for {set x $offset} {$x < [$die xMax]} {incr x $period} {
  lappend obstructions [odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] \
    [expr {$x + $half_width}] [$die yMax]]
}
puts "Reserved tracks: [llength $obstructions] M7 obstructions while routing"

# Macro pin access
# Left to itself the router drops a via into a macro's small M4 pin and meets the M4 minimum area with a
# patch toward the macro's inside, where it runs into the macro's own supply stripes (the east register
# files, whose pins face west, failed so at every pin). M3 and M5 obstructions over each macro's column
# of pins, also only while routing, make every net leave its pin on M4 and change layer outside.
set reach [expr {round(0.010 * $dbu)}]
set margin [expr {round(0.100 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  foreach layer {M3 M5} {
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[lindex $xs 0] - $reach}] [expr {[lindex $ys 0] - $margin}] \
      [expr {[lindex $xs end] + $reach}] [expr {[lindex $ys end] + $margin}]]
  }
}
