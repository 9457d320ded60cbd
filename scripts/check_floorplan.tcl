# Floorplan and scan check of a placed or routed DEF, run as: openroad -exit scripts/check_floorplan.tcl
# with CHECK_DEF, CHECK_SYNTH (the synthesized netlist), FLOW_CONFIG and PLATFORM_DIR set.

set def_file $::env(CHECK_DEF)
set synth_file $::env(CHECK_SYNTH)
set config_file $::env(FLOW_CONFIG)
set platform $::env(PLATFORM_DIR)

# Flow settings
set settings [dict create]
set channel [open $config_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel

proc setting {name} {
  if {![dict exists $::settings $name]} {
    error "$name is not set in $::config_file"
  }
  dict get $::settings $name
}

# Results
set failures 0
proc report {passed name text} {
  if {$passed} {
    puts [format "PASS  %-18s %s" $name $text]
  } else {
    puts [format "FAIL  %-18s %s" $name $text]
    incr ::failures
  }
}

# Layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_2048x39 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Instances by kind
set macros {}
set cells {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      lappend flops $inst
    }
  }
}

# Starting utilization
# The target is the specification's 48%. The synthesized cells are counted from their netlist, since
# placement adds buffers and taps.
set target_utilization 48.0
set cell_area 0.0
set masters [dict create]
set channel [open $synth_file]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*([A-Za-z]\w*)\s+\S+\s*\(} $line -> name]} {
    continue
  }
  if {![dict exists $masters $name]} {
    dict set masters $name [$db findMaster $name]
  }
  set master [dict get $masters $name]
  if {$master ne "NULL" && ![$master isBlock]} {
    set cell_area [expr {$cell_area + [area $master]}]
  }
}
close $channel
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [area [$inst getMaster]]}]
}
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
report [expr {abs($utilization - $target_utilization) <= 1.0 && [setting CORE_UTILIZATION] == $target_utilization}] \
  utilization [format "%.2f%% from %.1f um2 of cells and %.1f um2 of macros over %.1f um2 (target %.0f +/- 1, setting %s)" \
  $utilization $cell_area $macro_area [expr {$core_width * $core_height}] $target_utilization [setting CORE_UTILIZATION]]

# Outline
set aspect [expr {$core_height / $core_width}]
report [expr {abs($aspect / 1.5 - 1) <= 0.05 && abs([setting CORE_ASPECT_RATIO] - 1.5) < 1e-6}] outline \
  [format "core %.3f x %.3f um, height over width %.3f (target 1.5 +/- 5%%, setting %s)" \
  $core_width $core_height $aspect [setting CORE_ASPECT_RATIO]]

# Macros in the core
set outside {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
report [expr {[llength $macros] == 8 && [llength $outside] == 0}] macros-in-core \
  "[llength $macros] macros, [llength $outside] outside the core [lrange $outside 0 2]"

# Macro pins on the routing grid
# Every macro pin is on M4, so its centre must sit on an M4 track of the block.
set tracks [dict create]
foreach y [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
  dict set tracks $y 1
}
set off_grid {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $tracks $centre]} {
      lappend off_grid [$inst getName]
      break
    }
  }
}
report [expr {[llength $off_grid] == 0}] macro-grid \
  "signal pins of [llength $off_grid] macros off the M4 tracks [lrange $off_grid 0 2]"

# Macro halos
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set intruders 0
set first_intruder ""
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo_x && [$box xMin] < [$keepout xMax] + $halo_x &&
        [$box yMax] > [$keepout yMin] - $halo_y && [$box yMin] < [$keepout yMax] + $halo_y} {
      incr intruders
      if {$first_intruder eq ""} {
        set first_intruder "[$inst getName] at [$macro getName]"
      }
    }
  }
}
report [expr {$intruders == 0}] macro-halo \
  "$intruders cells within [setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um of a macro $first_intruder"

# Macro orientation
# The side that a macro's pins face is measured from the pins themselves. No macro may be flipped north to
# south either, because that moves the store table's address pins away from decode and the pins of every
# macro off the M4 tracks.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      lappend sides west
    } elseif {[$pin xMax] == [$box xMax]} {
      lappend sides east
    } elseif {[$pin yMin] == [$box yMin]} {
      lappend sides south
    } elseif {[$pin yMax] == [$box yMax]} {
      lappend sides north
    } else {
      lappend sides inside
    }
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] == 1} {
    return $sides
  }
  return mixed
}

set touch [expr {round(0.05 * $dbu)}]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set side [pin_side $inst]
  set where [format "%s at %.3f %.3f, pins face %s" [$inst getOrient] [um [$box xMin]] [um [$box yMin]] $side]
  if {$master eq "fakeram7_2048x39"} {
    report [expr {[$inst getOrient] eq "MY" && $side eq "east" && [$box xMin] - [$core xMin] <= $touch && [$core yMax] - [$box yMax] <= $touch}] \
      store-table "$where (west edge, top, pins east)"
  } elseif {$master eq "fakeram_256x64"} {
    report [expr {[$inst getOrient] eq "R0" && $side eq "west" && [$core xMax] - [$box xMax] <= $touch && [$box yMin] - [$core yMin] <= $touch}] \
      log "$where (south-east corner, pins west)"
  }
}

# Register files face each other in pairs across their channel.
set channel_width [expr {round([setting REGFILE_CHANNEL] * $dbu)}]
set unpaired {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  set side [pin_side $inst]
  set partner ""
  foreach other $macros {
    if {[[$other getMaster] getName] ne "fakeregfile_128x64" || $other eq $inst} {
      continue
    }
    set facing [$other getBBox]
    if {[$facing yMin] != [$box yMin]} {
      continue
    }
    if {$side eq "east" && [pin_side $other] eq "west" && [$facing xMin] - [$box xMax] == $channel_width} {
      set partner $other
    } elseif {$side eq "west" && [pin_side $other] eq "east" && [$box xMin] - [$facing xMax] == $channel_width} {
      set partner $other
    }
  }
  if {$partner eq "" || [$inst getOrient] ni {R0 MY}} {
    lappend unpaired "[$inst getName] ([$inst getOrient], pins $side)"
  }
}
report [expr {[llength $unpaired] == 0}] register-files \
  "[llength $unpaired] register files flipped or without a partner facing them across [setting REGFILE_CHANNEL] um [lrange $unpaired 0 1]"

# Pin sides
proc port_side {bterm} {
  set box [$bterm getBBox]
  set die $::die
  if {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  }
  return inside
}

set corner_limit 10.0
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set side [port_side $bterm]
  if {[regexp {^(trace_|clk_trace$|rst_trace_n$)} $name]} {
    set expected north
  } elseif {[regexp {^(viol_|ring_|clk_ring$|rst_ring_n$)} $name]} {
    set expected east
  } elseif {[regexp {^scan_} $name]} {
    set expected south
  } elseif {$name in {clk_core rst_core_n}} {
    set box [$bterm getBBox]
    set distance [expr {hypot([um [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]], \
      [um [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]])}]
    if {$distance > $corner_limit} {
      lappend misplaced [format "%s %.1f um from the south-west corner" $name $distance]
    }
    continue
  } else {
    lappend misplaced "$name has no side"
    continue
  }
  if {$side ne $expected} {
    lappend misplaced "$name on $side, not $expected"
  }
}
report [expr {[llength $misplaced] == 0}] pin-sides "$ports ports, [llength $misplaced] misplaced [lrange $misplaced 0 2]"

# Routing layers
# Signals stay on M1 to M7. M8 and M9 carry the supplies alone.
set top_signal 7
proc level {name} {
  [$::tech findLayer $name] getRoutingLevel
}
set layer_ranges [list signals [setting MIN_ROUTING_LAYER] [setting MAX_ROUTING_LAYER]]
if {[dict exists $settings MIN_CLK_ROUTING_LAYER]} {
  lappend layer_ranges clocks [setting MIN_CLK_ROUTING_LAYER] [setting MAX_CLK_ROUTING_LAYER]
}
lappend layer_ranges pins [setting IO_PLACER_H] [setting IO_PLACER_V]
set ranges_kept 1
set layer_text {}
foreach {use low high} $layer_ranges {
  if {[level $low] < 1 || [level $high] > $top_signal} {
    set ranges_kept 0
  }
  lappend layer_text "$use $low $high"
}
report $ranges_kept layer-settings "[join $layer_text {, }] (M1 to M7 only)"

set high_shapes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        lappend high_shapes "pin [$bterm getName]"
      }
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {$supply} {
        lappend supply_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > $top_signal} {
        lappend high_shapes "special wire of [$net getName]"
      }
    }
  }
}

# Routed signal wires are read from the DEF's NETS section, where each segment names its layer.
set routed [dict create]
set channel [open $def_file]
set in_nets 0
while {[gets $channel line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS\s} $line]
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  foreach {segment layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)} $line] {
    dict incr routed $layer
  }
}
close $channel
dict for {layer count} $routed {
  if {[level $layer] > $top_signal} {
    lappend high_shapes "$count signal segments on $layer"
  }
}
set supply_layers [lsort -unique $supply_layers]
report [expr {[llength $high_shapes] == 0 && "M8" in $supply_layers && "M9" in $supply_layers}] signal-layers \
  "[dict size $routed] routed segment layers, supplies on {$supply_layers}, [llength $high_shapes] signal shapes above M7 [lrange $high_shapes 0 2]"

# Scan chains
# Buffers and inverters are followed through, so that a repaired or buffered link still counts.
proc passes_through {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Scan inputs and scan output ports reached from a net
proc scan_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[passes_through $inst]} {
      set output [output_of $inst]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads [$output getNet]]
      }
    }
  }
  return $found
}

# Source of a net back through buffers and inverters: {port NAME}, {cell INSTANCE} or nothing
set sources [dict create]
proc source_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set name [$net getName]
  if {[dict exists $::sources $name]} {
    return [dict get $::sources $name]
  }
  set source {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [list port [$bterm getName]]
    }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[passes_through $driver]} {
          set source [source_of [[input_of $driver] getNet]]
        } else {
          set source [list cell $driver]
        }
        break
      }
    }
  }
  dict set ::sources $name $source
  return $source
}

# Clock of a flop: the clock port behind its buffers, inverters and clock gates
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    lassign [source_of $net] kind source
    if {$kind eq "port"} {
      return $source
    }
    if {$kind ne "cell" || ![string match ICG* [[$source getMaster] getName]]} {
      return ""
    }
    set net [[$source findITerm CLK] getNet]
  }
}

set clock [dict create]
foreach inst $flops {
  dict set clock $inst [clock_of $inst]
}

# Synchronizer first stages
# A first stage samples a flop of another clock or a reset pin through buffers alone, and its output goes
# to exactly one flop of its own clock and to nothing else but a scan input. The synchronizer wrapper's
# first register counts by its name too. A few bits of the handshakes' held words also fit the pattern and
# are counted, which only makes the check stricter.
proc data_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set inst [$iterm getInst]
    if {[passes_through $inst]} {
      lappend found {*}[data_loads [[output_of $inst] getNet]]
    } else {
      lappend found [list cell $inst [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

set first_stages [dict create]
foreach inst $flops {
  if {[regexp {sync\.capture} [$inst getName]]} {
    dict set first_stages $inst 1
    continue
  }
  lassign [source_of [[$inst findITerm D] getNet]] kind source
  set foreign [expr {$kind eq "port" && [string match rst_* $source]}]
  if {$kind eq "cell" && [dict exists $clock $source] && [dict get $clock $source] ne [dict get $clock $inst]} {
    set foreign 1
  }
  if {!$foreign} {
    continue
  }
  # The second stage's own reset can put one or two gates in the way.
  set loads [data_loads [[$inst findITerm QN] getNet]]
  for {set gates 0} {$gates <= 2 && [llength $loads] == 1} {incr gates} {
    lassign [lindex $loads 0] kind second pin
    if {$kind ne "cell"} {
      break
    }
    if {[dict exists $clock $second]} {
      if {$pin eq "D" && [dict get $clock $second] eq [dict get $clock $inst]} {
        dict set first_stages $inst 1
      }
      break
    }
    set loads [data_loads [[output_of $second] getNet]]
  }
}

set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_trace clk_ring}
set chained [dict create]
set broken {}
set mixed {}
set synchronizer_ends {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set loads [scan_loads [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]]
  set length 0
  set first ""
  set last ""
  set clocks {}
  while {1} {
    if {[llength $loads] != 1} {
      lappend broken "chain $chain forks or stops after [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        lappend broken "chain $chain ends at $target"
      }
      break
    }
    if {[dict exists $chained $target]} {
      lappend broken "chain $chain meets [$target getName] a second time"
      break
    }
    dict set chained $target $chain
    lappend clocks [dict get $clock $target]
    incr length
    if {$length == 1} {
      set first $target
    }
    set last $target
    set loads [scan_loads [[$target findITerm QN] getNet]]
  }
  lappend lengths $length
  set clocks [lsort -unique $clocks]
  if {$clocks ne [list [lindex $chain_clocks $chain]]} {
    lappend mixed "chain $chain on {$clocks}, not [lindex $chain_clocks $chain]"
  }
  if {$last ne "" && [dict exists $first_stages $last]} {
    lappend synchronizer_ends "chain $chain ends on [$last getName]"
  }
  if {$first ne "" && [dict exists $first_stages $first]} {
    lappend synchronizer_ends "chain $chain begins on [$first getName]"
  }
}
report [expr {[llength $broken] == 0}] scan-chains "8 chains of {$lengths} flops, [llength $broken] broken [lrange $broken 0 1]"
report [expr {[llength $mixed] == 0}] scan-domains \
  "six chains on clk_core, one on clk_trace, one on clk_ring, [llength $mixed] wrong [lrange $mixed 0 1]"

set unchained 0
foreach inst $flops {
  if {![dict exists $chained $inst]} {
    incr unchained
  }
}
report [expr {$unchained == 0 && [dict size $chained] == [llength $flops]}] scan-coverage \
  "[dict size $chained] of [llength $flops] flops on a chain, $unchained on none"
report [expr {[llength $synchronizer_ends] == 0}] scan-ends \
  "[dict size $first_stages] synchronizer first stages, [llength $synchronizer_ends] begin or end a chain [lrange $synchronizer_ends 0 1]"

# Threshold mix
# Cells with no signal pins (taps, fillers, decaps) are not counted.
set logic_cells 0
set slvt_cells 0
foreach inst $cells {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {100.0 * $slvt_cells / max($logic_cells, 1)}]
report [expr {$logic_cells > 0 && $slvt_share <= 28.0}] slvt-share \
  [format "%d of %d cells SLVT, %.1f%% (at most 28%%)" $slvt_cells $logic_cells $slvt_share]

puts "Floorplan check of $def_file: $failures failed"
exit [expr {$failures > 0}]
