# Views of the timing corners listed in $corners (slow, typical, fast)

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_2048x39 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}

# Standard cells first in every corner, since the first library sets the units of the constraints (ps
# and fF). The fast corner has a second, newer SIMPLE view of RVT; the older one matches the other groups.
# The macros have a typical view only, which serves every corner under the constraints' macro derate.
define_corners {*}$corners
foreach corner $corners {
  set grade [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {R L SL} {
    foreach group {SIMPLE AO OA INVBUF SEQ} {
      set views [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${grade}_nldm_2*]]
      read_liberty -corner $corner [lindex $views 0]
    }
  }
  foreach macro {fakeregfile_128x64 fakeram7_2048x39 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
