# SLVT cells back to LVT where their paths keep a setup floor above the repair margin

# The repairs before this take SLVT wherever it saves area, also on paths with slack to spare. Each SLVT
# cell goes to its LVT twin, which has the same footprint, so nothing is placed or routed again. The
# cells with the most slack go first, and a cell goes back to SLVT when a path through it would end
# under VT_RECOVER_FLOOR, or lose hold slack under the hold margin. Taken down to the setup margin
# itself, the recovery cost 24.6 ps of routed setup for about 0.02 mW (record 024), so the floor keeps
# the near-critical paths as the repair left them.
proc slack_through {name side} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Candidates, most slack first
# Cells under dont-touch, such as those on the scan inputs' paths, stay as they are.
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_SL $master] && ![string match FILLER* $master] && ![$inst isDoNotTouch]} {
    lappend candidates [list [$inst getName] $master [slack_through [$inst getName] max]]
  }
}
set candidates [lsort -real -decreasing -index 2 $candidates]

# Swaps
set recovered 0
foreach candidate $candidates {
  lassign $candidate name master
  set hold_before [slack_through $name min]
  replace_cell [get_cells $name] [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
  set hold_after [slack_through $name min]
  if {[slack_through $name max] < $::env(VT_RECOVER_FLOOR)
      || ($hold_after < $hold_before && $hold_after < $::env(HOLD_SLACK_MARGIN))} {
    replace_cell [get_cells $name] $master
  } else {
    incr recovered
  }
}
puts "Threshold recovery: $recovered of [llength $candidates] SLVT cells to LVT, worst setup slack\
  [format %.1f [worst_slack -max]] ps"
