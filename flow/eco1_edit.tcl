# ECO 1: halt on the first violation, edited into the released routed block
#
# The released database keeps every cell where it is. The new registers take the names that synthesis of
# the patched RTL gives them, so that the equivalence proof pairs them, and each one is a scan flop
# stitched into a chain of its own clock. Where a new bit has an old twin (bit 3 of the configuration word
# beside bit 0, halt beside mode), its next-state gate is a copy of the twin's with the bit's own nets.
# The answer bits of the ring frame and the FIFO's pop take the new terms through one added gate each.

set started [clock seconds]
# The libraries come first: they set the units in which the layer resistances and capacitances below are
# read. Without them the values were stored a thousand and a trillion times off, and the router then tore
# up far more wiring than the edit touched (record 020).
set corners {slow fast}
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/padding.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set touched [dict create]
set added {}
set rewired {}

# Lookups
# Instance names keep the netlist's escaped brackets
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc register {name} {
  set prefix "[escaped $name]\$"
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      return $inst
    }
  }
  error "no register $name"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driving cell"
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

proc qn {name} {
  pin_net [register $name] QN
}

# The net behind an input port's buffer
proc port_net {port} {
  set loads [[[$::block findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1} {
    error "$port does not feed exactly one buffer"
  }
  pin_net [[lindex $loads 0] getInst] Y
}

# Edits
proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
  return [expr {$old eq "NULL" ? "" : [$old getName]}]
}

proc rewire {inst pin net} {
  set old [attach $inst $pin $net]
  lappend ::rewired [list [$inst getName] $pin $old [$net getName]]
}

proc new_net {name} {
  odb::dbNet_create $::block eco1_$name
}

proc new_cell {name master connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name of $master"
  }
  foreach {pin net} $connections {
    attach $inst $pin $net
  }
  lappend ::added $inst
  return $inst
}

proc gate {name master inputs} {
  set net [new_net $name]
  new_cell eco1_${name}_cell $master [concat $inputs [list Y $net]]
  return $net
}

# The source of a buffered net, found back through buffers and pairs of inverters
proc unbuffered {net} {
  set origin $net
  set inverted 0
  while {1} {
    if {[catch {driver $net} iterm]} {
      return $origin
    }
    set input [single_input [$iterm getInst]]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return $origin
    }
    set net [$input getNet]
    if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    if {!$inverted} {
      set origin $net
    }
  }
}

# Of the nets that buffers and pairs of inverters copy a net to, the one that is cheapest to join: the
# distance in um from the cell to the net's nearest pin, plus half a um for each pin, since the whole net
# is routed again. The net itself is taken only when it has no copy.
proc nearest_copy {net inst} {
  lassign [$inst getLocation] x y
  set dbu [$::block getDbUnitsPerMicron]
  set best $net
  set best_cost ""
  set queue [list $net 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current inverted]
    if {!$inverted && $current ne $net} {
      set distance ""
      foreach iterm [$current getITerms] {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        set length [expr {hypot($pin_x - $x, $pin_y - $y) / $dbu}]
        if {$distance eq "" || $length < $distance} {
          set distance $length
        }
      }
      set cost [expr {$distance + 0.5 * [llength [$current getITerms]]}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $current
        set best_cost $cost
      }
    }
    foreach iterm [$current getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isInputSignal] && [single_input $cell] ne "" && ![[$cell getMaster] isBlock]
          && [string match {*[BI][UN][FV]*} [[$cell getMaster] getName]]} {
        set flip [string match INV* [[$cell getMaster] getName]]
        lappend queue [pin_net $cell Y] [expr {$inverted ^ $flip}]
      }
    }
  }
  return $best
}

# Inputs taken from a buffer tree once the cells are placed, from the copy nearest to each
set deferred {}
proc tap_later {inst pin net} {
  lappend ::deferred [list $inst $pin $net]
}

# A copy of the gate that drives a register's D, with some of its input nets replaced
# An input on a wide buffer tree (a reset, say) is taken later from the tree's end nearest to the copy,
# so that the tree's wide wires stay as they are.
proc twin_gate {name register replacements} {
  set template [[driver [pin_net [register $register] D]] getInst]
  set inputs {}
  set later {}
  foreach iterm [$template getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[dict exists $replacements [$net getName]]} {
        lappend inputs [[$iterm getMTerm] getName] [dict get $replacements [$net getName]]
      } elseif {[llength [$net getITerms]] > 12} {
        lappend later [[$iterm getMTerm] getName] [unbuffered $net]
      } else {
        lappend inputs [[$iterm getMTerm] getName] $net
      }
    }
  }
  set output [gate $name [[$template getMaster] getName] $inputs]
  foreach {pin net} $later {
    tap_later [[driver $output] getInst] $pin $net
  }
  return $output
}

# A scan flop, clocked like a neighbour of its own synthesis clock
proc scan_flop {name clock_twin} {
  set twin [register $clock_twin]
  set inst [new_cell [escaped $name] SDFHx1_ASAP7_75t_R [list CLK [pin_net $twin CLK] SE [pin_net $twin SE]]]
  attach $inst QN [odb::dbNet_create $::block eco1_[string map {. _ [ _ ] _ $ _} [lindex [split $name \$] 0]]_qn]
  return $inst
}

# Cell area by square bins of eight rows
proc fill_bins {} {
  set ::bin [expr {8 * [[[lindex [$::block getRows] 0] getSite] getHeight]}]
  set core [$::block getCoreArea]
  array unset ::used
  for {set x [$core xMin]} {$x + $::bin <= [$core xMax]} {incr x $::bin} {
    for {set y [$core yMin]} {$y + $::bin <= [$core yMax]} {incr y $::bin} {
      set ::used($x,$y) 0.0
    }
  }
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x [expr {min($::bin, [$box getDX])}]} {
      for {set y [$box yMin]} {$y < [$box yMax]} {incr y [expr {min($::bin, [$box getDY])}]} {
        set key [bin_of $x $y]
        if {[info exists ::used($key)]} {
          set ::used($key) [expr {$::used($key) + double(min($::bin, [$box getDX])) * min($::bin, [$box getDY])}]
        }
      }
    }
  }
}

proc bin_of {x y} {
  set core [$::block getCoreArea]
  set left [expr {[$core xMin] + ($x - [$core xMin]) / $::bin * $::bin}]
  set bottom [expr {[$core yMin] + ($y - [$core yMin]) / $::bin * $::bin}]
  return "$left,$bottom"
}

# The nearest bin to a point that cells fill to less than 40%, as its corner
# A new cell counts twice its area, because its pins and wires are new to a routed neighbourhood.
proc roomy_spot {x y} {
  set best ""
  set best_distance 0
  foreach key [array names ::used] {
    if {$::used($key) > 0.4 * $::bin * $::bin} {
      continue
    }
    lassign [split $key ,] left bottom
    set distance [expr {hypot($left + $::bin / 2 - $x, $bottom + $::bin / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $left $bottom]
      set best_distance $distance
    }
  }
  return $best
}

proc place_near {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return 0
  }
  set count [llength $xs]
  set area [expr {2.0 * [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  if {[dict exists $::spot $inst]} {
    set key [dict get $::spot $inst]
    set ::used($key) [expr {$::used($key) - $area}]
  }
  lassign [roomy_spot [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]] x y
  set ::used($x,$y) [expr {$::used($x,$y) + $area}]
  dict set ::spot $inst "$x,$y"
  $inst setLocation $x $y
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  return 1
}

# Layers and incremental routing, as in the routing stage
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental

# New registers
set control_halt [scan_flop {u_ring_node.control_halt$_DFFE_PP_} u_ring_node.control_mode]
set word_halt [scan_flop {u_ring_node.cfg_word[3]$_DFFE_PP_} {u_ring_node.cfg_word[0]}]
set shadow_halted [scan_flop {u_ring_node.shadow[290]$_DFF_P_} {u_ring_node.shadow[288]}]
set capture_halt [scan_flop {u_ring_node.u_core_side.cfg_capture[3]$_DFFE_PP_} {u_ring_node.u_core_side.cfg_capture[0]}]
set core_halt [scan_flop {u_ring_node.u_core_side.cfg_halt$_SDFFE_PP0P_} u_ring_node.u_core_side.cfg_enable]
set core_halted [scan_flop {u_ring_node.u_core_side.core_halted$_SDFF_PP0_} u_ring_node.u_core_side.cfg_restart]
set snapshot_halted [scan_flop {u_ring_node.u_core_side.snapshot_word[290]$_DFF_P_} {u_ring_node.u_core_side.snapshot_word[288]}]

set control_halt_qn [pin_net $control_halt QN]
set word_halt_qn [pin_net $word_halt QN]
set shadow_halted_qn [pin_net $shadow_halted QN]
set capture_halt_qn [pin_net $capture_halt QN]
set core_halt_qn [pin_net $core_halt QN]
set core_halted_qn [pin_net $core_halted QN]
set snapshot_halted_qn [pin_net $snapshot_halted QN]

# CONTROL.halt, written as mode is
# Mode's gate takes the inverted frame bit 1, so halt's takes the inverted bit 2 from the inverter that the
# frame's bit 2 already feeds.
set frame_bit2_n ""
foreach iterm [[port_net {ring_in_data[2]}] getITerms] {
  set cell [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [[$cell getMaster] getName]]} {
    set frame_bit2_n [pin_net $cell Y]
  }
}
if {$frame_bit2_n eq ""} {
  error "frame bit 2 feeds no inverter"
}
set mode_bit_n ""
foreach iterm [[[driver [pin_net [register u_ring_node.control_mode] D]] getInst] getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL"} {
    set cell [[driver $net] getInst]
    if {[single_input $cell] ne "" && [[single_input $cell] getNet] eq [port_net {ring_in_data[1]}]} {
      set mode_bit_n $net
    }
  }
}
if {$mode_bit_n eq ""} {
  error "mode's gate takes no inverted frame bit 1"
}
attach $control_halt D [twin_gate control_halt_d u_ring_node.control_mode [dict create \
  [$mode_bit_n getName] $frame_bit2_n \
  [[qn u_ring_node.control_mode] getName] $control_halt_qn]]

# Configuration word bit 3 and its capture on the core side, as bit 0
attach $word_halt D [twin_gate cfg_word_3_d {u_ring_node.cfg_word[0]} [dict create \
  [[qn u_ring_node.control_enable] getName] $control_halt_qn \
  [[qn {u_ring_node.cfg_word[0]}] getName] $word_halt_qn]]
attach $capture_halt D [twin_gate cfg_capture_3_d {u_ring_node.u_core_side.cfg_capture[0]} [dict create \
  [[qn {u_ring_node.cfg_word[0]}] getName] $word_halt_qn \
  [[qn {u_ring_node.u_core_side.cfg_capture[0]}] getName] $capture_halt_qn]]

# Halt applied in the core, as enable
attach $core_halt D [twin_gate cfg_halt_d u_ring_node.u_core_side.cfg_enable [dict create \
  [[qn u_ring_node.u_core_side.cfg_enable] getName] $core_halt_qn \
  [[qn {u_ring_node.u_core_side.cfg_capture[0]}] getName] $capture_halt_qn]]

# Halted state
# Set by a violation record while halt is on, held while halt stays on, and cleared by a restart: a core
# reset, the FIFO's flush while the trace side is down, or a restart from the configuration. The
# pipeline's clear already combines the three. Its root is the AND that the configuration restart
# register feeds through a buffer. Once the new cells are placed, the state takes it from the end of its
# buffer tree nearest to them, to keep load off the reset paths.
set running ""
foreach iterm [[qn u_ring_node.u_core_side.cfg_restart] getITerms] {
  if {[$iterm isInputSignal] && [single_input [$iterm getInst]] ne ""} {
    foreach load [[pin_net [$iterm getInst] Y] getITerms] {
      if {[string match AND2* [[[$load getInst] getMaster] getName]]} {
        set running [pin_net [$load getInst] Y]
      }
    }
  }
}
if {$running eq ""} {
  error "no AND of the configuration restart found for the pipeline's clear"
}

set violation_n [gate violation_n AO31x2_ASAP7_75t_R [list \
  A1 [qn {u_checker_pipeline.graph.ev_class[0]}] A2 [qn {u_checker_pipeline.graph.ev_class[1]}] \
  A3 [qn {u_checker_pipeline.graph.ev_class[2]}] B [qn u_checker_pipeline.graph.ev_valid]]]
set halted_or_violation [gate halted_or_violation NAND2xp5_ASAP7_75t_R [list A $core_halted_qn B $violation_n]]
set restart_or_idle [gate restart_or_idle NAND2xp5_ASAP7_75t_R [list B $halted_or_violation]]
tap_later [[driver $restart_or_idle] getInst] A $running
attach $core_halted D [gate core_halted_d NOR2xp33_ASAP7_75t_R [list A $core_halt_qn B $restart_or_idle]]

# Status through the snapshot, as the enable bit
attach $snapshot_halted D [twin_gate snapshot_word_290_d {u_ring_node.u_core_side.snapshot_word[288]} [dict create \
  [[qn u_ring_node.u_core_side.cfg_enable] getName] $core_halted_qn]]
attach $shadow_halted D [twin_gate shadow_290_d {u_ring_node.shadow[288]} [dict create \
  [[qn {u_ring_node.u_core_side.snapshot_word[288]}] getName] $snapshot_halted_qn]]

# FIFO pop
# The pop gate takes the inverted enable through two inverters from the enable register. The second of
# them now takes enable AND NOT halted.
set read_enable [pin_net [$block findInst u_trace_fifo.u_low_half.u_macro] ren_in]
set pop [[driver $read_enable] getInst]
while {[single_input $pop] ne ""} {
  set pop [[driver [[single_input $pop] getNet]] getInst]
}
set enable_qn [qn u_ring_node.u_core_side.cfg_enable]
set inverter ""
foreach iterm [$pop getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set path {}
  set net [$iterm getNet]
  while {$net ne $enable_qn} {
    set cell [[driver $net] getInst]
    if {[single_input $cell] eq "" || ![string match INV* [[$cell getMaster] getName]]} {
      break
    }
    lappend path $cell
    set net [[single_input $cell] getNet]
  }
  if {$net eq $enable_qn} {
    if {[llength $path] != 2} {
      error "the pop gate's enable passes [llength $path] inverters, not two"
    }
    set inverter [lindex $path 0]
  }
}
if {$inverter eq ""} {
  error "no path from the enable register to the pop gate [$pop getName]"
}
set pop_enable [gate pop_enable AND2x2_ASAP7_75t_R [list \
  A [[single_input $inverter] getNet] B $core_halted_qn]]
rewire $inverter [[[single_input $inverter] getMTerm] getName] $pop_enable

# Ring answers
# A request to this node that reads or writes CONTROL answers halt in bit 2 (the written bit on a write),
# and one that reads or writes STATUS answers core_halted in bit 4. The old answer logic gives 0 in both
# places, so each bit ORs in its term. The terms reuse the released block's own decode of the frame, whose
# nets were found by reading its answer logic. Each is checked against the cell that should drive it, so
# the edit stops on any other database.
proc released_net {name master} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [[[[driver $net] getInst] getMaster] getName] ne $master} {
    error "net $name is not driven by $master in this database"
  }
  return $net
}
set answer_read [released_net _27824_ INVxp67_ASAP7_75t_R]
set control_selected [released_net _27793_ INVx1_ASAP7_75t_R]
set control_write_n [released_net _27816_ NAND2xp5_ASAP7_75t_R]
set status_selected_n [released_net _27786_ NAND2xp33_ASAP7_75t_R]

set control_read_n [gate control_read_n NAND2xp5_ASAP7_75t_R [list A $answer_read B $control_selected]]
set halt_answer [gate halt_answer OAI22xp33_ASAP7_75t_R [list \
  A1 $control_read_n A2 $control_halt_qn B1 $control_write_n B2 $frame_bit2_n]]
set answer_bit2 [register {u_ring_node.ring_out_data[2]}]
rewire $answer_bit2 D [gate ring_out_data_2_d OR2x2_ASAP7_75t_R [list A [pin_net $answer_bit2 D] B $halt_answer]]

set halted_shown [gate halted_shown NOR3xp33_ASAP7_75t_R [list \
  A $status_selected_n B [qn u_ring_node.shadows_valid] C $shadow_halted_qn]]
set answer_bit4 [register {u_ring_node.ring_out_data[4]}]
rewire $answer_bit4 D [gate ring_out_data_4_d AO21x1_ASAP7_75t_R [list \
  A1 $answer_read A2 $halted_shown B [pin_net $answer_bit4 D]]]

# Scan
# Each group of new flops goes into its clock's chain right after its first twin, in front of the flop
# that followed that twin.
foreach {twin flops} [list u_ring_node.control_mode [list $control_halt $word_halt $shadow_halted] \
  {u_ring_node.u_core_side.cfg_capture[0]} [list $capture_halt $core_halt $core_halted $snapshot_halted]] {
  set link [qn $twin]
  set next {}
  foreach iterm [$link getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1} {
    error "$twin does not feed exactly one scan input"
  }
  foreach flop $flops {
    attach $flop SI $link
    set link [pin_net $flop QN]
  }
  set next [lindex $next 0]
  rewire [$next getInst] SI $link
}

# Placement
# New cells start at the centre of what they connect to and are legalised into free sites with every
# other cell locked, so nothing that was placed moves.
fill_bins
set spot [dict create]
set pending $added
for {set round 0} {$round < 4 && [llength $pending] > 0} {incr round} {
  set left {}
  foreach inst $pending {
    if {![place_near $inst]} {
      lappend left $inst
    }
  }
  set pending $left
}
if {[llength $pending] > 0} {
  error "[llength $pending] new cells have no placed neighbour"
}
for {set round 0} {$round < 3} {incr round} {
  foreach inst $added {
    place_near $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach tap $deferred {
  lassign $tap inst pin net
  attach $inst $pin [nearest_copy $net $inst]
}

# Routing
# Nets whose pins changed lose their wires and are routed again from new guides.
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
source $::env(FLOW_DIR)/route_keepouts.tcl
detailed_route -output_drc $::env(RESULTS_DIR)/eco1_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
detailed_route -check_only -output_drc $::env(RESULTS_DIR)/eco1_drc.rpt
set channel [open $::env(RESULTS_DIR)/eco1_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antenna_count [check_antennas -report_file $::env(RESULTS_DIR)/eco1_antenna.rpt]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Report
set report [open $::env(RESULTS_DIR)/eco1_edit.rpt w]
puts $report "ECO 1 edit of [file tail $::env(ECO_START)]\n"
foreach {label count} [list "Cells added" [llength $added] "Pins rewired" [llength $rewired] \
  "Nets routed again" [dict size $touched] "Router violations" $drc_count "Antenna violations" $antenna_count] {
  puts $report [format "%-24s %8d" $label $count]
}
puts $report "Run time: [expr {[clock seconds] - $started}] s\n"
set dbu [$block getDbUnitsPerMicron]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "added    %-56s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name [lsort [dict keys $touched]] {
  puts $report [format "routed   %-56s %5d pins" $name [llength [[$block findNet $name] getITerms]]]
}
foreach change $rewired {
  lassign $change inst pin old new
  puts $report "rewired  $inst/$pin $old -> $new"
}
close $report
set channel [open $::env(RESULTS_DIR)/eco1_cells.txt w]
foreach inst $added {
  puts $channel [$inst getName]
}
close $channel

write_db $::env(RESULTS_DIR)/route.odb
if {$drc_count > 0 || $antenna_count > 0} {
  error "the edit left $drc_count router and $antenna_count antenna violations"
}
