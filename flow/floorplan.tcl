# Floorplan: outline, macros, taps, power grid, pins and scan flops

source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(RESULTS_DIR)/synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
check_setup

# Outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# The core is given in whole sites and rows, as the starting utilization and aspect ratio size it for the
# synthesized cells, so that a new synthesis does not move the outline. The first line shows what the
# present cells ask for, and the second the utilization that the given core makes of them.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "Outline: cells %.1f um2, macros %.1f um2, %.0f%% utilization gives %.1f um2" \
  $cell_area $macro_area [expr {100 * $utilization}] $core_area]
puts [format "Outline: core %.3f x %.3f um (%.1f um2, height/width %.3f, %.2f%% utilization), die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width * $core_height}] [expr {$core_height / $core_width}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source $::env(FLOW_DIR)/macros.tcl

# Taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/scan_swap.tcl
source $::env(FLOW_DIR)/pdn.tcl

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
