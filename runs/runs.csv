run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth-first,8c2b3e0,synth,3,,,,,21628.6,97975,first synthesis of the real RTL at ENGINE_COUNT 6; slack by the layout estimate
place-e6,8c2b3e0,place,-3,-3,10,,,24079,104869,trial placement at ENGINE_COUNT 6 (figures from the place stage summary); decided ENGINE_COUNT 4
place-e4,db2ef8b,place,0,0,8,,,16801,71684,ENGINE_COUNT 4 at SS func; worst setup slack +47 ps on core_clk with ideal clocks; utilization 62.9%; no hold repair yet
cts-cki,829661e,cts,32,0,5,,,17215,,CKINVDC on every tree level: insertion 364.5 ps and skew 48.6 ps pass but bank high phase 299.6 ps fails; replaced by a CKINVDCx16 root and buffers (307.5 and 44.0 ps; phase 334.0 ps)
route-exact,829661e,route,,,,0,,,,"memories placed off the M4 tracks: detailed route stops at once (DRT-0073, 2348 pins without access)"
route-snap,829661e,route,,,,0,1945,,,memories snapped by the placer: 1945 router markers on M4 at the pin edges of 6 banks; north banks 12 nm outside the core
route-phase8,829661e,route,18,0,5,0,24,17316,,pin edges on a chosen M5 phase (west 21 nm and east 8 nm): 24 markers at engine 0's west banks; 4 faults stop extraction
route-phase32,829661e,route,18,0,6,0,894,17333,,east pin edge phase 32 nm: 894 markers at engine 1's west banks; back to 8 nm
route-finish,829661e,route,18,0,6,0,22,17316,71824,phase 8 nm with the router's mending step: 22 markers and 2 shorts left; slack figures from global route (SS setup +17.9 ps and FF hold +6.2 ps)
route-straps,3c4a757,route,25,0,6,0,24,,,trial with the core M5 straps shifted 0.576 um so that no via stack lies within 3.2 um of a pin edge: 24 markers at the same pin edges; straps not the cause
route-phase144,a49588b,route,60,0,-26,0,0,17310,81663,pin edges on the 144 nm common pitch of the 36 nm and 48 nm tracks (117 / 8 nm): no marker; extraction runs; hold before the ECO
eco-phase144,3b0b8de,eco,38,0,6,0,0,17319,81439,ECO on extracted wires: SS setup +38.5 ps; SS hold +18.9 ps; FF hold +6.1 ps; no marker
signoff-full-1,3b0b8de,signoff,41,,-19,,0,,,first whole sign-off: 18 pass; memory clock cell and net of one name stop the netlist checks; shift hold -18.5 ps on 128 lane inputs; lane_rst_n1 unbuffered; gatesim from all ones; no record row
eco-fixes,4829cd8,eco,21,0,6,0,0,17296,81023,distinct memory clock driver names; one buffer on each input port; shift hold on the lane inputs in the layout constraints: SS setup +21.3 ps; FF hold +5.5 ps
signoff-full-2,4829cd8,signoff,32,,4,,0,,81023,whole sign-off in both modes at SS TT FF: 26 pass; gatesim fails from all ones (both netlists) and random start 2 (final); paddr[1:0] unread (now allowed); power 227 mW; figures recorded
ci-wall,6af8e85,ci,,,,,0,,,make ci from a fresh clone with no build folder: passes end to end in 679 s of wall time
signoff-full-3,6c83ea4,signoff,37,,4,0,0,,77440,whole sign-off in both modes at SS TT FF after the RTL and outline freeze: SIGNOFF PASS (28 checks pass); power 227.1 mW; IR 1.34%; figures recorded
ci-freeze,7a4bb19,ci,,,,0,0,,,make ci from a fresh clone after the freeze (coverage added): pass in 934 s with other runs on the machine
make-signoff,7a4bb19,signoff,,,,0,0,,,make signoff from a clean clone: rebuild to GDS and views; SIGNOFF PASS (lock not applicable outside the project folder; record within 2%); every own check passed
signoff-full-4,41b7a60,signoff,37,,4,0,0,,77440,make signoff SIGNOFF_FLAGS=--record from a clean clone with the die area goal and 154000-cell ceiling: SIGNOFF PASS (28 checks) and every own check; 43 min; layout identical to run 3
ci-closure,35a21ec,ci,,,,0,0,,,make ci from a fresh clone (.ci/run with an empty HOME): pass in 921 s
ci-release,6948bf1,ci,,,,0,0,,,make ci from a fresh clone (.ci/run with an empty HOME) at the release commit: pass in 1246 s beside make signoff in another clone
signoff-full-5,6948bf1,signoff,37,,4,0,0,,77440,release 1.0: make signoff from a clean clone: SIGNOFF PASS (29 checks; lock and record applied) and every own check; 52 min
release,6948bf1,signoff,37,,4,0,0,,77440,release 1.0: make release (signoff --release) on the same layout: SIGNOFF PASS spc: 29 passed with the release bars; 30 min
mutant-proofs,03636ae,function,,,,,,,,make mutant-proofs: mutants 106 13 100 proved equivalent by induction (sby); the equivalence checker had given no answer on 106 and 13
ci-final,d096dd8,ci,,,,0,0,,,make ci from a fresh clone (.ci/run with an empty HOME) after the release records: pass in 685 s alone
signoff-full-6,35d3874,signoff,37,,4,0,0,,77440,release 1.0.1: make signoff from a clean clone: SIGNOFF PASS (29 checks; lock and record applied) and every own check incl. views and models against flat timing; layout a43e6d99f4e8; 48 min
release-101,35d3874,signoff,37,,4,0,0,,77440,release 1.0.1: make release on the same layout: SIGNOFF PASS spc: 29 passed with the release bars; 36 min
ci-101,35d3874,ci,,,,0,0,,,make ci from a fresh clone (.ci/run with an empty HOME) at the release 1.0.1 commit: pass in 1458 s beside make release
eco1-trial,7c016e9,eco,,,,0,0,,,"release 1.1 ECO stage on the release 1.0.1 layout: 118 cells added (110 cone, 5 flops, 3 repair buffers), 29 removed, 0 router markers"
eco1-full-1,b0ea95d,signoff,,,,0,,,,spc_eco1 whole run on the first ECO layout: grid failed (581762 filler supply pins on no net; keep marks stopped the supply connection); stopped
eco1-full-2,a2280b1,signoff,35.8,,3.8,0,0,,77529,spc_eco1 whole run: 29 passed; record failed (no row for spc_eco1 yet); frozen 118 added 29 removed 350 nets rerouted
eco1-record,88bf469,signoff,35.8,,3.8,,,,,spc_eco1 figures recorded with --record (--only bench size placement routing power slack exceptions and --only constrained) on the ECO layout 328d9f258ffe
ci-eco1,69abba0,ci,,,,0,0,,,make ci from a fresh clone with the ECO through detailed routing and its equivalence: pass in 1468 s beside make signoff in another clone; ECO layout byte-identical to the working tree's (328d9f258ffe)
signoff-clean-11,a2280b1,signoff,35.8,,3.8,0,0,,77529,make signoff from a clean clone with both releases: spc SIGNOFF PASS 29 (a43e6d99f4e8); ECO layout 328d9f258ffe; spc_eco1 29 passed and record failed (no row at that commit); ECO own checks passed up to clock corners
signoff-clean-12,014d219,signoff,35.8,,3.8,0,0,,77529,release 1.1: make signoff from a clean clone with both releases: spc SIGNOFF PASS 29 (a43e6d99f4e8); ECO layout 328d9f258ffe; spc_eco1 SIGNOFF PASS 30 with the record; every own check on both layouts passed; 8012 s
release-11,014d219,signoff,35.8,,3.8,0,0,,77529,release 1.1: signoff run signoff/spc_eco1.toml --release (make release-eco1's command) on the same layout: SIGNOFF PASS 30 with the release bars; 2120 s
ci-11,014d219,ci,,,,0,0,,,make ci from a fresh clone (.ci/run with an empty HOME) at the release 1.1 commit: pass in 1396 s beside make signoff; ECO layout 328d9f258ffe
spc6-synth,1518511,synth,3.2,,,,,21720.3,99336,first synthesis of spc6 (ENGINE_COUNT 6) with the release's script; slack by the layout estimate; SLVT 3.39%; 20989 registers
spc6-place,1518511,place,25.1,0,10.6,,,24060,104378,spc6 placement at SS with the placement estimate; growth 1.150 with taps; 63.0% utilization; outline later frozen
spc6-cts,1518511,cts,18.0,0,5.1,,,24719,,spc6 trial tree: hold 15.2 ps at SS and 5.1 ps at FF; worst bank pulse width 334.4 ps (1.4 ps margin)
spc6-route,1518511,route,49.5,0,-31.7,0,0,24867,,spc6 detailed routing on extracted wires ahead of the ECO stage; hold -31.7 ps at SS and -22.5 ps at FF
spc6-eco,1518511,eco,22.1,0,4.6,0,0,24820,,spc6 ECO stage on extracted wires: the layout of the first full pass (DEF f6cef67532f8)
spc6-signoff-1,1518511,signoff,27.7,,4.3,0,0,39121.6,112182,first whole sign-off run of spc6 (-j 4; 2 h 11 min): 28 passed; failed: record (no spc6 row in runs/signoff.csv); IR 1.25%; every own check passed
ci-spc6,6a10a2e,ci,,,,0,0,,,make ci from a fresh clone with spc and spc6 side by side: pass in 1998 s beside the second whole sign-off run of spc6; spc6 DEF f6cef67532f8 as in the working tree
spc6-signoff-2,ba18a2c,signoff,27.7,,4.3,0,0,39121.6,112182,second whole sign-off run of spc6 with --record on the same layout: SIGNOFF PASS 28 passed; figures equal to the first run's; 15 figures written to runs/signoff.csv
spc6-proof-100,4dc80de,proof,,,,,,,,spc6 mutant 100 by k-induction at depth 2 (make mutant-proofs-spc6): PASS in 339 s; control counterexample in 5 s
ci-spc6-alone,b835e40,ci,,,,0,0,,,"make ci from a fresh clone alone with spc and spc6 side by side: pass in 1988 s (spc 1350 s; spc6 1988 s, function checks 1366 s)"
spc6-cts-pinbuf,85c4a7e,cts,14.3,0,5.1,,,24707,,spc6 tree with a BUFx12f between core_clk's pin and the root inverter: worst bank pulse width 343.1 ps at placement (334.5 before); root row 6.0 ps (13.4 before)
spc6-eco-pinbuf,85c4a7e,eco,33.9,0,4.5,0,0,24884,,spc6 release layout (DEF 3cee417ec771): route gate passed; worst bank 344.4 ps on extracted wires (11.4 ps margin; 336.1 ps before)
spc6-signoff-3,85c4a7e,signoff,45.6,,4.5,0,0,39121.6,112503,whole sign-off run of spc6's release layout with --record (-j 4; 2 h 0 min; peak 23.7 GB): SIGNOFF PASS 28 passed; IR 1.27%; every own check passed
spc6-views,edac5a1,views,,,,,,,,make spc6-views on the release layout: abstract 284 pins to 1 nm and every routed shape inside; models within 2.1 ps of flat timing over 8856 figures (at most 0.9 ps optimistic)
ci-alone-20,edac5a1,ci,,,,0,0,,,make ci from a fresh clone alone (.ci/run with an empty HOME) in eight lanes: pass in 848 s (spc 799 s; spc6 847 s); spc6 DEF 3cee417ec771 reproduced; both release hashes matched
signoff-clean-20,f77edc4,signoff,45.6,,4.5,0,0,39121.6,112503,release 2.0: make signoff from a clean clone in three lanes: spc6 SIGNOFF PASS 29 and spc SIGNOFF PASS 29 and spc_eco1 SIGNOFF PASS 30 (records compared); layouts a43e6d99f4e8 328d9f258ffe 3cee417ec771; every own check passed; 3 h 1 min
ci-20,f77edc4,ci,,,,0,0,,,make ci from a fresh clone at the release 2.0 commit (.ci/run with an empty HOME): pass in 832 s beside make signoff; spc6 DEF 3cee417ec771
spc6-release-20,1344a9e,signoff,45.6,,4.5,0,0,39121.6,112503,"release 2.0: make release-spc6 (signoff run signoff/spc6.toml --release -j 4) alone on the release layout 3cee417ec771 (spc6 inputs as at f77edc4): SIGNOFF PASS 29 passed, record compared; mutants 27 of 30 and 17 of 20 by the design bench alone; 1 h 45 min"
ci-22,2124a9b,ci,,,,0,0,,,"make ci from a fresh clone (.ci/run with an empty HOME) alone, after a stopped clone (load 3.75 at the start): pass in 949 s (spc 884 s; spc6 949 s); spc6 DEF 3cee417ec771 reproduced; both release hashes matched"
spc6-spares-first,d0607ab,eco,25.3,0,4.4,0,0,24967,,"first build of spc6's spare stage (working tree before f0b4013): 78 groups, 1092 cells; the floorplan check's distance item failed at 31.04 um (192 row points over 25 um at the ends of engine 0's and engine 5's channels); bank pulse width 344.4 ps"
spc6-eco-21,f0b4013,eco,13.6,0,5.0,0,0,24965,,"spc6 release 2.1 layout (DEF 44b4ea86b2cc) with 84 spare groups (1176 cells): route gate passed; floorplan check with the spare items passed (utilization 65.3%, farthest row point 19.78 um); worst bank 344.4 ps (11.4 ps margin); release 2.0's layout rebuilt in build/spc6-2.0 with its hash"
ci-23,ef2a72b,ci,,,,0,0,,,"make ci from a fresh clone (.ci/run with an empty HOME) beside the whole sign-off run of spc6's release 2.1 layout: pass in 1015 s (spc 933 s; spc6 1015 s); spc6 DEF 44b4ea86b2cc reproduced; both release hashes matched"
spc6-signoff-21,f0b4013,signoff,14.0,,3.7,0,0,39121.6,113618,"whole sign-off run of spc6's release 2.1 layout (DEF 44b4ea86b2cc) with --record (-j 4; 1 h 50 min; peak 21.3 GB): SIGNOFF PASS 28 passed; IR 1.27%; power 328.4 mW; every own check passed; views with models within 2.1 ps (at most 1.1 ps optimistic)"
ci-24,9b02474,ci,,,,0,0,,,"make ci from a fresh clone (.ci/run with an empty HOME) beside make release-spc6: pass in 1037 s (spc 950 s; spc6 1037 s); spc6 DEF 44b4ea86b2cc reproduced; both release hashes matched"
spc6-release-21,9b02474,signoff,14.0,,3.7,0,0,39121.6,113618,"make release-spc6 (signoff run signoff/spc6.toml --release -j 4) on release 2.1's layout 44b4ea86b2cc beside CI: SIGNOFF PASS 29 passed, record 17 of 17 compared; 1 h 33 min; peak 21.4 GB"
crossings-tests,51f4e91,function,,,,,,,,"crossing tests before the mend (copy of release 1.1's patched sources with the test patches, without eco/crossings-rtl.patch) and after it (build/eco1/src): core_reset seed 1 BENCH FAIL (9 errors) then BENCH PASS; xcheck ERRORS 000000x0 before any lane clock (XCHECK FAIL) then PASS; front end unit bench 18 Gray changes of more than one bit over 679465 edges (2 could show a full buffer) then 0"
eco1-crossings,51f4e91,eco,36.1,0,5.6,0,0,17405,,"release 1.2 ECO stage (hold and crossing mend) on release 1.0.1's layout: 41 changed endpoints, 29 new flops, 531 cone cells; 568 cells added, 69 removed; setup repair from -85.1 ps; 0 router markers; DEF c617d4e6c2df"
spc6-eco1-crossings,51f4e91,eco,9.8,0,5.2,0,0,25016,,"release 2.2 ECO stage (crossing mend) on release 2.1's layout: 32 changed endpoints, 24 new flops, 422 cone cells; 503 cells added, 43 removed; setup repair from -89.2 ps; spares 1176 kept at every step; 0 router markers; DEF 0b1bccccf2ce"
signoff-clean-22,51f4e91,signoff,8.7,,3.7,0,0,39121.6,114078,"make signoff SIGNOFF_FLAGS=--record with an empty build folder in the project's folder: four layouts matched their hashes; SIGNOFF PASS spc6 29 passed (3552 s), spc 28 passed (995 s), spc_eco1 29 passed (1299 s), record not applicable with --record; every own check passed; 6110 s; peak 27.6 GB; spc_eco1 setup +37.1 ps hold +3.8 ps"
mutant-proofs-22,51f4e91,proof,,,,,,,,"make mutant-proofs-eco1 on release 1.2's patched RTL: PASS for 106 13 100 (38 s 485 s 2 s); make mutant-proofs-spc6: PASS for spc6-100 (215 s) and counterexample for the control"
ci-29,872cbeb,ci,,,,0,0,,,"make ci from a fresh clone (.ci/run with an empty HOME) beside make release-eco1: pass in 664 s (spc 619 s; spc6 664 s); all four layouts matched their hashes"
release-12,872cbeb,signoff,37.1,,3.8,0,0,27462.3,77939,"release 1.2: make release-eco1 (signoff run signoff/spc_eco1.toml --release) on the ECO layout c617d4e6c2df beside CI: SIGNOFF PASS 30 passed, record 17 of 17 compared; 19 min 27 s; design bench 27 of 30 and 18 of 20"
release-22,872cbeb,signoff,8.7,,3.7,0,0,39121.6,114078,"release 2.2: make release-spc6 (signoff run signoff/spc6.toml --release -j 4) alone on the ECO layout 0b1bccccf2ce: SIGNOFF PASS 30 passed, record 17 of 17 compared; 55 min 1 s; design bench 27 of 30 and 17 of 20"
ci-29b,dc92214,ci,,,,0,0,,,"make ci from a fresh clone (.ci/run with an empty HOME) alone: pass in 515 s; all four layouts matched their hashes"
signoff-clean-22b,6b366e5,signoff,8.7,,3.7,0,0,39121.6,114078,"make signoff from a fresh clone: four layouts byte for byte; SIGNOFF PASS spc6 29, spc 28, spc_eco1 29 (lock not applicable outside the project folder; record compared 17 of 17 each); every own check passed; 5898 s; peak 30.0 GB"
