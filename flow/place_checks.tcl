# Gate on the placed design: endpoints, macros and supplies

set block [ord::get_db_block]
set failures {}

# Constraints that match nothing
# The SDC is read once more with its messages captured, so that a name matching no object fails here.
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set_case_analysis 0 [get_ports scan_en]
set sdc_messages [utl::redirectStringEnd]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend failures "constraint: [string trim $line]"
  }
}

# Constrained endpoints
# Every register input and output port must be timed. Scan enable is held as in the functional mode.
if {![check_setup -unconstrained_endpoints]} {
  lappend failures "unconstrained endpoints"
}
if {![check_setup -no_clock]} {
  lappend failures "registers without a clock"
}
if {![check_setup -loops]} {
  lappend failures "combinational loops"
}

# Macro legality
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend failures "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Supply connections
# Every supply pin of every cell and macro must sit on a supply net of its own kind.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid of $net: $message"
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "Placement check failed: $failure"
  }
  error "placement checks failed"
}
puts "Placement checks: endpoints, [llength $macros] macros and supplies clean"
