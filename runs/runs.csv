run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells
001-window64,d156893,synth,-38,,,,,5992.5,38924
001-window64,d156893,place,78.7,0,-3.6,0.099,,7201.6,43166
002-window48,d156893,synth,-18,,,,,4620.7,30206
002-window48,d156893,place,65.2,0,-4.1,0.099,,5562.6,33015
003-window80,d156893,synth,0,,,,,7707.2,48911
003-window80,d156893,place,103.7,0,-4.0,0.099,,9287.2,54895
