# Macro clock pins and their gates in the current timing

# Slack of the worst path found, or a dash where there is none (a write clock launches no path)
proc worst_of {paths} {
  if {[llength $paths] == 0} {
    return "-"
  }
  format "%.1f" [get_property [lindex $paths 0] slack]
}

# The net behind a pin's buffers and inverters, which repair may have put on an enable or on scan enable,
# and whether it arrives inverted
proc source_net {pin} {
  set inverted 0
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_lib_cells -of_objects [get_cells -of_objects $driver]]
    if {[get_property $cell is_inverter]} {
      set inverted [expr {!$inverted}]
    } elseif {![get_property $cell is_buffer]} {
      break
    }
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
  expr {$inverted ? "inverted [get_full_name $net]" : [get_full_name $net]}
}

# Writes the report and returns the number of gates that do not take their macro port's own enable and
# scan enable, since a gate left open or tied to another enable changes no port and only the power shows it
proc macro_clock_report {file} {
  set lines [list [format "%-58s %6s %8s %8s %8s %8s %8s  %s" "Macro clock pin" "slew" "late SS" "early FF" \
    "enable" "out SS" "in FF" "gate inputs"]]
  set wrong 0
  set scan_net [get_full_name [get_nets -of_objects [get_ports scan_en]]]
  foreach gate [get_cells -hierarchical -filter "ref_name == ICGx8DC_ASAP7_75t_L"] {
    set gate_name [get_full_name $gate]
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    # The tree puts a buffer of its own between the gate and the pin
    set macro_pins {}
    set drivers [list [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
    while {[llength $drivers]} {
      set drivers [lassign $drivers driver]
      foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match fake* [get_property $cell ref_name]]} {
          lappend macro_pins $pin
        } elseif {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
          lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    if {[llength $macro_pins] != 1} {
      error "macro clock gate $gate_name reaches [llength $macro_pins] macro clock pins, where one is expected"
    }
    set macro_pin [lindex $macro_pins 0]

    # The gate must take the enable of its own macro port, and scan enable
    set port_enable [dict get {wclk wen_in rclk ren_in clk ce_in} [get_property $macro_pin lib_pin_name]]
    set macro_enable [get_pins -of_objects [get_cells -of_objects $macro_pin] -filter "lib_pin_name == $port_enable"]
    set test_enable [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
    set inputs "port enable and scan enable"
    if {[source_net $enable] ne [source_net $macro_enable] || [source_net $test_enable] ne $scan_net} {
      set inputs "WRONG: enable [source_net $enable] against [source_net $macro_enable],\
        test enable [source_net $test_enable]"
      incr wrong
    }
    set macro [get_cells -of_objects $macro_pin]

    with_output_to_variable text {report_arrival -scene slow -digits 3 $macro_pin}
    regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late
    with_output_to_variable text {report_arrival -scene fast -digits 3 $macro_pin}
    regexp {\^\) r ([-0-9.]+):} $text -> early

    set enable_slack [worst_of [find_timing_paths -to $enable -path_delay max -scene slow]]
    set out_slack [worst_of [find_timing_paths -from $macro_pin -path_delay max -scene slow]]
    set in_slack [worst_of [find_timing_paths -to [get_pins -of_objects $macro -filter "direction == input"] \
      -path_delay min -scene fast]]
    lappend lines [format "%-58s %6.1f %8.1f %8.1f %8s %8s %8s  %s" [get_full_name $macro_pin] \
      [get_property $macro_pin slew_max] $late $early $enable_slack $out_slack $in_slack $inputs]
  }
  lappend lines "" "Slew is the worst over the corners in ps, late SS and early FF are the rising clock's arrival,\
    enable is the setup slack at the gate's ENA at SS, out SS the worst setup path from the macro pin and in FF\
    the worst hold path into the macro's inputs. Gate inputs are traced back through buffers."
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
  return $wrong
}
