# Spare cells of a placed or routed DEF, run as: openroad -exit -no_init scripts/spare_report.tcl
# Reads the DEF named by SPARE_DEF, writes SPARE_REPORT and exits with 1 when a check fails.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_2048x39 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(SPARE_DEF)
source $::env(FLOW_DIR)/spare_units.tcl
source $::env(FLOW_DIR)/clock_source.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines {}
set failed 0

proc verdict {passed name text} {
  global lines failed
  if {$passed} {
    lappend lines [format "PASS  %-16s %s" $name $text]
  } else {
    lappend lines [format "FAIL  %-16s %s" $name $text]
    incr failed
  }
}

proc center {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc is_tie {inst} {
  expr {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}}
}

# Spare cells by master
# Group cells are named spare_NN_<type>_<index> and the revision twins spare_revision_<bit>.
set spares [dict create]
set masters [dict create]
set groups [dict create]
set twins [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  dict set spares $inst 1
  dict incr masters [[$inst getMaster] getName]
  if {[regexp {^spare_(\d\d)_} $name -> group]} {
    dict lappend groups $group $inst
  } elseif {[regexp {^spare_revision_(\d+)$} $name -> bit]} {
    dict set twins $bit $inst
  }
}
set groups [dict create {*}[lsort -stride 2 -index 0 $groups]]

lappend lines "Spare cells by master"
foreach master [lsort [dict keys $masters]] {
  lappend lines [format "  %-22s %5d" $master [dict get $masters $master]]
}
lappend lines [format "  %-22s %5d" total [dict size $spares]]

set minimum_groups [expr {[info exists ::env(SPARE_MIN_GROUPS)] ? $::env(SPARE_MIN_GROUPS) : 50}]
set minimum_cells [expr {[info exists ::env(SPARE_MIN_CELLS)] ? $::env(SPARE_MIN_CELLS) : 400}]
verdict [expr {[dict size $groups] >= $minimum_groups}] groups \
  "[dict size $groups] groups, at least $minimum_groups"
verdict [expr {[dict size $spares] >= $minimum_cells}] cells \
  "[dict size $spares] spare cells, at least $minimum_cells"

# Group places
set places [dict create]
set group_flops [dict create]
set group_gates [dict create]
lappend lines "" "Groups: place in um, cells, flops, gates and tie cells"
dict for {group members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  set flops 0
  set ties 0
  foreach inst $members {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr flops
    } elseif {[is_tie $inst]} {
      incr ties
    }
  }
  set count [llength $members]
  dict set places $group [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  dict set group_flops $group $flops
  dict set group_gates $group [expr {$count - $flops - $ties}]
  lappend lines [format "  spare_%s  %7.1f %7.1f  %3d %3d %3d %3d" $group {*}[dict get $places $group] $count $flops \
    [dict get $group_gates $group] $ties]
}

# Distance to the nearest group
# Standard cells are the core cells other than spares, tap cells, fillers and decaps.
set coverage_limit 20.0
set farthest -1.0
set farthest_cell ""
set farthest_group ""
set beyond 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}
      || [dict exists $spares $inst]} {
    continue
  }
  lassign [center $inst] x y
  set nearest Inf
  set nearest_group ""
  dict for {group place} $places {
    lassign $place group_x group_y
    set distance [expr {hypot($x - $group_x, $y - $group_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_group $group
    }
  }
  if {$nearest > $coverage_limit} {
    incr beyond
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell $inst
    set farthest_group $nearest_group
  }
}
if {$farthest_cell eq ""} {
  verdict 0 coverage "no standard cell found"
} elseif {$farthest_group eq ""} {
  verdict 0 coverage "no group to measure from"
} else {
  lassign [center $farthest_cell] x y
  verdict [expr {$farthest <= $coverage_limit}] coverage \
    [format "largest distance %.1f um, from %s (%s) at (%.1f, %.1f) to spare_%s, %d cells beyond %.0f um" \
    $farthest [$farthest_cell getName] [[$farthest_cell getMaster] getName] $x $y $farthest_group $beyond \
    $coverage_limit]
}

# Spares near each unit
# A group counts for a unit when its place is within the reach of the unit's place. Where ECO 1 was made,
# a unit needs room for another fix of its size, counted as ECO 1's gates come out when they are built from
# spares: 7 flops, 3 NAND2, 4 NOR2, 12 inverting cells (inverters, or NAND2 and NOR2 beyond those needs with
# their inputs joined), 2 AO21 (or AO22 with one input high) and 1 OAI22. The ring node needs its 7 flops
# on each of its two clocks.
set unit_needs {
  ring_node {clk_ring 7 clk_core 7}
  pipeline_control {any 7}
  log {any 7}
}
proc spare_kind {inst} {
  set master [[$inst getMaster] getName]
  foreach {pattern kind} {SDF* flop NAND2* nand2 NOR2* nor2 INV* inv AO21* ao21 AO22* ao22 OAI22* oai22} {
    if {[string match $pattern $master]} {
      return $kind
    }
  }
  return other
}
set unit_spares [dict create]
lappend lines "" [format "Units: place in um, and spares of the groups within %.0f um" $spare_unit_reach]
dict for {unit setting} $spare_units {
  set members [spare_unit_members $block [dict get $setting patterns] [dict get $setting exclude]]
  if {[llength $members] == 0} {
    lappend lines "  $unit matches no instance"
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set unit_x [expr {$sum_x / [llength $members]}]
  set unit_y [expr {$sum_y / [llength $members]}]
  set near {}
  set kinds [dict create flop 0 nand2 0 nor2 0 inv 0 ao21 0 ao22 0 oai22 0 other 0]
  set clocks [dict create any 0 clk_core 0 clk_trace 0 clk_ring 0]
  dict for {group place} $places {
    lassign $place group_x group_y
    if {hypot($group_x - $unit_x, $group_y - $unit_y) > $spare_unit_reach} {
      continue
    }
    lappend near $group
    foreach inst [dict get $groups $group] {
      if {[is_tie $inst]} {
        continue
      }
      set kind [spare_kind $inst]
      dict incr kinds $kind
      if {$kind eq "flop"} {
        dict incr clocks any
        set clock [clock_source [$inst findITerm CLK]]
        if {[dict exists $clocks $clock]} {
          dict incr clocks $clock
        }
      }
    }
  }
  dict set unit_spares $unit [list $kinds $clocks]
  lappend lines [format "  %-17s %4d cells at (%5.1f, %5.1f)  groups %s" $unit [llength $members] $unit_x $unit_y \
    [join $near " "]]
  lappend lines [format "  %-17s flops %d (clk_core %d, clk_trace %d, clk_ring %d), %s" "" [dict get $clocks any] \
    [dict get $clocks clk_core] [dict get $clocks clk_trace] [dict get $clocks clk_ring] \
    [join [lmap kind {nand2 nor2 inv ao21 ao22 oai22 other} {string cat $kind " " [dict get $kinds $kind]}] ", "]]
}
dict for {unit needs} $unit_needs {
  if {![dict exists $unit_spares $unit]} {
    verdict 0 $unit "not found in the spare units"
    continue
  }
  lassign [dict get $unit_spares $unit] kinds clocks
  set short {}
  dict for {clock need} $needs {
    if {[dict get $clocks $clock] < $need} {
      lappend short "[dict get $clocks $clock] flops on $clock"
    }
  }
  set nand2 [dict get $kinds nand2]
  set nor2 [dict get $kinds nor2]
  set inverting [expr {[dict get $kinds inv] + max(0, $nand2 - 3) + max(0, $nor2 - 4)}]
  set ao21 [expr {[dict get $kinds ao21] + [dict get $kinds ao22]}]
  foreach {have need what} [list $nand2 3 NAND2 $nor2 4 NOR2 $inverting 12 "inverting cells" $ao21 2 "AO21 or AO22" \
    [dict get $kinds oai22] 1 OAI22] {
    if {$have < $need} {
      lappend short "$have $what"
    }
  }
  verdict [expr {[llength $short] == 0}] $unit [expr {[llength $short] == 0 ? \
    "room for a fix of ECO 1's size within $spare_unit_reach um" : "short of [join $short {, }] within $spare_unit_reach um"}]
}

# Spare pins
# Drivers and loads are followed through the buffers and inverters that placement and repair add, but
# never through a spare, so that a spare buffer on a tie net still counts as a load of that net.
set clock_ports [expr {[info exists ::env(CLOCK_PORTS)] ? $::env(CLOCK_PORTS) : {clk_core clk_trace clk_ring}}]

proc passes_through {inst} {
  expr {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

# Source of a net: {port NAME}, {pin ITERM} or nothing
proc driver_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![passes_through $inst]} {
      return [list pin $driver]
    }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return {}
}

# Loads of a net, as {port NAME} and {pin ITERM}
proc loads_of {net} {
  set found {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[passes_through $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[loads_of [$output getNet]]
        }
      }
    } else {
      lappend found [list pin $iterm]
    }
  }
  return $found
}

# Loads for a message: nothing, one load, or one and a count of the rest
proc load_text {loads} {
  if {[llength $loads] == 0} {
    return nothing
  }
  lassign [lindex $loads 0] kind target
  set text [expr {$kind eq "pin" ? "[[$target getInst] getName]/[[$target getMTerm] getName]" : "port $target"}]
  if {[llength $loads] > 1} {
    append text " and [expr {[llength $loads] - 1}] more"
  }
  return $text
}

set wrong {}
set checked 0
foreach name [lsort [lmap inst [dict keys $spares] {$inst getName}]] {
  set inst [$block findInst $name]
  set flop [string match SDF* [[$inst getMaster] getName]]
  set group ""
  regexp {^spare_(\d\d)_} $name -> group
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    incr checked
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]

    # Inputs
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        lappend wrong "$name/$pin is open"
        continue
      }
      lassign [driver_of $net] kind source
      if {$flop && $pin eq "SI"} {
        set chained [expr {$kind eq "port" && [string match scan_in* $source]}]
        if {$kind eq "pin" && [[$source getMTerm] getName] eq "QN"} {
          set chained 1
        }
        if {!$chained} {
          lappend wrong "$name/SI is on [$net getName], which no scan input or flop drives"
        }
      } elseif {$flop && $pin eq "SE"} {
        if {$kind ne "port" || $source ne "scan_en"} {
          lappend wrong "$name/SE is on [$net getName], not on scan_en"
        }
      } elseif {$flop && $pin eq "CLK"} {
        if {[clock_source $iterm] ni $clock_ports} {
          lappend wrong "$name/CLK is on [$net getName], which no clock port reaches"
        }
      } elseif {$kind ne "pin" || ![is_tie [$source getInst]]} {
        lappend wrong "$name/$pin is on [$net getName], which no tie cell drives"
      }
      continue
    }

    # Outputs
    # A group's low tie cell drives the inputs of its own group. Every other spare output stays open,
    # apart from a flop's QN, which feeds the next scan input or a scan output port.
    set loads [loads_of $net]
    if {$flop && $pin eq "QN"} {
      lassign [lindex $loads 0] kind target
      set chained [expr {$kind eq "port" && [string match scan_out* $target]}]
      if {$kind eq "pin" && [[$target getMTerm] getName] eq "SI"} {
        set chained 1
      }
      if {[llength $loads] != 1 || !$chained} {
        lappend wrong "$name/QN drives [load_text $loads], not one scan input or scan output"
      }
    } elseif {$group ne "" && [[$inst getMaster] getType] eq "CORE_TIELOW"} {
      foreach load $loads {
        lassign $load kind target
        if {$kind ne "pin" || ![string match spare_${group}_* [[$target getInst] getName]]} {
          lappend wrong "$name/$pin drives [load_text [list $load]], outside its group"
        }
      }
    } elseif {[llength $loads] > 0} {
      lappend wrong "$name/$pin drives [load_text $loads]"
    }
  }
}
set text "$checked pins of [dict size $spares] spare cells, [llength $wrong] wrong"
if {[llength $wrong] > 0} {
  append text ", first [lindex $wrong 0]"
}
verdict [expr {$checked > 0 && [llength $wrong] == 0}] connections $text
foreach entry [lrange $wrong 0 19] {
  lappend lines "  $entry"
}

# Revision twins
# Each bit of ID's revision field needs a tie cell of the other value beside its own.
set twin_reach 5.0
set revision_ties [dict create]
foreach inst [$block getInsts] {
  if {[regexp {u_revision\.g_bit\\?\[(\d+)\\?\]\.g_(high|low)\.u_tie$} [$inst getName] -> bit level]} {
    dict set revision_ties $bit [list $inst $level]
  }
}
set missing {}
lappend lines "" "Revision bits: tie cell and twin"
foreach bit [lsort -integer [dict keys $revision_ties]] {
  lassign [dict get $revision_ties $bit] tie level
  if {![dict exists $twins $bit]} {
    lappend missing "bit $bit has no twin"
    lappend lines "  bit $bit  tie $level  no spare_revision_$bit"
    continue
  }
  set twin [dict get $twins $bit]
  set wanted [expr {$level eq "high" ? "CORE_TIELOW" : "CORE_TIEHIGH"}]
  set distance [expr {hypot([lindex [center $twin] 0] - [lindex [center $tie] 0], \
    [lindex [center $twin] 1] - [lindex [center $tie] 1])}]
  lappend lines [format "  bit %s  tie %-4s  %s %s at %.1f um" $bit $level [$twin getName] \
    [[$twin getMaster] getName] $distance]
  set faults {}
  if {[[$twin getMaster] getType] ne $wanted} {
    lappend faults "is [[$twin getMaster] getName]"
  }
  if {$distance > $twin_reach} {
    lappend faults [format "is %.1f um away" $distance]
  }
  if {[llength $faults] > 0} {
    lappend missing "bit $bit twin [join $faults { and }]"
  }
}
foreach bit [dict keys $twins] {
  if {![dict exists $revision_ties $bit]} {
    lappend missing "spare_revision_$bit has no revision bit"
  }
}
set text "[dict size $revision_ties] bits, [llength $missing] without a twin of the other value within $twin_reach um"
if {[llength $missing] > 0} {
  append text ", first [lindex $missing 0]"
}
verdict [expr {[dict size $revision_ties] > 0 && [llength $missing] == 0}] revision $text

# Report
set result [expr {$failed ? "FAIL ($failed checks)" : "PASS"}]
lappend lines "" "Spare report: $result"
set report [open $::env(SPARE_REPORT) w]
puts $report "Spare cells of [$block getName] in $::env(SPARE_DEF)"
puts $report ""
puts $report [join $lines \n]
close $report
foreach line $lines {
  puts $line
}
exit [expr {$failed > 0}]
