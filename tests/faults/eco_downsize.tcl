# Bad copy of a routed database for the ECO stage, run in the router by make eco-fault
# FAULT_DB names the routed database, FAULT_OUT the copy to write, and FAULT either downsize (the ECO must
# mend it) or downsize_held (the same cells held with dont-touch, which the ECO must fail on).

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# The signal buffers of drive 10 and up with the most loads
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^BUFx(\d+)f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt] || $drive < 10} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  lappend candidates [list [llength [$net getITerms]] [$inst getName] $vt]
}
set candidates [lsort -index 1 $candidates]
set candidates [lsort -integer -decreasing -index 0 $candidates]

# Each becomes a BUFx2 of its own threshold where it stands, and its nets are routed again to the
# smaller cell's pins.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
foreach candidate [lrange $candidates 0 5] {
  lassign $candidate loads name vt
  set inst [$block findInst $name]
  set from [[$inst getMaster] getName]
  $inst swapMaster [$db findMaster BUFx2_ASAP7_75t_$vt]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {$::env(FAULT) eq "downsize_held"} {
        $net setDoNotTouch 1
      }
    }
  }
  if {$::env(FAULT) eq "downsize_held"} {
    $inst setDoNotTouch 1
  } elseif {$::env(FAULT) ne "downsize"} {
    error "unknown fault $::env(FAULT)"
  }
  puts "Downsized $name from $from to BUFx2_ASAP7_75t_$vt ($loads loads)"
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

write_db $::env(FAULT_OUT)
