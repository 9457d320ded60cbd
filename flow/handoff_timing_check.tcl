# Read-back of the hand-off netlist, parasitics and one mode's constraints in the timer, at one corner
# Setup and hold must equal the sign-off run's figures for the same layout within HANDOFF_SLACK_TOLERANCE ps.
# The slack of every budgeted port and the clock arrival at each reference pin go to a results file, against
# which the Liberty views are judged.

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set name $::env(DESIGN_NAME)
set constraints_file $::env(HANDOFF_MODE_SDC)
set results [open $::env(HANDOFF_RESULTS) w]
set failed 0

# Libraries of the one corner
set grade [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_2048x39 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
define_corners $corner
foreach vt {R L SL} {
  foreach group {SIMPLE AO OA INVBUF SEQ} {
    set view [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${grade}_nldm_2*]] 0]
    read_liberty -corner $corner $view
  }
}
foreach macro {fakeregfile_128x64 fakeram7_2048x39 fakeram_256x64} {
  read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $name
read_sdc $constraints_file
read_spef $::env(HANDOFF_SPEF)
set_thread_count $::env(NUM_CORES)

# Setup and hold against sign-off
# The sign-off report must be of this very layout, so its DEF's checksum has to match.
set report_file $::env(SIGNOFF_REPORT)
set channel [open $report_file]
set report [read $channel]
close $channel
set def_name $::env(HANDOFF_DEF_NAME)
set def_sum [lindex [exec sha256sum $::env(RESULTS_DIR)/final.def] 0]
if {![regexp "\"[string map {. \\.} $def_name]\": \"(\[0-9a-f\]+)\"" $report -> signed_sum] || $signed_sum ne $def_sum} {
  error "$report_file is not of this layout: it does not give $def_name with the checksum $def_sum"
}

set tolerance $::env(HANDOFF_SLACK_TOLERANCE)
foreach {check side} {setup max hold min} {
  set slack [expr {1e12 * [sta::worst_slack_cmd $side]}]
  if {![regexp "\"${check}_slack_${mode}_${grade}_ns\": (-?\[0-9.e-\]+)" $report -> signed]} {
    error "$report_file gives no ${check}_slack_${mode}_${grade}_ns"
  }
  set signed [expr {1000.0 * $signed}]
  set verdict [expr {abs($slack - $signed) <= $tolerance ? "ok" : "FAIL"}]
  if {$verdict ne "ok"} {
    set failed 1
  }
  puts [format "%-4s  %-5s %-7s %-5s  read back %8.1f ps, sign-off %8.1f ps" $verdict $mode $corner $check $slack $signed]
  puts $results "slack $check $slack $signed"
}

# Reference pins and budgeted ports
set channel [open $constraints_file]
set constraints [read $channel]
close $channel
set references {}
set budgeted {}
foreach line [regexp -all -inline -line {^set_(?:in|out)put_delay .*-reference_pin.*$} $constraints] {
  regexp {get_clocks \{([^\}]+)\}.*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} $line -> clock pin_name port_name
  dict set references $pin_name $clock
  dict set budgeted $port_name 1
}
dict for {pin_name clock} $references {
  set pin [get_pins $pin_name]
  puts $results [list reference $pin_name $clock [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
foreach port_name [dict keys $budgeted] {
  set port [get_ports $port_name]
  puts $results [list port $port_name [get_property $port slack_max] [get_property $port slack_min]]
}
puts "      $mode $corner: [dict size $budgeted] budgeted ports, [dict size $references] reference pins"
close $results
exit $failed
