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

# Free and used spares
# A spare is used once a fix has moved one of its inputs off the spare tie nets or given its output a load.
# A flop's CLK, SE and SI are connected in every spare, and its QN always feeds the scan chain, so only D
# and the loads of QN beyond the next scan input count.
proc on_spare_tie {net} {
  lassign [driver_of $net] kind source
  expr {$kind eq "pin" && [is_tie [$source getInst]] && [regexp {^spare_\d\d_} [[$source getInst] getName]]}
}

proc is_scan_load {load} {
  lassign $load kind target
  expr {($kind eq "port" && [string match scan_out* $target])
    || ($kind eq "pin" && [[$target getMTerm] getName] eq "SI")}
}

# Pins of a spare by role: moved, tied and open inputs, outputs with loads of the function, scan loads
proc spare_pins {inst} {
  set flop [string match SDF* [[$inst getMaster] getName]]
  regexp {^spare_(\d\d)_} [$inst getName] -> group
  set pins [dict create moved {} tied {} open {} driving {} scan 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$flop && $pin in {CLK SE SI}} {
        continue
      }
      if {$net eq "NULL" || [llength [driver_of $net]] == 0} {
        dict lappend pins open $pin
      } elseif {[on_spare_tie $net]} {
        dict lappend pins tied $pin
      } else {
        dict lappend pins moved $pin
      }
      continue
    }
    set loads {}
    foreach load [loads_of $net] {
      lassign $load kind target
      if {$flop && $pin eq "QN" && [is_scan_load $load]} {
        dict incr pins scan
      } elseif {[is_tie $inst] && $kind eq "pin" && [string match spare_${group}_* [[$target getInst] getName]]} {
        continue
      } else {
        lappend loads $load
      }
    }
    if {[llength $loads] > 0} {
      dict lappend pins driving $pin
    }
  }
  return $pins
}

set used [dict create]
set free [dict create]
dict for {group members} $groups {
  foreach inst $members {
    set pins [spare_pins $inst]
    if {[llength [dict get $pins moved]] > 0 || [llength [dict get $pins driving]] > 0} {
      dict set used $inst $pins
    } else {
      dict set free $inst $pins
    }
  }
}

# Revision carriers
# Each bit of ID's revision field is carried by its wrapper's tie cell until a release moves the bit's
# net onto the twin, so exactly one of the two may drive a load.
proc drives_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [llength [loads_of [$iterm getNet]]] > 0} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set revision_ties [dict create]
foreach inst [$block getInsts] {
  if {[regexp {u_revision\.g_bit\\?\[(\d+)\\?\]\.g_(high|low)\.u_tie$} [$inst getName] -> bit level]} {
    dict set revision_ties $bit [list $inst $level]
  }
}
set carriers [dict create]
dict for {bit entry} $revision_ties {
  set cells [list [lindex $entry 0]]
  if {[dict exists $twins $bit]} {
    lappend cells [dict get $twins $bit]
  }
  set driving {}
  foreach inst $cells {
    if {[drives_load $inst]} {
      lappend driving $inst
    }
  }
  dict set carriers $bit $driving
}

# Group places
set places [dict create]
set group_flops [dict create]
set group_gates [dict create]
lappend lines "" "Groups: place in um, cells, flops, gates, tie cells and cells used"
dict for {group members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  set flops 0
  set ties 0
  set taken 0
  foreach inst $members {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr flops
    } elseif {[is_tie $inst]} {
      incr ties
    }
    if {[dict exists $used $inst]} {
      incr taken
    }
  }
  set count [llength $members]
  dict set places $group [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  dict set group_flops $group $flops
  dict set group_gates $group [expr {$count - $flops - $ties}]
  lappend lines [format "  spare_%s  %7.1f %7.1f  %3d %3d %3d %3d %3d" $group {*}[dict get $places $group] $count $flops \
    [dict get $group_gates $group] $ties $taken]
}

# Used spares
proc pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend nets "[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "open" : [$net getName]}]"
  }
  return [join $nets ", "]
}

set used_flops 0
foreach inst [dict keys $used] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr used_flops
  }
}
lappend lines "" [format "Used spares: %d of %d group cells (%d flops, %d gates and tie cells), place in um" \
  [dict size $used] [expr {[dict size $used] + [dict size $free]}] $used_flops [expr {[dict size $used] - $used_flops}]]
foreach name [lsort [lmap inst [dict keys $used] {$inst getName}]] {
  set inst [$block findInst $name]
  regexp {^spare_(\d\d)_} $name -> group
  lappend lines [format "  %-22s %-22s %s  %6.1f %6.1f  %s" $name [[$inst getMaster] getName] $group {*}[center $inst] \
    [pin_nets $inst]]
}
if {[dict size $used] == 0} {
  lappend lines "  none"
}

lappend lines "" "Revision twins"
foreach bit [lsort -integer [dict keys $twins]] {
  set twin [dict get $twins $bit]
  set net [output_net $twin]
  if {[dict exists $carriers $bit] && $twin in [dict get $carriers $bit]} {
    set state "carries bit $bit on [$net getName]"
  } elseif {$net eq "NULL"} {
    set state "open"
  } else {
    set state "on [$net getName], which has no load"
  }
  lappend lines [format "  %-22s %-22s %s" [$twin getName] [[$twin getMaster] getName] $state]
}
if {[dict size $twins] == 0} {
  lappend lines "  none"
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
# Spare counts: flops by clock, the rest by kind
proc tally {cells} {
  set kinds [dict create flop 0 nand2 0 nor2 0 inv 0 ao21 0 ao22 0 oai22 0 other 0 tie 0]
  set clocks [dict create any 0 clk_core 0 clk_trace 0 clk_ring 0]
  foreach inst $cells {
    set kind [expr {[is_tie $inst] ? "tie" : [spare_kind $inst]}]
    dict incr kinds $kind
    if {$kind eq "flop"} {
      dict incr clocks any
      set clock [clock_source [$inst findITerm CLK]]
      if {[dict exists $clocks $clock]} {
        dict incr clocks $clock
      }
    }
  }
  list $kinds $clocks
}

proc tally_text {counts} {
  lassign $counts kinds clocks
  format "flops %d (clk_core %d, clk_trace %d, clk_ring %d), %s" [dict get $clocks any] [dict get $clocks clk_core] \
    [dict get $clocks clk_trace] [dict get $clocks clk_ring] \
    [join [lmap kind {nand2 nor2 inv ao21 ao22 oai22 other} {string cat $kind " " [dict get $kinds $kind]}] ", "]
}

# Only free spares count towards a unit's room, since a used one already serves a fix.
set unit_spares [dict create]
lappend lines "" [format "Units: place in um, and the free and used spares of the groups within %.0f um" \
  $spare_unit_reach]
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
  set near_free {}
  set near_used {}
  dict for {group place} $places {
    lassign $place group_x group_y
    if {hypot($group_x - $unit_x, $group_y - $unit_y) > $spare_unit_reach} {
      continue
    }
    lappend near $group
    foreach inst [dict get $groups $group] {
      if {[dict exists $used $inst]} {
        lappend near_used $inst
      } elseif {![is_tie $inst]} {
        lappend near_free $inst
      }
    }
  }
  set free_counts [tally $near_free]
  set used_counts [tally $near_used]
  dict set unit_spares $unit $free_counts
  lappend lines [format "  %-17s %4d cells at (%5.1f, %5.1f)  groups %s" $unit [llength $members] $unit_x $unit_y \
    [join $near " "]]
  lappend lines [format "  %-17s free %s" "" [tally_text $free_counts]]
  set used_text [expr {[llength $near_used] == 0 ? "none" : "[llength $near_used] cells, [tally_text $used_counts]"}]
  if {[dict get [lindex $used_counts 0] tie] > 0} {
    append used_text ", tie [dict get [lindex $used_counts 0] tie]"
  }
  lappend lines [format "  %-17s used %s" "" $used_text]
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
  # After a metal fix has used spares, the room left is reported against release 2.0's plan and not held
  # to it (SPARE_ROOM=report), since a fix may take what it needs near its unit.
  if {[llength $short] > 0 && [info exists ::env(SPARE_ROOM)] && $::env(SPARE_ROOM) eq "report"} {
    lappend lines [format "NOTE  %-16s %s" $unit \
      "short of [join $short {, }] in free spares within $spare_unit_reach um, against release 2.0's plan; not held after a fix"]
    continue
  }
  verdict [expr {[llength $short] == 0}] $unit [expr {[llength $short] == 0 ? \
    "room for a fix of ECO 1's size in free spares within $spare_unit_reach um" : \
    "short of [join $short {, }] in free spares within $spare_unit_reach um"}]
}

# Free spares
# A free spare's inputs are on its group's tie net, and its outputs drive nothing but the scan chain.
proc flop_pin_fault {name iterm} {
  global clock_ports
  set pin [[$iterm getMTerm] getName]
  set net [$iterm getNet]
  lassign [driver_of $net] kind source
  switch $pin {
    SI {
      set chained [expr {$kind eq "port" && [string match scan_in* $source]}]
      if {$kind eq "pin" && [[$source getMTerm] getName] eq "QN"} {
        set chained 1
      }
      if {!$chained} {
        return "$name/SI is on [$net getName], which no scan input or flop drives"
      }
    }
    SE {
      if {$kind ne "port" || $source ne "scan_en"} {
        return "$name/SE is on [$net getName], not on scan_en"
      }
    }
    CLK {
      if {[clock_source $iterm] ni $clock_ports} {
        return "$name/CLK is on [$net getName], which no clock port reaches"
      }
    }
  }
  return ""
}

set wrong {}
set checked 0
foreach name [lsort [lmap inst [dict keys $free] {$inst getName}]] {
  set inst [$block findInst $name]
  set flop [string match SDF* [[$inst getMaster] getName]]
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
      if {$flop && $pin in {SI SE CLK}} {
        set fault [flop_pin_fault $name $iterm]
        if {$fault ne ""} {
          lappend wrong $fault
        }
      } elseif {![on_spare_tie $net]} {
        lappend wrong "$name/$pin is on [$net getName], which no spare tie cell drives"
      }
      continue
    }

    # Outputs
    if {$flop && $pin eq "QN"} {
      set loads [loads_of $net]
      if {[llength $loads] != 1 || ![is_scan_load [lindex $loads 0]]} {
        lappend wrong "$name/QN drives [load_text $loads], not one scan input or scan output"
      }
    }
  }
}
set text "$checked pins of [dict size $free] free spare cells, [llength $wrong] wrong"
if {[llength $wrong] > 0} {
  append text ", first [lindex $wrong 0]"
}
verdict [expr {$checked > 0 && [llength $wrong] == 0}] connections $text
foreach entry [lrange $wrong 0 19] {
  lappend lines "  $entry"
}

# Used spares
# A used spare must be wired whole: no input left on a tie net or open while its output drives the
# function, no input taken while its output drives nothing, and a used flop keeps its place in the scan
# chain and a clock. An unused NAND2, NOR2 or inverter whose output is taken as a constant 1 has every input
# on its tie net, so that case is allowed.
set wrong {}
foreach name [lsort [lmap inst [dict keys $used] {$inst getName}]] {
  set inst [$block findInst $name]
  set pins [dict get $used $inst]
  set master [[$inst getMaster] getName]
  set flop [string match SDF* $master]
  set moved [dict get $pins moved]
  set tied [dict get $pins tied]
  set driving [dict get $pins driving]
  foreach pin [dict get $pins open] {
    set net [[$inst findITerm $pin] getNet]
    lappend wrong "$name/$pin is [expr {$net eq "NULL" ? "open" : "on [$net getName], which nothing drives"}]"
  }
  set constant [expr {[llength $moved] == 0 && [llength [dict get $pins open]] == 0
    && [regexp {^(NAND2|NOR2|INV)} $master]}]
  if {[llength $tied] > 0 && [llength $driving] > 0 && !$constant} {
    set net [[$inst findITerm [lindex $driving 0]] getNet]
    lappend wrong "$name/[lindex $tied 0] is on a spare tie net while [lindex $driving 0] drives [$net getName]"
  }
  if {[llength $moved] > 0 && [llength $driving] == 0} {
    lappend wrong "$name takes [join $moved {, }] but its output drives no logic"
  }
  if {$flop} {
    if {"D" in $moved} {
      set clock [$inst findITerm CLK]
      if {[$clock getNet] eq "NULL" || [clock_source $clock] ni $clock_ports} {
        set net [$clock getNet]
        lappend wrong "$name/D is on [[[$inst findITerm D] getNet] getName] but CLK is on\
          [expr {$net eq "NULL" ? "nothing" : [$net getName]}], which no clock port reaches"
      }
    }
    foreach pin {SI SE} {
      set iterm [$inst findITerm $pin]
      set fault [expr {[$iterm getNet] eq "NULL" ? "$name/$pin is open" : [flop_pin_fault $name $iterm]}]
      if {$fault ne ""} {
        lappend wrong $fault
      }
    }
    if {[dict get $pins scan] != 1} {
      lappend wrong "$name/QN feeds [dict get $pins scan] scan inputs, not one"
    }
  }
}
set text "[dict size $used] used spare cells, [llength $wrong] wired in part or wrongly"
if {[llength $wrong] > 0} {
  append text ", first [lindex $wrong 0]"
}
verdict [expr {[llength $wrong] == 0}] used $text
foreach entry [lrange $wrong 0 19] {
  lappend lines "  $entry"
}

# Revision twins
# Each bit of ID's revision field needs a tie cell of the other value beside its own, and exactly one of
# the two drives the bit, so that its net never has two drivers.
set twin_reach 5.0
set missing {}
set revision 0
lappend lines "" "Revision bits: tie cell, twin and the cell that carries the bit"
foreach bit [lsort -integer [dict keys $revision_ties]] {
  lassign [dict get $revision_ties $bit] tie level
  set driving [dict get $carriers $bit]
  if {[llength $driving] == 1} {
    set carrier [lindex $driving 0]
    set value [expr {[[$carrier getMaster] getType] eq "CORE_TIEHIGH"}]
    set revision [expr {$revision | ($value << $bit)}]
    set carried [format "reads %d from %s" $value [expr {$carrier eq $tie ? "the tie cell" : [$carrier getName]}]]
    set net [output_net $carrier]
    set drivers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      }
    }
    if {$drivers != 1} {
      lappend missing "bit $bit net [$net getName] has $drivers drivers"
    }
  } else {
    set carried "carried by [llength $driving] cells"
    lappend missing "bit $bit is driven by [llength $driving] cells, not one"
  }
  if {![dict exists $twins $bit]} {
    lappend missing "bit $bit has no twin"
    lappend lines "  bit $bit  tie $level  no spare_revision_$bit, $carried"
    continue
  }
  set twin [dict get $twins $bit]
  set wanted [expr {$level eq "high" ? "CORE_TIELOW" : "CORE_TIEHIGH"}]
  set distance [expr {hypot([lindex [center $twin] 0] - [lindex [center $tie] 0], \
    [lindex [center $twin] 1] - [lindex [center $tie] 1])}]
  lappend lines [format "  bit %s  tie %-4s  %s %s at %.1f um, %s" $bit $level [$twin getName] \
    [[$twin getMaster] getName] $distance $carried]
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
lappend lines "  revision field reads $revision"
set text "[dict size $revision_ties] bits reading $revision, [llength $missing] faults of twin or driver"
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
