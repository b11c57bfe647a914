run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-first,8c2b3e0,synth,3,,,,,21628.6,97975,first synthesis of the real RTL at ENGINE_COUNT 6; slack by the layout estimate
place-e6,8c2b3e0,place,-3,-3,10,,,24079,104869,trial placement at ENGINE_COUNT 6 (figures from the place stage summary); decided ENGINE_COUNT 4
