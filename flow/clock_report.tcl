# Clock report of the routed block: insertion delay and skew at every register and macro clock pin, and
# the registers on port paths against their clock's mean arrival, at the slow, typical and fast corners.
# Writes build/flow/clock.rpt and exits with 1 when a target is missed.

set corners {slow typical fast}
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/final.spef
set_thread_count $::env(NUM_CORES)

set insertion_limit $::env(CLOCK_INSERTION_MAX)
set skew_limit $::env(CLOCK_SKEW_MAX)
set slew_limit $::env(CLOCK_SLEW_MAX)
set port_window $::env(PORT_REGISTER_WINDOW)
set failed 0
set lines {}

# Early and late arrival of the rising clock edge at a clock pin in one corner
proc arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  list $early $late
}

# Registers on port paths
# Inputs are followed to the registers that capture them, and outputs back to the registers that launch
# them. The asynchronous inputs and the scan ports are left out, since they carry no budget in this mode.
set port_registers [dict create]
foreach port [get_ports {trace_* viol_* ring_in_* ring_out_*}] {
  if {[get_property $port direction] eq "input"} {
    foreach pin [get_fanout -from $port -endpoints_only] {
      set cell [get_cells -of_objects $pin]
      foreach clock_pin [get_pins -of_objects $cell -filter "is_clock"] {
        dict set port_registers [get_full_name $clock_pin] $clock_pin
      }
    }
  } else {
    foreach pin [get_fanin -to $port -startpoints_only] {
      if {[get_property $pin is_clock]} {
        dict set port_registers [get_full_name $pin] $pin
      }
    }
  }
}

foreach clock {clk_core clk_trace clk_ring} {
  set sinks [all_registers -clock $clock -edge_triggered -clock_pins]

  # The timer counts a macro clock pin as a register's only where it launches a path, so the register
  # files' write clocks are added by hand, each to the clock that reaches it
  set names [lmap pin $sinks {get_full_name $pin}]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "is_clock"] {
    if {[get_full_name $pin] ni $names && ![catch {arrival $pin $clock slow}]} {
      lappend sinks $pin
    }
  }
  set macro_sinks 0
  foreach pin $sinks {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr macro_sinks
    }
  }
  lappend lines "$clock: [llength $sinks] register and macro clock pins, $macro_sinks of them on macros"
  foreach corner $corners {
    # Arrivals, as early, late and their midpoint
    set latest 0.0
    set latest_pin ""
    set mids {}
    set register_mids {}
    foreach pin $sinks {
      lassign [arrival $pin $clock $corner] early late
      set mid [expr {($early + $late) / 2}]
      lappend mids $mid
      if {![get_property [get_cells -of_objects $pin] is_macro]} {
        dict set register_mids [get_full_name $pin] $mid
      }
      if {$late > $latest} {
        set latest $late
        set latest_pin [get_full_name $pin]
      }
    }
    set mids [lsort -real $mids]
    set skew [expr {[lindex $mids end] - [lindex $mids 0]}]
    set mean [expr {[tcl::mathop::+ {*}[dict values $register_mids]] / [dict size $register_mids]}]

    # Port registers against the mean of the clock's registers
    set widest 0.0
    set widest_pin ""
    set count 0
    dict for {name pin} $port_registers {
      if {[dict exists $register_mids $name]} {
        incr count
        set gap [expr {abs([dict get $register_mids $name] - $mean)}]
        if {$gap > $widest} {
          set widest $gap
          set widest_pin $name
        }
      }
    }

    set verdict pass
    if {$latest > $insertion_limit || $skew > $skew_limit || $widest > $port_window} {
      set verdict FAIL
      set failed 1
    }
    lappend lines [format "  %-8s insertion %6.1f ps (%s), skew %5.1f ps, mean %6.1f ps, %d port registers within %5.1f ps of it (%s), %s" \
      $corner $latest $latest_pin $skew $mean $count $widest $widest_pin $verdict]
  }

  # Clock pin slew, the worst over the corners, which is the slow one
  set slowest 0.0
  foreach pin $sinks {
    set slew [get_property $pin slew_max]
    if {$slew > $slowest} {
      set slowest $slew
      set slowest_pin [get_full_name $pin]
    }
  }
  set verdict [expr {$slowest <= $slew_limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    set failed 1
  }
  lappend lines [format "  clock pin slew %5.1f ps at worst (%s), %s" $slowest $slowest_pin $verdict] ""
}

# Macro clock pins behind their gates
source $::env(FLOW_DIR)/macro_clocks.tcl
set wrong_gates [macro_clock_report $::env(RESULTS_DIR)/macro_clocks.rpt]
if {$wrong_gates > 0} {
  set failed 1
}
set macro_file [open $::env(RESULTS_DIR)/macro_clocks.rpt]
lappend lines [read -nonewline $macro_file] "" \
  "Macro clock gates that do not take their port's enable and scan enable: $wrong_gates" ""
close $macro_file

lappend lines "Targets: insertion at most $insertion_limit ps, skew at most $skew_limit ps, clock pin slew at most\
  $slew_limit ps, port registers within $port_window ps of the mean. Arrivals are taken at the rising edge with\
  the constraints' derates, insertion as the late arrival and skew as the spread of the midpoints between early\
  and late." "" "Result: [expr {$failed ? "FAIL" : "pass"}]"
set report [open $::env(RESULTS_DIR)/clock.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit $failed
