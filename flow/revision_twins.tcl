# Revision tie cells
# Each bit of ID's revision field gets a tie cell of the other value beside its own, once the timing-driven
# placement has settled where that one goes, so that stepping the bit takes only metal.

set db [ord::get_db]
set block [ord::get_db_block]
set twins 0
foreach inst [$block getInsts] {
  if {![regexp {u_revision\.g_bit\\?\[(\d+)\\?\]\.g_(high|low)\.u_tie$} [$inst getName] -> bit level]} {
    continue
  }
  set type [expr {$level eq "high" ? "TIELOx1" : "TIEHIx1"}]
  set twin [odb::dbInst_create $block [$db findMaster ${type}_ASAP7_75t_R] spare_revision_$bit]
  lassign [$inst getLocation] x y
  $twin setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  $twin setPlacementStatus PLACED
  $twin setDoNotTouch 1
  $inst setDoNotTouch 1
  incr twins
}
if {$twins != 4} {
  error "found $twins revision tie cells, not 4"
}
global_connect
puts "Spares: $twins revision tie cells, each with its twin"
