run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells
001-window64,d156893,synth,-38,,,,,5992.5,38924
001-window64,d156893,place,78.7,0,-3.6,0.099,,7201.6,43166
002-window48,d156893,synth,-18,,,,,4620.7,30206
002-window48,d156893,place,65.2,0,-4.1,0.099,,5562.6,33015
003-window80,d156893,synth,0,,,,,7707.2,48911
003-window80,d156893,place,103.7,0,-4.0,0.099,,9287.2,54895
004-window64-route,be83265,cts,70.3,0,9.9,,,,
004-window64-route,be83265,global_route,69.1,0,10.2,0,,,
004-window64-route,be83265,signoff,98.7,0,-69.1,0,0,7642,47356
005-window64-route,77669fe,cts,60.3,0,10.0,,,,
005-window64-route,77669fe,global_route,53.2,0,10.3,0,,,
005-window64-route,77669fe,route,64.8,0,6.5,0,0,7594,46765
005-window64-route,77669fe,signoff,71.6,0,6.4,0,0,7594,46765
006-window64-route,00406d6,route,65.2,0,5.1,0,0,7586,46634
006-window64-route,00406d6,signoff,71.6,0,4.6,0,0,7586,46634
007-whole-signoff,0ccf702,signoff,71.6,0,4.6,0,0,7586,46634
008-clean-checkout,386e4f1,signoff,71.6,0,4.6,0,0,7586,46634
009-clean-checkout,ebc4bda,signoff,71.6,0,4.6,0,0,7586,46634
011-window68,0c5e8ca,route,67.0,0,9.8,0,0,,49285
011-window69,d70d160,route,75.6,0,9.1,0,0,,50117
011-window69,d70d160,signoff,80.5,0,9.1,0,0,8202,50117
012-window69-barred,d70d160,synth,-26,,,,,6579.8,41825
012-window69-unbarred,d70d160,synth,1,,,,,5831.0,38618
012-window69-unbarred,d70d160,route,128.6,0,6.4,0,0,7505,47272
012-window69-unbarred,d70d160,signoff,139.8,0,6.7,0,0,7505,47272
012-window68-unbarred,0c5e8ca,route,158.6,0,7.6,0,0,7369,47581
013-window72-unbarred,b4608fc,route,131.5,0,7.8,0,0,,50385
013-window73-unbarred,b4608fc,route,115.5,0,8.5,0,0,,49999
014-signoff-window73,aeec04f,signoff,115.4,0,7.9,0,0,7880,49999
015-release-1.0,804a318,signoff,115.4,0,7.9,0,0,7880,49999
016-mutant-survivors,fa5101f,signoff,115.4,0,7.9,0,0,7880,49999
017-release-1.1,19eaf12,signoff,115.4,0,7.9,0,0,7880,49999
018-eco1-halt,97b51d0,signoff,115.8,0,7.9,0,0,7884,50022
019-release-1.2,0e50fa7,signoff,115.4,0,7.9,0,0,7880,49999
019-release-1.2-eco1,0e50fa7,signoff,115.8,0,7.9,0,0,7884,50022
020-release-1.2,a64a6de,signoff,115.4,0,7.9,0,0,7880,49999
020-release-1.2-eco1,a64a6de,signoff,116.1,0,7.9,0,0,7884,50022
021-release-2.0,e1bf911,signoff,174.4,0,11.1,0,0,8211,52758
021-release-2.0-nospare,e1bf911,signoff,191.0,0,10.5,0,0,8098,52247
021-release-2.0-metal1,e1bf911,signoff,174.4,0,11.1,0,0,8211,52758
022-release-2.1,912de5f,signoff,174.6,0,11.1,0,0,8211,52758
023-m1-margins-40-10,7bead95,final,75.5,0,9.4,0,0,8165.4,51643
023-e1-flow12-rtl20,a64a6de,final,84.4,0,7.6,0,0,8139.4,51563
023-y3-no-timing-weights,0eae696,final,151.6,0,8.1,0,0,8149.4,51921
023-z2-scan-by-leaf,0eae696,final,129.5,0,8.1,0,0,8058.4,49303
023-z3-matrix-array,0eae696,final,161.1,0,7.0,0,0,8000.4,49325
023-z4-synthesis-margins,0eae696,final,144.9,0,7.6,0,0,7937.4,48718
023-c1-budget-margins,92979e5,signoff,143.3,0,12.8,0,0,7888.6,49263
023-c2-release-3.0,f20be49,signoff,152.4,0,13.3,0,0,7919.4,49415
024-b0-baseline,b8611cc,signoff,155.1,0,13.2,0,0,7935.6,49699
024-f1-three-columns,c6b8cf1,signoff,142.3,0,13.4,0,0,7947.7,49920
024-f1-slvt-recovery,74abb36,final,110.0,0,13.8,0,0,,
024-f2-pins-moved,74abb36,final,107.5,0,11.5,0,0,,
024-p81-tight-matrix,74abb36,final,104.1,0,11.7,0,0,,
024-f3-tight-matrix,62f5312,signoff,124.3,0,9.4,0,0,7884.3,49453
025-gates-first-layout,da7ebca,signoff,123.8,0,9.6,0,0,7904.3,49487
025-vt-floor-110,1ac705b,final,132.0,0,11.4,0,0,,
025-no-vt-recovery,1ac705b,final,137.8,0,11.6,0,0,,
025-no-fax1,5406b1f,final,125.5,0,10.6,0,0,,
026-fresh-clone-make-gds,9914057,final,125.5,0,10.6,0,0,13749,
027-outline-48,59b0781,global_route,,,,0,,,
027-outline-48,59b0781,final,120.5,0,12.6,0,0,13824,
027-scan-en-core-clock,f5a3fc9,final,120.5,0,12.6,0,0,13824,
027-release-run,b9df8dd,final,120.5,0,12.6,0,0,13824,
