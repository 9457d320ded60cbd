# Post-route ECO: repair on the extracted parasitics in both modes and at both corners, then incremental
# routing of what changed

set started [clock seconds]
set corners {slow fast}
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/padding.tcl

# Modes and scenes
# The corners' scenes time the functional mode. Shift mode gets scenes of its own on the same libraries,
# so that every repair below sees all four at once. Both exist before the constraints are read, because
# the port budgets are taken from the clock arrivals of each mode's scenes.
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
set scenes {slow fast shift_slow shift_fast}

# Parasitics of the routed block
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/eco_route.spef
read_spef $::env(RESULTS_DIR)/eco_route.spef

set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# Figures for the report
proc timing_figures {} {
  set figures {}
  foreach scene $::scenes {
    lappend figures [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]
  }
  lappend figures [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]
  return $figures
}

# Placement and connections of every cell but the filler, to find what the repairs changed
proc layout_state {} {
  set cells [dict create]
  set nets [dict create]
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match FILLER* $master]} {
      dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

set figures_before [timing_figures]
set block [ord::get_db_block]
remove_fillers
lassign [layout_state] cells_before nets_before

# Layers as in the routing stage, clock trunks on their own pair
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# Repair
# Setup repair takes no buffer out, to keep the change small.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal

# The router's hold repair also pads ends that meet the margin narrowly, which would change a clean block
# in every run. It is called only where an end misses the margin.
set hold_missed 0
foreach scene $scenes {
  if {[worst_slack -min -scene $scene] < $::env(ECO_HOLD_MARGIN)} {
    set hold_missed 1
  }
}
if {$hold_missed} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}

# Legalizing
# Cells that the repairs left alone are locked, so that only new, resized and moved cells are placed and
# the rest of the routing stays.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq $state} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Changes
lassign [layout_state] cells_after nets_after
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

# Nets to route again: those whose pins changed, those on a changed cell, and any left without wire
set touched [dict create]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name [concat $added $resized $moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    dict set touched [$net getName] 1
  }
}
set touched [lsort [dict keys $touched]]
set changes [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]

# Routing
# The touched nets lose their wires and are routed from new guides. Left in place, an old wire can block
# the way into a moved or resized cell's pin, and the router then stops on that pin.
if {[llength $touched] > 0} {
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # Reserved M7 tracks and macro pin access, kept clear as in the routing stage
  source $::env(FLOW_DIR)/route_keepouts.tcl

  detailed_route -output_drc $::env(RESULTS_DIR)/eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

# Checks of the routed result
detailed_route -check_only -output_drc $::env(RESULTS_DIR)/eco_drc.rpt
set channel [open $::env(RESULTS_DIR)/eco_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antenna_count [check_antennas -report_file $::env(RESULTS_DIR)/eco_antenna.rpt]

# Filler and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Parasitics after the changes
if {[llength $touched] > 0} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS_DIR)/eco.spef
  read_spef $::env(RESULTS_DIR)/eco.spef
}
set figures_after [timing_figures]

# Verdict
# A slack under zero in any scene, a broken limit or a router fault left over fails the stage.
set labels {}
foreach scene $scenes {
  set mode [expr {[string match shift_* $scene] ? "shift" : "func"}]
  foreach check {setup hold} {
    lappend labels "$mode [string map {shift_ {}} $scene] $check"
  }
}
lappend labels "slew violations" "capacitance violations" "fanout violations"
set remaining {}
foreach label $labels after $figures_after {
  if {[string match *violations $label] ? $after > 0 : $after < 0} {
    lappend remaining $label
  }
}
if {$drc_count > 0} {
  lappend remaining "router violations"
}
if {$antenna_count > 0} {
  lappend remaining "antenna violations"
}
set outcome [expr {$changes == 0 ? "no change" : "$changes cells changed"}]
if {[llength $remaining] == 0} {
  set result "$outcome, no violation remains"
} else {
  set result "$outcome, violations remain ([join $remaining {, }])"
}

# Report
set report [open $::env(RESULTS_DIR)/eco.rpt w]
puts $report "Post-route ECO on route.odb\n"
puts $report [format "%-24s %12s %12s" "" Before After]
foreach label $labels before $figures_before after $figures_after {
  if {[string match *violations $label]} {
    puts $report [format "%-24s %12d %12d" $label $before $after]
  } else {
    puts $report [format "%-24s %9.1f ps %9.1f ps" $label $before $after]
  }
}
puts $report ""
foreach {label count} [list "Cells added" [llength $added] "Cells removed" [llength $removed] \
  "Cells resized" [llength $resized] "Cells moved" [llength $moved] "Nets routed again" [llength $touched] \
  "Router violations" $drc_count "Antenna violations" $antenna_count] {
  puts $report [format "%-24s %12d" $label $count]
}
puts $report "\nResult: $result"
puts $report "Run time: [expr {[clock seconds] - $started}] s"

# Changed cells
foreach name $added {
  puts $report "added    $name [lindex [dict get $cells_after $name] 0]"
}
foreach name $removed {
  puts $report "removed  $name [lindex [dict get $cells_before $name] 0]"
}
foreach name $resized {
  puts $report "resized  $name [lindex [dict get $cells_before $name] 0] -> [lindex [dict get $cells_after $name] 0]"
}
foreach name $moved {
  puts $report "moved    $name [lindex [dict get $cells_after $name] 0]"
}
close $report

# Database
# With nothing to route again, the routed database goes on as it is, filler and all. The copy takes the
# time of its writing, since make goes by it.
if {[llength $touched] == 0} {
  file copy -force $::env(RESULTS_DIR)/route.odb $::env(RESULTS_DIR)/eco.odb
  file mtime $::env(RESULTS_DIR)/eco.odb [clock seconds]
} else {
  write_db $::env(RESULTS_DIR)/eco.odb
}
if {[llength $remaining] > 0} {
  error "violations remain after the ECO: [join $remaining {, }]"
}
