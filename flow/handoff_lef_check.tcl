# Read-back of the LEF abstract (HANDOFF_LEF) against the routed DEF (HANDOFF_DEF): size, every pin's
# direction, use, layers, shapes and side, and no obstruction on a reserved M7 track

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_2048x39 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(HANDOFF_DEF)
read_lef $::env(HANDOFF_LEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
if {$master eq "NULL"} {
  error "$::env(HANDOFF_LEF) holds no macro $::env(DESIGN_NAME)"
}
set die [$block getDieArea]
set failed 0
set lines {}

proc verdict {ok text} {
  global failed lines
  if {!$ok} {
    set failed 1
  }
  lappend lines [format "%-4s  %s" [expr {$ok ? "ok" : "FAIL"}] $text]
}

# Edge that a shape lies on, or inside when it touches none
proc side {x0 y0 x1 y1} {
  global die
  set sides {}
  if {$y1 == [$die yMax]} { lappend sides north }
  if {$y0 == [$die yMin]} { lappend sides south }
  if {$x1 == [$die xMax]} { lappend sides east }
  if {$x0 == [$die xMin]} { lappend sides west }
  if {![llength $sides]} { return inside }
  return [join $sides ,]
}

# Size and origin
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
verdict [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
  [format "size: LEF %.3f x %.3f um, DEF die %.3f x %.3f um" [expr {double([$master getWidth]) / $dbu}] \
     [expr {double([$master getHeight]) / $dbu}] [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# Pin shapes in die coordinates, as sorted lists of {layer x0 y0 x1 y1}
set def_pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set def_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + [$die xMin]}] \
        [expr {[$box yMin] + [$die yMin]}] [expr {[$box xMax] + [$die xMin]}] [expr {[$box yMax] + [$die yMin]}]]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}

# Pins compared one by one
set missing {}
foreach pin [dict keys $def_pins] {
  if {![dict exists $lef_pins $pin]} {
    lappend missing $pin
  }
}
set extra {}
foreach pin [dict keys $lef_pins] {
  if {![dict exists $def_pins $pin]} {
    lappend extra $pin
  }
}
verdict [expr {![llength $missing] && ![llength $extra]}] \
  "pins: [dict size $def_pins] in the DEF, [dict size $lef_pins] in the LEF, missing [llength $missing] [lrange $missing 0 4], extra [llength $extra] [lrange $extra 0 4]"
set kinds {}
set moved {}
set turned {}
set sides {}
set layers {}
dict for {pin entry} $def_pins {
  if {![dict exists $lef_pins $pin]} {
    continue
  }
  lassign $entry direction use shapes
  lassign [dict get $lef_pins $pin] lef_direction lef_use lef_shapes
  if {$direction ne $lef_direction || $use ne $lef_use} {
    lappend kinds "$pin ($direction $use, LEF $lef_direction $lef_use)"
  }
  if {$shapes ne $lef_shapes} {
    lappend moved $pin
  }
  if {$use eq "SIGNAL"} {
    set def_side [lsort -unique [lmap shape $shapes { side {*}[lrange $shape 1 4] }]]
    set lef_side [lsort -unique [lmap shape $lef_shapes { side {*}[lrange $shape 1 4] }]]
    dict incr sides $def_side
    if {$def_side ne $lef_side || "inside" in $def_side} {
      lappend turned "$pin ($def_side, LEF $lef_side)"
    }
  }
  foreach shape $shapes {
    dict incr layers [lindex $shape 0]
  }
}
verdict [expr {![llength $kinds]}] "direction and use: [llength $kinds] differ [lrange $kinds 0 2]"
verdict [expr {![llength $moved]}] "pin shapes: [llength $moved] pins differ in layer or position [lrange $moved 0 4]"
verdict [expr {![llength $turned]}] \
  "signal pins by side: [lsort -stride 2 $sides], [llength $turned] off the edge or on another side in the LEF [lrange $turned 0 2]"
lappend lines "      pin shapes by layer: [lsort -stride 2 $layers]"

# Reserved M7 tracks
set m7 [[ord::get_db_tech] findLayer M7]
set keep_out [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set offset [expr {round($::env(RESERVED_M7_OFFSET) * $dbu)}]
set period [expr {round($::env(RESERVED_M7_PERIOD) * $dbu)}]
set blocked {}
set obstructions 0
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne $m7} {
    continue
  }
  incr obstructions
  set x0 [expr {[$box xMin] + [$die xMin]}]
  set x1 [expr {[$box xMax] + [$die xMin]}]
  set track [expr {$offset + $period * (($x0 - $keep_out - $offset + $period - 1) / $period)}]
  if {$track - $keep_out < $x1 && $track + $keep_out > $x0} {
    lappend blocked [format "%.3f" [expr {double($track) / $dbu}]]
  }
}
set tracks [expr {($width - $offset + $period - 1) / $period}]
verdict [expr {![llength $blocked]}] \
  "reserved M7 tracks: $tracks across the block, $obstructions M7 obstructions, [llength $blocked] reach a track [lrange [lsort -unique -real $blocked] 0 4]"

puts [join $lines \n]
puts "LEF READ-BACK [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
