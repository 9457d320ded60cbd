# Power grid
# Rails on M1 and M2, straps on M8 and M9, and via stacks from the M2 rails and the macros' M4 pins
# straight up to the M9 straps. Nothing of the grid may touch a reserved M7 track, so every M9 strap is
# centred between two reserved tracks and each stack is held to the two free tracks around that centre.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Reserved M7 tracks
# The platform's M7 grid holds three of every four track positions, and the missing one is reserved.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set free_offsets {}
for {set index 0} {$index < [$m7_grid getNumGridPatternsX]} {incr index} {
  lappend free_offsets [lindex [$m7_grid getGridPatternX $index] 0]
}
set free_offsets [lsort -integer $free_offsets]
for {set phase 0} {$phase < 4} {incr phase} {
  set offset [expr {[lindex $free_offsets 0] + $phase * [$m7 getPitchX]}]
  if {$offset ni $free_offsets} {
    set reserved_offset $offset
  }
}
set reservation [expr {4 * [$m7 getPitchX]}]
puts "Power grid: reserved M7 tracks at $reserved_offset + $reservation k (database units)"

# M9 straps
# A strap's offset is measured to its centre. Ground and power straps stand ten reservation periods apart
# and each pair repeats every twenty, so every strap centre falls midway between two reserved tracks.
set core_left [[$block getCoreArea] xMin]
set landing [expr {$reserved_offset + $reservation / 2}]
set m9_width 1.2
set m9_step [expr {10.0 * $reservation / $dbu}]
set m9_pitch [expr {2 * $m9_step}]
set first [expr {$landing + $reservation * int(ceil(double($core_left + $dbu - $landing) / $reservation))}]
set m9_offset [expr {double($first - $core_left) / $dbu}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_step - $m9_width}] -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

# Macro grids
# The M8 straps lie over the macros only. Over the rows an M8 strap runs along the rails and keeps the
# other net's stacks off every rail within about half a micron, which would leave those rails floating.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeram7_2048x39 fakeram_256x64} \
  -voltage_domains CORE -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid macros -layer M8 -width 0.8 -spacing 4.6 -pitch 10.8 -offset 2.7
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -cut_pitch 0.114
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen

# Reserved tracks kept clear
# Where a macro's halo cuts an M9 strap the stack lands off centre and can reach a reserved track. Those
# few vias are taken out, since the strap has stacks enough elsewhere.
set keep_out [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set landings 0
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      foreach shape [$box getViaBoxes] {
        if {[$shape getTechLayer] ne $m7} {
          continue
        }
        incr landings
        set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set below [expr {$reserved_offset + $reservation * (($centre - $reserved_offset) / $reservation)}]
        if {[$shape xMin] < $below + $keep_out || [$shape xMax] > $below + $reservation - $keep_out} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "Power grid: $landings vias on M7, $removed taken off reserved tracks"

foreach net {VDD VSS} {
  check_power_grid -net $net
}
