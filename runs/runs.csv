run,stage,taps,cells,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth-1a,synthesis,4,24319,0.704,0.000,-0.797,,,1930073.5,sweep; slack at the slow corner with ideal clocks and zero wire
synth-1b,synthesis,5,26865,0.664,0.000,-0.799,,,1963384.6,sweep
synth-1c,synthesis,6,29390,0.580,0.000,-0.799,,,1993534.1,sweep
synth-1d,synthesis,7,32022,0.671,0.000,-0.799,,,2026558.1,sweep; nearest to 31000 cells
synth-1e,synthesis,8,34506,0.581,0.000,-0.799,,,2106873.5,sweep; sixth context macro
synth-2,synthesis,7,32245,1.350,0.000,-0.799,,,2040559.5,first synthesis of the full RTL
synth-3a,synthesis,4,26681,1.350,0.000,-0.797,,,1962693.2,re-sweep on later RTL
synth-3b,synthesis,5,29313,1.350,0.000,-0.797,,,1996491.2,re-sweep
synth-3c,synthesis,6,31721,1.350,0.000,-0.797,,,2026092.9,re-sweep; nearest to 31000 cells
synth-3d,synthesis,7,34368,1.350,0.000,-0.799,,,2059032.3,re-sweep
synth-3e,synthesis,8,36875,1.350,0.000,-0.799,,,2139233.5,re-sweep; sixth context macro
synth-4,synthesis,6,31051,1.351,0.000,-0.797,,,2019509.9,cells from the layout platform; macros from the kit
