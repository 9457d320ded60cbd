# Views of the slow corner

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_2048x39 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}

# Standard cells first, since the first library sets the units of the constraints (ps and fF)
foreach vt {R L SL} {
  foreach group {SIMPLE AO OA INVBUF SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*]
  }
}
foreach macro {fakeregfile_128x64 fakeram7_2048x39 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
