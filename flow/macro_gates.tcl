# Macro clock gates beside their macros' clock pins
# Each SRAM macro clock pin has a gate of its own (ICGx8DC), which drives it alone. The gate goes just
# outside the macro's halo, across from the pin, so that its output net stays a few um long and the pin
# sees the gate's own transition; the legalizer then takes it to the nearest free site. The gate's clock
# input is a sink of the clock tree like a register's.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set gap [expr {round((max($::env(MACRO_ROWS_HALO_X), $::env(MACRO_ROWS_HALO_Y)) + 0.5) * $dbu)}]

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx8DC_ASAP7_75t_L"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != 1} {
    error "macro clock gate [$inst getName] drives [llength $pins] macro pins, where one is expected"
  }
  set pin [lindex $pins 0]
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Out from the macro's edge nearest the pin
  set macro_box [[$pin getInst] getBBox]
  set sides [list \
    [list [expr {$x - [$macro_box xMin]}] [expr {[$macro_box xMin] - $gap}] $y] \
    [list [expr {[$macro_box xMax] - $x}] [expr {[$macro_box xMax] + $gap}] $y] \
    [list [expr {$y - [$macro_box yMin]}] $x [expr {[$macro_box yMin] - $gap}]] \
    [list [expr {[$macro_box yMax] - $y}] $x [expr {[$macro_box yMax] + $gap}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] -> gate_x gate_y

  # Within the core, with the cell's whole width
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set gate_x [expr {max([$core xMin], min([$core xMax] - $width, $gate_x - $width / 2))}]
  set gate_y [expr {max([$core yMin], min([$core yMax] - $height, $gate_y - $height / 2))}]
  $inst setLocation $gate_x $gate_y
  $inst setPlacementStatus PLACED
  puts [format "Macro clock gate %s at (%.2f, %.2f) um for %s/%s" [$inst getName] \
    [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}] [[$pin getInst] getName] \
    [[$pin getMTerm] getName]]
  incr moved
}
if {$moved != 14} {
  error "$moved macro clock gates found, where the design has 14"
}
