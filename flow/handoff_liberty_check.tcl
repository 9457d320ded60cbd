# Read-back of one corner's Liberty view (HANDOFF_CORNER): the block as a single cell, timed at its ports
# against the functional budgets, must meet them and agree with the flat timing of the same ports
# The budgets are the hand-off SDC's. The view has no inner pins, so each port delay is moved from its
# reference pin to the clock port by that pin's clock arrival, which the flat read-back wrote for this corner:
# the late arrival for input -max and output -min, the early one for input -min and output -max.
# Flat timing credits the clock path that a port register shares with the reference register, and the
# view cannot, so a port may read worse in the view by up to the reference pin's early-to-late spread.
# It may never read better than flat by more than the tolerance.

set corner $::env(HANDOFF_CORNER)
set name $::env(DESIGN_NAME)
set tolerance $::env(HANDOFF_PORT_TOLERANCE)
set failed 0

set references {}
set spread {}
set flat {}
set channel [open $::env(HANDOFF_FLAT_RESULTS)]
foreach line [split [read $channel] \n] {
  switch -- [lindex $line 0] {
    reference {
      dict set references [lindex $line 1] [lrange $line 3 4]
      dict set spread [lindex $line 1] [expr {[lindex $line 4] - [lindex $line 3]}]
    }
    port { dict set flat [lindex $line 1] [lrange $line 2 3] }
  }
}
close $channel
if {![dict size $flat]} {
  error "$::env(HANDOFF_FLAT_RESULTS) lists no budgeted port"
}

# The block as one instance
# A top module with the block's own ports, taken from the hand-off netlist, holds one instance of the view.
set channel [open $::env(HANDOFF_NETLIST)]
set netlist [read $channel 200000]
close $channel
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s.*;$} $netlist]
set ports [lmap declaration $declarations { string trimright [lindex $declaration end] ";" }]
set top $::env(HANDOFF_CHECK)/liberty_top_$corner.v
set channel [open $top w]
puts $channel "module handoff_top ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $name u_block ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
puts $channel "endmodule"
close $channel

set grade [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(HANDOFF_LEF)
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${grade}_nldm_2*]] 0]
read_liberty $::env(HANDOFF_LIBERTY)
read_verilog $top
link_design handoff_top

# Functional constraints at the ports
# Clocks, drivers, loads and the global derate are taken as written, and every budget is moved to the clock
# port. A propagated clock takes the view's clock tree arcs as the insertion delay to the block's registers.
set port_reference {}
set channel [open $::env(HANDOFF_MODE_SDC)]
set constraints [read $channel]
close $channel
foreach line [split $constraints \n] {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_load|set_driving_cell) } $line]
      || [regexp {^set_timing_derate( -\S+)* [0-9.]+$} $line]} {
    eval $line
  } elseif {[regexp {^set_(input|output)_delay (\S+) (.*) -(max|min) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> direction delay clock side pin_name port]} {
    lassign [dict get $references $pin_name] early late
    regexp {\{([^\}]+)\}} $port -> port_name
    dict set port_reference $port_name $pin_name
    set moved [dict get {input,max {$delay + $late} input,min {$delay + $early} output,max {$delay - $early} output,min {$delay - $late}} $direction,$side]
    eval set_${direction}_delay [expr $moved] $clock -$side -add_delay $port
  }
}

# The view's arcs already carry the block's derate, so its cell is held at 1.0. The driving cells keep the
# derate, as in flat timing, where it moved a port's driver by up to 0.5 ps.
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */$name]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */$name]

# Port slack, view against flat
set worst {}
set largest 0.0
set results [open $::env(HANDOFF_CHECK)/liberty_$corner.txt w]
foreach port_name [lsort -dictionary [dict keys $flat]] {
  set port [get_ports $port_name]
  lassign [dict get $flat $port_name] flat_setup flat_hold
  set view_setup [get_property $port slack_max]
  set view_hold [get_property $port slack_min]
  set group [regsub {\[\d+\]$} $port_name {}]
  foreach {check view flat_value} [list setup $view_setup $flat_setup hold $view_hold $flat_hold] {
    if {![string is double -strict $view]} {
      puts "FAIL  $corner $port_name: no $check timing in the view"
      set failed 1
      continue
    }
    set difference [expr {$view - $flat_value}]
    puts $results [format "%-18s %-5s %10.3f %10.3f %7.3f" $port_name $check $view $flat_value $difference]
    set largest [expr {max($largest, abs($difference))}]
    set allowed [expr {[dict get $spread [dict get $port_reference $port_name]] + $tolerance}]
    if {$view < 0 || $difference > $tolerance || -$difference > $allowed} {
      puts [format "FAIL  %-7s %-18s %-5s view %8.1f ps, flat %8.1f ps" $corner $port_name $check $view $flat_value]
      set failed 1
    }
    if {![dict exists $worst $group $check] || $view < [lindex [dict get $worst $group $check] 0]} {
      dict set worst $group $check [list $view $flat_value]
    }
  }
}
close $results
dict for {group checks} $worst {
  dict for {check pair} $checks {
    puts [format "      %-7s %-15s %-5s view %8.1f ps, flat %8.1f ps" $corner $group $check {*}$pair]
  }
}
puts [format "      %-7s %d ports, largest difference from flat %.1f ps, reference spreads %s ps" $corner \
  [dict size $flat] $largest [join [lmap value [dict values $spread] { format %.1f $value }] ", "]]
exit $failed
