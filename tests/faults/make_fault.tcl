# Bad copy of a placed DEF for the floorplan check, run as: openroad -exit tests/faults/make_fault.tcl
# FAULT names the fault (pin_side, macro_rotated or chain_broken), FAULT_DEF the good DEF and FAULT_OUT
# the copy to write.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_2048x39 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(FAULT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $::env(FAULT) {
  pin_side {
    # The trace stream's valid moves from the north edge to the south edge.
    set x [expr {double([[$block getDieArea] xMax]) / $dbu / 2}]
    place_pin -pin_name trace_valid -layer M5 -location [list $x 0] -pin_size {0.024 0.096} -force_to_die_boundary
  }
  macro_rotated {
    # The log is turned half round in place, so its pins face east.
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set before [$inst getBBox]
        set left [$before xMin]
        set bottom [$before yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        set after [$inst getBBox]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $left - [$after xMin]}] [expr {$y + $bottom - [$after yMin]}]
        $inst setPlacementStatus FIRM
      }
    }
  }
  chain_broken {
    # One scan input in the graph matrix is cut from the flop before it.
    foreach inst [$block getInsts] {
      if {[string match *graph* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
      }
    }
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_def $::env(FAULT_OUT)
