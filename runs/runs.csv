run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-first,8c2b3e0,synth,3,,,,,21628.6,97975,first synthesis of the real RTL at ENGINE_COUNT 6; slack by the layout estimate
place-e6,8c2b3e0,place,-3,-3,10,,,24079,104869,trial placement at ENGINE_COUNT 6 (figures from the place stage summary); decided ENGINE_COUNT 4
place-e4,db2ef8b,place,0,0,8,,,16801,71684,ENGINE_COUNT 4 at SS func; worst setup slack +47 ps on core_clk with ideal clocks; utilization 62.9%; no hold repair yet
cts-cki,829661e,cts,32,0,5,,,17215,,CKINVDC on every tree level: insertion 364.5 ps and skew 48.6 ps pass but bank high phase 299.6 ps fails; replaced by a CKINVDCx16 root and buffers (307.5 and 44.0 ps; phase 334.0 ps)
route-exact,829661e,route,,,,0,,,,memories placed off the M4 tracks: detailed route stops at once (DRT-0073, 2348 pins without access)
route-snap,829661e,route,,,,0,1945,,,memories snapped by the placer: 1945 router markers on M4 at the pin edges of 6 banks; north banks 12 nm outside the core
route-phase8,829661e,route,18,0,5,0,24,17316,,pin edges on a chosen M5 phase (west 21 nm and east 8 nm): 24 markers at engine 0's west banks; 4 faults stop extraction
route-phase32,829661e,route,18,0,6,0,894,17333,,east pin edge phase 32 nm: 894 markers at engine 1's west banks; back to 8 nm
route-finish,829661e,route,18,0,6,0,22,17316,71824,phase 8 nm with the router's mending step: 22 markers and 2 shorts left; slack figures from global route (SS setup +17.9 ps and FF hold +6.2 ps)
