# Yield rules of the routed block, run as: openroad -exit -no_init flow/rules_report.tcl
# Reads the DEF named by RULES_DEF, writes RULES_REPORT and exits with 1 when a rule fails.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_2048x39 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(RULES_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failed 0
set lines {}

# Shapes of a via placed at x y, as {layer box} pairs
proc via_shapes {via x y} {
  set shapes {}
  foreach box [$via getBoxes] {
    lappend shapes [$box getTechLayer] \
      [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $shapes
}

# Wire shapes of a net, as {layer box} pairs
# Segments give their own box and vias the box of each of their layers.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend shapes [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes {*}[via_shapes $via {*}[$shape getViaXY]]
    }
  }
  return $shapes
}

# Clock trunks
# The clock networks are traced from the clock ports through buffers, inverters and clock gates. A trunk
# net drives only such cells, and a leaf net reaches at least one register or macro clock pin.
set queue {}
foreach port $::env(CLOCK_PORTS) {
  lappend queue [[$block findBTerm $port] getNet]
}
set trunks {}
set leaves 0
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set reaches_sink 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    } else {
      set reaches_sink 1
    }
  }
  if {$reaches_sink} {
    incr leaves
  } else {
    lappend trunks $net
  }
}

set length [dict create]
set total 0.0
foreach net $trunks {
  foreach {layer box} [wire_shapes $net] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    lassign $box x0 y0 x1 y1
    set run [expr {double(max($x1 - $x0, $y1 - $y0) - min($x1 - $x0, $y1 - $y0)) / $dbu}]
    set name [$layer getName]
    dict set length $name [expr {([dict exists $length $name] ? [dict get $length $name] : 0.0) + $run}]
    set total [expr {$total + $run}]
  }
}
set upper 0.0
foreach name {M6 M7} {
  if {[dict exists $length $name]} {
    set upper [expr {$upper + [dict get $length $name]}]
  }
}
set share [expr {$total > 0 ? 100.0 * $upper / $total : 0.0}]
set verdict [expr {$total > 0 && $share >= $::env(TRUNK_SHARE_MIN) ? "pass" : "FAIL"}]
if {$verdict ne "pass"} {
  set failed 1
}
lappend lines [format "Clock trunks on M6 and M7: %.1f%% of %.1f um on %d trunk nets (%d leaf nets), at least %s%% needed, %s" \
  $share $total [llength $trunks] $leaves $::env(TRUNK_SHARE_MIN) $verdict]
foreach name [lsort [dict keys $length]] {
  lappend lines [format "  %-3s %10.1f um" $name [dict get $length $name]]
}

# Padding
# Every cell with four or more signal pins needs one free site on each side in its row. Filler cells
# count as free, and the end of a row as room enough.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set listed 0
set crowded {}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set index 0} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells $index] x0 x1 inst
    set signal_pins 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins < 4} {
      continue
    }
    incr listed
    set left [lindex $cells [expr {$index - 1}]]
    set right [lindex $cells [expr {$index + 1}]]
    if {($index > 0 && $x0 - [lindex $left 1] < $site_width) || ($right ne "" && [lindex $right 0] - $x1 < $site_width)} {
      lappend crowded [$inst getName]
    }
  }
}
set verdict [expr {$listed > 0 && [llength $crowded] == 0 ? "pass" : "FAIL"}]
if {$verdict ne "pass"} {
  set failed 1
}
lappend lines "" [format "Padding: %d listed cells (four or more signal pins), %d without a free site on each side, %s" \
  $listed [llength $crowded] $verdict]
foreach name [lrange $crowded 0 19] {
  lappend lines "  $name"
}

# Reserved M7 tracks
# A chip wire on a reserved track is as wide as an M7 wire, so every block shape on M7 must keep an M7
# spacing from it: nothing may come within half a width plus a spacing of the track's centre.
set m7 [$tech findLayer M7]
set keep_out [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set offset [expr {round($::env(RESERVED_M7_OFFSET) * $dbu)}]
set period [expr {round($::env(RESERVED_M7_PERIOD) * $dbu)}]
set die [$block getDieArea]
set tracks [expr {([$die xMax] - $offset) / $period + 1}]

proc on_reserved_track {box} {
  global keep_out offset period
  lassign $box x0 y0 x1 y1
  set track [expr {$offset + $period * (($x0 - $keep_out - $offset) / $period + 1)}]
  expr {$track < $x1 + $keep_out}
}

set m7_shapes 0
set touching {}
foreach net [$block getNets] {
  foreach {layer box} [wire_shapes $net] {
    if {$layer eq $m7} {
      incr m7_shapes
      if {[on_reserved_track $box]} {
        lappend touching "wire of [$net getName] at [lmap value $box {expr {double($value) / $dbu}}]"
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set shapes [via_shapes $via {*}[$sbox getViaXY]]
      } else {
        set shapes [list [$sbox getTechLayer] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
      }
      foreach {layer box} $shapes {
        if {$layer eq $m7} {
          incr m7_shapes
          if {[on_reserved_track $box]} {
            lappend touching "supply wire of [$net getName] at [lmap value $box {expr {double($value) / $dbu}}]"
          }
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[$shape getTechLayer] eq $m7} {
        incr m7_shapes
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[on_reserved_track $box]} {
          lappend touching "pin [$bterm getName] at [lmap value $box {expr {double($value) / $dbu}}]"
        }
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  if {[$shape getTechLayer] eq $m7} {
    incr m7_shapes
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[on_reserved_track $box]} {
      lappend touching "obstruction at [lmap value $box {expr {double($value) / $dbu}}]"
    }
  }
}

# Macros have no M7 of their own in this kit. A macro that did would need its shapes checked here.
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isBlock]} {
      continue
    }
    foreach shape [$master getObstructions] {
      if {[$shape getTechLayer] eq $m7} {
        lappend touching "macro [$master getName] has M7 obstructions, which this report does not place"
      }
    }
  }
}

set verdict [expr {$m7_shapes > 0 && [llength $touching] == 0 ? "pass" : "FAIL"}]
if {$verdict ne "pass"} {
  set failed 1
}
lappend lines "" [format "Reserved M7 tracks: %d tracks, %d block shapes on M7, %d within %.3f um of a reserved track, %s" \
  $tracks $m7_shapes [llength $touching] [expr {double($keep_out) / $dbu}] $verdict]
foreach entry [lrange $touching 0 19] {
  lappend lines "  $entry"
}

# Report
lappend lines "" "Result: [expr {$failed ? "FAIL" : "pass"}]"
set report [open $::env(RULES_REPORT) w]
puts $report "Yield rules of [$block getName] in $::env(RULES_DEF)"
puts $report ""
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit $failed
