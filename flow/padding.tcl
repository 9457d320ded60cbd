# Placement padding
# Every cell with four or more signal pins keeps one free site on each side (scan flops, clock gates, AO21
# and wider among them). The masters are found by counting their signal pins, and the padding must be set
# again in every session that places cells, because the database does not keep it.

set padded {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isCore]} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 4} {
      lappend padded [$master getName]
    }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
puts "Padding: [llength $padded] masters with four or more signal pins get one site each side"
