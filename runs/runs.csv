run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-first,8c2b3e0,synth,3,,,,,21628.6,97975,first synthesis of the real RTL at ENGINE_COUNT 6; slack by the layout estimate
place-e6,8c2b3e0,place,-3,-3,10,,,24079,104869,trial placement at ENGINE_COUNT 6 (figures from the place stage summary); decided ENGINE_COUNT 4
place-e4,db2ef8b,place,0,0,8,,,16801,71684,ENGINE_COUNT 4 at SS func; worst setup slack +47 ps on core_clk with ideal clocks; utilization 62.9%; no hold repair yet
