# Parasitics of the routed block for the hand-off, extracted from the final DEF with resistance on every via
# The technology LEF gives the cut layers no resistance, and the platform's set_layer_rc -via values reach
# only the estimates before routing, so the cut layers take those values here, in ohms.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_2048x39 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(RESULTS_DIR)/final.def

set tech [ord::get_db_tech]
set channel [open $platform/setRC.tcl]
set vias {}
foreach {line layer kiloohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $channel]] {
  [$tech findLayer $layer] setResistance [expr {1000.0 * $kiloohms}]
  lappend vias $layer
}
close $channel
puts "Parasitics: via resistance on [join $vias {, }]"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME).spef
