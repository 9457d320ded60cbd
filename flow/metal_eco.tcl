# Metal-only ECO: spare cells rewired into a routed block whose cells all stay as they are

set started [clock seconds]

# The libraries are read before the database and setRC.tcl, because they set the units in which the layer
# resistances and capacitances are stored. In the other order the router rewired hundreds of nets that
# the edit never touched.
set corners {slow fast}
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(METAL_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every cell with its master, place and orientation, filler and taps included
proc cell_state {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set cells_before [cell_state]

# Lookups
# Names are written as in the RTL's hierarchy. The database keeps the brackets escaped, and synthesis
# adds a suffix after a dollar sign to each register's name.
proc instance {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no instance $name"
}

proc register {name} {
  set prefix "[string map {[ \\[ ] \\]} $name]\$"
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      return [$inst getName]
    }
  }
  error "no register $name"
}

proc pin_net {inst pin} {
  set iterm [[instance $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "$inst/$pin is not connected"
  }
  return [$net getName]
}

proc net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# The output pin that drives a net, as {instance pin}
proc driver {name} {
  foreach iterm [[net $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  error "net $name has no driving cell"
}

# The input pins on a net, as {instance pin} pairs, without the scan chain's links
proc loads {name} {
  set pins {}
  foreach iterm [[net $name] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

proc distance {from to} {
  lassign [[instance $from] getLocation] from_x from_y
  lassign [[instance $to] getLocation] to_x to_y
  expr {hypot($to_x - $from_x, $to_y - $from_y) / $::dbu}
}

# Pins ordered by the distance of their cells from a cell
proc nearest_first {pins inst} {
  set keyed [lmap pin $pins {list [distance [lindex $pin 0] $inst] $pin}]
  lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}
}

# The clock port behind a clock pin, and whether a clock gate lies between them
proc clock_root {inst} {
  set net [[[instance $inst] findITerm CLK] getNet]
  set gated 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} {
      break
    }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  error "the clock of $inst comes from no port"
}

# The nearest spare cell of a type that is still free, with every input but the scan pins and the clock on
# its group's tie net. A spare flop must also share the clock of the cell it is near, with no clock gate in
# front of either.
proc free_spare {type near} {
  set best ""
  set best_distance Inf
  set want_clock ""
  if {[string match SDF* $type]} {
    set want_clock [clock_root $near]
    if {[lindex $want_clock 1]} {
      error "$near sits behind a clock gate, and the spare flops do not"
    }
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || ![string match ${type}_* [[$inst getMaster] getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}
          && ($net eq "NULL" || ![string match spare_*_tie [$net getName]])} {
        set free 0
      }
    }
    if {!$free || ($want_clock ne "" && [clock_root $name] ne $want_clock)} {
      continue
    }
    set length [distance $near $name]
    if {$length < $best_distance} {
      set best $name
      set best_distance $length
    }
  }
  if {$best eq ""} {
    error "no free spare $type for $near"
  }
  return $best
}

# Edit commands
# Spare cells, tie cells and tie nets are dont-touch, which the database also holds against connections,
# so the flag is lifted around each change and set again after it.
set touched [dict create]
set rewired {}
set spares_used [dict create]

proc reconnect {inst pin name} {
  set iterm [[instance $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst has no pin $pin"
  }
  set old [$iterm getNet]
  set new [expr {$name eq "" ? "NULL" : [net $name]}]
  set held {}
  foreach object [list [$iterm getInst] $old $new] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::touched [$old getName] 1
  }
  if {$new ne "NULL"} {
    $iterm connect $new
    dict set ::touched $name 1
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  set old_name [expr {$old eq "NULL" ? "(open)" : [$old getName]}]
  lappend ::rewired [list $inst/$pin $old_name [expr {$name eq "" ? "(open)" : $name}]]
  if {[string match spare_* $inst]} {
    dict set ::spares_used $inst [[[instance $inst] getMaster] getName]
  }
}

# Moves an instance's pin from its net to another net
proc move_pin {inst pin name} {
  reconnect $inst $pin $name
}

# Takes a spare cell's input off its tie net and puts it on a net
proc untie {inst pin name} {
  set old [pin_net $inst $pin]
  if {![string match spare_*_tie $old]} {
    error "$inst/$pin is on $old, not on a spare tie net"
  }
  reconnect $inst $pin $name
}

# A new signal net between spare cells
proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  dict set ::touched $name 1
  return $name
}

# Gives a net a spare cell's output as its driver, and leaves the old driver's output open
proc drive {name inst pin} {
  if {[[[instance $inst] findITerm $pin] getNet] ne "NULL"} {
    error "$inst/$pin already drives [pin_net $inst $pin]"
  }
  lassign [driver $name] old_inst old_pin
  reconnect $old_inst $old_pin ""
  reconnect $inst $pin $name
}

# Routing set-up, as in the routing stage
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental

# Edits
source $::env(METAL_EDITS)
if {[dict size $touched] == 0} {
  error "$::env(METAL_EDITS) changed no connection"
}

# Routing of the touched nets
# They lose their wires and are routed from new guides. The router may move neighbouring wires too, which
# a metal-only change allows.
set rerouted [lsort [dict keys $touched]]
foreach name $rerouted {
  set wire [[net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
source $::env(FLOW_DIR)/route_keepouts.tcl

# Detailed routing can stop with DRT-1231 on a pin without an access point, on a net that the edit did not
# touch. The error names only its code, so the log is copied to find the pin. The nets of that pin's cell
# lose their wires as well and the router runs again, up to three times.
set access_nets {}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(RESULTS_DIR)/metal_eco_drc.rpt \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set stuck {}
  foreach {match cell} [regexp -all -inline {DRT-1231[^\n]*?([^\s/]+)/[^\s/]+} $log] {
    set inst [$block findInst $cell]
    if {$inst ne "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend stuck [[$iterm getNet] getName]
        }
      }
    }
  }
  if {$attempt == 3 || [llength $stuck] == 0} {
    error $message
  }
  foreach name [lsort -unique $stuck] {
    set wire [[net $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend access_nets $name
  }
  puts "Detailed routing stopped on a pin without access, and goes again with [llength $stuck] more nets"
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Checks of the routed result
detailed_route -check_only -output_drc $::env(RESULTS_DIR)/metal_eco_drc.rpt
set channel [open $::env(RESULTS_DIR)/metal_eco_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antenna_count [check_antennas -report_file $::env(RESULTS_DIR)/metal_eco_antenna.rpt]
set placement_legal [expr {![catch {check_placement -verbose}]}]

# Cells against the start
set cells_after [cell_state]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added $name
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    lappend resized $name
  } elseif {[dict get $cells_before $name] ne $state} {
    lappend moved $name
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed $name
  }
}

# Final views
# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/final.v

# Modes and scenes
# The corners' scenes time the functional mode, and shift mode gets scenes of its own on the same
# libraries. Both modes exist before their constraints are read.
set_mode func
set_mode shift
foreach corner $corners {
  set grade [dict get {slow SS fast FF} $corner]
  set libraries {}
  foreach vt {R L SL} {
    foreach group {SIMPLE AO OA INVBUF SEQ} {
      lappend libraries [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${grade}_nldm_2*]] 0]
    }
  }
  foreach macro {fakeregfile_128x64 fakeram7_2048x39 fakeram_256x64} {
    lappend libraries $platform/lib/NLDM/$macro.lib
  }
  define_scene shift_$corner -mode shift -liberty $libraries
}

# Parasitics and timing
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# Timing summaries, one file for each mode, in the finish stage's form
set timing {}
set negative {}
foreach {mode prefix} {func final shift final_shift} {
  set summary [open $::env(RESULTS_DIR)/${prefix}_summary.rpt w]
  foreach corner $corners {
    set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
    foreach {side check} {max setup min hold} {
      set worst [worst_slack -$side -scene $scene]
      puts $summary [format "%-8s %-6s worst %8.1f ps  total negative %10.1f ps" $corner $check $worst \
        [total_negative_slack -$side -scene $scene]]
      lappend timing [list $mode $corner $check $worst]
      if {$worst < 0} {
        lappend negative "$mode $corner $check"
      }
    }
    report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded \
      -fields {fanout cap slew} > $::env(RESULTS_DIR)/${prefix}_${corner}_setup.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
      -fields {fanout cap slew} > $::env(RESULTS_DIR)/${prefix}_${corner}_hold.rpt
  }
  close $summary
}
set limit_counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  [sta::max_fanout_violation_count]]
foreach mode {func shift} {
  set_mode $mode
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(RESULTS_DIR)/metal_eco_limits_$mode.rpt
}

# Paths through the rewired pins, setup at the slow corner and hold at the fast one
set through {}
foreach change $rewired {
  set pin [lindex $change 0]
  if {[lindex $change 2] ne "(open)" && [llength [get_pins -quiet $pin]] > 0} {
    lappend through $pin
  }
}
set channel [open $::env(RESULTS_DIR)/metal_eco_paths.rpt w]
close $channel
foreach {mode scene_prefix} {func "" shift shift_} {
  foreach {side corner} {max slow min fast} {
    report_checks -path_delay $side -scenes $scene_prefix$corner -through [get_pins $through] \
      -group_path_count 5 -format full_clock_expanded >> $::env(RESULTS_DIR)/metal_eco_paths.rpt
  }
}

# Verdict
set faults {}
foreach {label list} [list added $added removed $removed resized $resized moved $moved] {
  if {[llength $list] > 0} {
    lappend faults "[llength $list] cells $label"
  }
}
if {!$placement_legal} {
  lappend faults "placement check failed"
}
if {[llength $negative] > 0} {
  lappend faults "negative slack ([join $negative {, }])"
}
foreach label {slew capacitance fanout} count $limit_counts {
  if {$count > 0} {
    lappend faults "$count $label violations"
  }
}
if {$drc_count > 0} {
  lappend faults "$drc_count router violations"
}
if {$antenna_count > 0} {
  lappend faults "$antenna_count antenna violations"
}
set result [expr {[llength $faults] == 0 ? "pass" : "FAIL: [join $faults {; }]"}]

# Report
set report [open $::env(RESULTS_DIR)/metal_eco.rpt w]
puts $report "Metal-only ECO of $::env(METAL_START) with [file tail $::env(METAL_EDITS)]\n"
puts $report [format "%-24s %10s %10s" "" Before After]
puts $report [format "%-24s %10d %10d" "Cells" [dict size $cells_before] [dict size $cells_after]]
set by_type [dict create]
foreach side {before after} {
  dict for {name state} [set cells_$side] {
    set master [lindex $state 0]
    if {![info exists type_of($master)]} {
      set type_of($master) [string tolower [[[ord::get_db] findMaster $master] getType]]
    }
    set type $type_of($master)
    if {![dict exists $by_type $type]} {
      dict set by_type $type {before 0 after 0}
    }
    dict set by_type $type $side [expr {[dict get $by_type $type $side] + 1}]
  }
}
foreach type [lsort [dict keys $by_type]] {
  set counts [dict get $by_type $type]
  puts $report [format "  %-22s %10d %10d" $type [dict get $counts before] [dict get $counts after]]
}
puts $report ""
foreach {label count} [list "Cells added" [llength $added] "Cells removed" [llength $removed] \
  "Cells resized" [llength $resized] "Cells moved" [llength $moved] "Pins rewired" [llength $rewired] \
  "Spare cells used" [dict size $spares_used] "Nets routed again" [llength $rerouted] \
  "Nets freed for access" [llength $access_nets] "Router violations" $drc_count "Antenna violations" $antenna_count] {
  puts $report [format "%-24s %10d" $label $count]
}
puts $report ""
foreach entry $timing {
  puts $report [format "%-6s %-5s %-6s %9.1f ps" {*}$entry]
}
foreach label {slew capacitance fanout} count $limit_counts {
  puts $report [format "%-23s %5d" "$label violations" $count]
}
puts $report "\nResult: $result"
puts $report "Run time: [expr {[clock seconds] - $started}] s\n"
foreach change $rewired {
  puts $report [format "rewired  %-52s %s -> %s" {*}$change]
}
dict for {name master} $spares_used {
  puts $report [format "spare    %-52s %s" $name $master]
}
foreach name $rerouted {
  puts $report [format "routed   %-52s %5d pins" $name [llength [[net $name] getITerms]]]
}
foreach name $access_nets {
  puts $report [format "freed    %s" $name]
}
foreach {label list} [list added $added removed $removed resized $resized moved $moved] {
  foreach name $list {
    puts $report [format "%-8s %s" $label $name]
  }
}
close $report

if {[llength $faults] > 0} {
  error "the metal ECO fails: [join $faults {; }]"
}
