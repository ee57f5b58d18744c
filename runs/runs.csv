run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
tile_first_route,2026-12-21,ssd_tile,place,16.8,0.0,,,,4619,24865,setup at SS with an ideal clock
tile_first_route,2026-12-21,ssd_tile,cts,22.3,0.0,-24.5,,,4725,,first tree read at SS only; hold at FF not run
tile_first_route,2026-12-21,ssd_tile,route,32.4,0.0,5.6,0,0,5140,30597,chains by place; 5435 hold cells; 77.8% full
tile_first_route,2026-12-21,ssd_tile,cts,30.3,0.0,6.9,,,4839,26529,chains by clock leaf; setup at SS and hold at FF in one session; 1360 hold cells
tile_first_route,2026-12-21,ssd_tile,groute,31.0,0.0,7.7,0,,4867,26909,380 hold cells more
tile_first_route,2026-12-21,ssd_tile,route,37.3,0.0,9.2,0,0,4896,27283,extracted; 374 hold cells more and 2114 in all; 74.1% full
tile_first_route,2026-12-21,ssd_tile,signoff,45.0,0.0,8.2,,0,4865,27283,SIGNOFF FAIL on gatesim from all ones only (assertion in the top's SRAM writer)
top_floorplan,2026-12-21,capella_ssd,place,-1354.0,-7369542.8,-8.4,119393,,15974,118085,first placement; prescale spread over the die; 66.3% full
top_floorplan,2026-12-21,capella_ssd,place,-2708.5,-1509820.2,-3.3,,,13629,98508,tile pairs at the die edges and register-only fences; global route stopped over 1e6 tracks
top_floorplan,2026-12-21,capella_ssd,place,17.7,0.0,-8.4,295,,14001,86757,logic joins its fence; regions for global placement only; global route -73.6 ps; 63.1% full
top_floorplan,2026-12-21,capella_ssd,place,-2.6,-4.7,-8.4,704,,14379,90987,port registers under their macros; global route -612.7 ps; 63.5% full
top_floorplan,2026-12-21,capella_ssd,place,-0.1,-0.1,-8.3,424,,14333,90546,repair margins of 20%; global route -614.4 ps; 63.4% full
top_floorplan,2026-12-21,capella_ssd,place,-71.8,-90.3,-8.3,,,,,new SDC; legalization moved repair buffers out of the root column
top_floorplan,2026-12-21,capella_ssd,place,19.6,0.0,-8.3,1423,,14303,89768,setup repair after legalization; global route -606.5 ps; 63.4% full
top_floorplan,2026-12-21,capella_ssd,place,-41.0,-714.0,-9.9,983,,14913,94592,placement wires estimated as M2; global route -534.1 ps; 63.9% full
top_floorplan,2026-12-21,capella_ssd,place,-20.5,-63.3,-8.4,935,,14246,90654,density caps at the southern gap's corners; global route -528.1 ps; 63.3% full
top_floorplan,2026-12-21,capella_ssd,place,-33.0,-425.6,-8.4,500,,14310,90170,density caps of 30 um at 30%; global route -446.0 ps; 63.3% full
top_floorplan,2026-12-21,capella_ssd,place,-51.8,-565.1,-8.4,52,,14210,89697,south band channel 34.02 um and north 27.56 um; global route -296.0 ps; 63.2% full
top_floorplan,2026-12-21,capella_ssd,place,-4.3,-4.3,-8.4,52,,14305,90980,setup repair aims 20 ps past the clock; only scan_en into u_tile5 misses; global route -280.4 ps; 63.3% full
tile_signoff,2026-12-21,ssd_tile,signoff,45.0,0.0,8.2,,0,4865,27283,SIGNOFF PASS: 27 checks passed after the SRAM writer's overflow checks left the RTL
top_first_route,2026-12-21,capella_ssd,cts,-50.0,-725.5,5.5,,,15944,105704,SRAMs 82 to 114 ps and tiles 137 to 171 ps early at SS; setup at SS and hold at FF in one session; 11459 hold cells
top_first_route,2026-12-21,capella_ssd,groute,-190.0,-5107.7,8.5,153,,16917,116008,beat buses to the port strips; clock mean 504 ps at SS after routing; 8504 hold cells more; detailed route not run
top_first_route,2026-12-21,capella_ssd,groute,-142.0,-5126.4,5.1,153,,16919,116586,SRAM and tile buffers moved to new taps on the routed estimate; 8917 hold cells more; 54 slew misses; detailed route not run
top_route,2026-12-21,capella_ssd,groute,0.6,,6.1,86,,,,run A: chains ordered by leaf and delay cells for hold; 7493 hold cells; detailed route left 2490 markers (rails against the SRAM pin sides)
top_route,2026-12-21,capella_ssd,groute,-48.5,-148.9,6.1,244,,,,run B: rows short of the SRAM pin sides; the incremental route after repair rerouted nothing and detailed routing did not converge (19800 markers after four passes)
top_route,2026-12-21,capella_ssd,groute,-5.8,-5.8,2.4,315,,,,run C: full second global route; 13205 hold cells; early clock pins of the C pairs and u_tile5 far off their aims
top_route,2026-12-21,capella_ssd,route,10.7,0.0,7.8,,0,16484,112643,run C after the ECO: one short against the keep-out mended by moving one register 1 um; extracted
top_route,2026-12-21,capella_ssd,place,39.8,0.0,-9.5,,,,,run D: rows 1 um short of the keep-out; ideal clock
top_route,2026-12-21,capella_ssd,cts,11.5,0.0,5.6,,,,,run D: early clock buffers with repeaters; 2483 hold cells
top_route,2026-12-21,capella_ssd,groute,3.2,0.0,3.0,158,,,,run D: 3510 hold cells more
top_route,2026-12-21,capella_ssd,route,20.1,0.0,8.8,,0,15277,101637,run D: no marker after the first detailed route; 543 hold cells more; extracted; 6536 hold cells in all
tile_signoff,2026-12-21,ssd_tile,signoff,46.3,0.0,8.0,,0,4865,27284,SIGNOFF PASS: 27 checks passed on the tile rerouted in full after repair
top_route,2026-12-21,capella_ssd,groute,-2.0,-2.0,-5.1,410,,,,run E: a buffer at every port; the rst_n pin within u_tile3's halo left one M4 spacing marker that the ECO could not mend
top_route,2026-12-21,capella_ssd,groute,-28.8,-79.0,-3.3,293,,,,run F: south pins two tile halos clear of the tiles; 6206 hold cells by here
top_route,2026-12-21,capella_ssd,route,5.9,0.0,11.0,,0,15359,101573,run F: no marker after the first detailed route; 493 hold cells more; extracted; 6699 hold cells in all
tile_signoff,2026-12-21,ssd_tile,signoff,46.3,0.0,8.0,,0,4865,27284,SIGNOFF PASS: 27 checks passed on the frozen RTL with the tile assertions gated by reset
top_aspect,2026-12-21,capella_ssd,place,73.1,0.0,15.4,,,,,run G1: outline 490.590 x 306.720 um at 1.6:1; ideal clock
top_aspect,2026-12-21,capella_ssd,cts,19.0,0.0,6.1,,,,,run G1: 3896 hold cells
top_aspect,2026-12-21,capella_ssd,groute,-93.2,-316.0,-7.4,21,,,,run G1: 3380 hold cells more for 224 failing ends
top_aspect,2026-12-21,capella_ssd,route,,0.0,11.6,,30,,,run G1: met at both corners once extracted; 30 markers after the second detailed route (23 under the root column); ECO not run
top_aspect,2026-12-21,capella_ssd,groute,-99.0,-527.0,1.5,39,,,,run G2: south channel share 70%
top_aspect,2026-12-21,capella_ssd,cts,32.3,0.0,5.2,,,,,run G3: hold repair pads only missing ends; M7 every 10.8 um; 2446 hold cells
top_aspect,2026-12-21,capella_ssd,groute,-49.9,-295.4,-4.5,18,,,,run G3: 785 hold cells more; detailed route stopped at 3637 markers after two passes
top_aspect,2026-12-21,capella_ssd,place,44.7,0.0,17.3,,,,,run G4: root fence 15 um; 40% cap under the root column; M6 pairs at the SRAM edges
top_aspect,2026-12-21,capella_ssd,cts,37.3,0.0,5.1,,,,,run G4: 2657 hold cells
top_aspect,2026-12-21,capella_ssd,groute,-84.6,-235.3,-5.6,8,,,,run G4: 776 hold cells more
top_aspect,2026-12-21,capella_ssd,route,8.7,0.0,5.1,,0,15174,99522,run G4: no marker after the first detailed route; 48 hold cells more; extracted; 3752 hold cells in all; 70% full
top_aspect,2026-12-21,capella_ssd,groute,-123.9,-1044.4,-4.3,,,,,run G5: as G4 with M7 every 21.6 um; detailed route stopped at 39177 markers after two passes
top_signoff,2026-12-22,capella_ssd,signoff,8.9,0.0,4.5,,0,14889,99522,run 3 on run top_aspect G4 after its electrical ECO: SIGNOFF FAIL on ir alone (2.70% VDD; 2.97% VSS); 28 checks passed; 183.86 mW
tile_signoff,2026-12-21,ssd_tile,signoff,46.3,0.0,8.0,,0,4865,27284,whole run with the die-area goal and --record; release run after it: SIGNOFF PASS with 28 checks
top_grid,2026-12-22,capella_ssd,groute,-154.8,-284.8,-0.5,100,,,,run H1: band-edge pairs drawn by the grid stage; 3412 + 1940 hold cells; first detailed route at 687 markers after 18 passes; stopped
top_grid,2026-12-22,capella_ssd,eco,,,,,,,,run E1: pairs in the halos drawn by the ECO stage on G4; 4084 markers on 3054 nets; stopped in its first reroute
top_grid,2026-12-22,capella_ssd,eco,,,,,,,,run E2: pairs over the last rows drawn by the ECO stage on G4; 1924 nets routed again with no marker; electrical ECO stopped on an AO32x2 after 37 slew misses (up to 407 ps)
top_grid,2026-12-22,capella_ssd,route,7.1,0.0,4.5,,0,,,run E3: a buffer after a driver with no larger size; 8 slew misses left (up to 388 ps)
top_grid,2026-12-22,capella_ssd,route,7.1,0.0,4.5,,0,15177,99525,run E4: electrical ECO up to three passes; no slew or capacitance miss; 3752 hold cells; flat timing met
top_signoff,2026-12-22,capella_ssd,signoff,5.6,0.0,4.4,,0,14892,99525,run 4 on run top_grid E4: SIGNOFF PASS with 29 checks; static drop 1.54% VDD and 1.45% VSS; 183.85 mW
top_signoff,2026-12-22,capella_ssd,signoff,,,,,,,,run 5: make signoff from a clean checkout at 50d031e; tile SIGNOFF PASS (27 checks); top whole run killed for want of memory after 1311 s with 11 checks passed; 14 of 15 targets passed
top_signoff,2026-12-22,capella_ssd,release,5.6,0.0,4.4,,0,14892,99525,release run on run 5's rebuild of top_grid E4: SIGNOFF PASS with 30 checks; record 16 of 16 figures equal to run 4's
ci_groups,2026-12-22,capella_ssd,test,,,,,,,,clean-build make test with four groups: 25 of 25 passed in 84 min at the lowest priority beside two whole runs; both levels byte for byte equal to run 5's build
tile_signoff,2026-12-22,ssd_tile,release,46.3,0.0,8.0,,0,,,second release run on run 5's clean rebuild of the tile: SIGNOFF PASS with 28 checks; record 15 of 15 equal
top_signoff,2026-12-22,capella_ssd,signoff,,,,,,,,run 5 again: make signoff-top on the same clean build; 24 checks passed and none failed when stopped at the end of the session; power ir routing levels goals record not reported
top_margin,2026-12-23,capella_ssd,groute,-91.6,-572.4,-7.4,37,,,,run A: band-edge pairs drawn at placement; ingress registers 30 ps early; 2670 + 254 hold cells
top_margin,2026-12-23,capella_ssd,route,3.7,0.0,5.1,,0,,,run A: first detailed route at 0 markers; ECO stage 2 + 49 nets routed again in 3.3 min; CI 25 of 25 in 1622 s
top_margin,2026-12-23,capella_ssd,signoff,-2.1,,4.1,,,,,run A: sign-off timing only; op_tvalid to u_ingress.over behind five spare hold buffers
top_margin,2026-12-23,capella_ssd,route,1.6,0.0,5.1,,0,,,run B: 18 hold cells given back in the ECO stage; a rerouted neighbour net took a writer path from 81.6 to 1.6 ps; rejected
top_margin,2026-12-23,capella_ssd,groute,-55.7,-388.5,-3.0,37,,,,run C: hold cells given back at global route; none kept 10 ps there
top_margin,2026-12-23,capella_ssd,route,20.5,0.0,5.1,,0,,,run D: 18 hold cells given back after the first detailed route; 4100 hold cells by class
top_margin,2026-12-23,capella_ssd,signoff,22.6,,4.1,,,,,run D: sign-off timing only: slack and electrical pass
top_margin,2026-12-23,capella_ssd,route,20.5,0.0,5.1,,0,,,run E: as D with each run judged after the last removal; final DEF byte for byte that of D
top_margin,2026-12-23,ssd_tile,signoff,46.3,0.0,8.0,,0,4865,27284,run 6: make signoff at 45d664c from a clean checkout; SIGNOFF PASS with 26 checks; figures equal to release 1.0's record
top_margin,2026-12-23,capella_ssd,signoff,22.6,0.0,4.1,,0,14967,100578,run 6: make signoff at 45d664c; SIGNOFF OPEN on the rtl check's tool: row alone; 27 checks passed; drop 1.61% VDD and 1.42% VSS; 184.19 mW; flat setup +23.7 ps and hold +4.2 ps; 15 of 15 targets in 7002 s
ci_groups,2026-12-23,capella_ssd,test,,,,,,,,CI on a clean checkout of ae0bc5f with an empty HOME: 27 of 27 passed in 1667 s beside the top's release run; top flow 1364 s
top_margin,2026-12-23,capella_ssd,release,22.6,,4.1,,0,14967,,release run on run 6's build: SIGNOFF FAIL on the rtl check's tool: row alone; 29 checks passed; record 16 of 16 equal
top_margin,2026-12-23,ssd_tile,release,46.3,,8.0,,0,4865,,release run on run 6's build: SIGNOFF PASS with 28 checks; record 15 of 15 equal
eco_result_stalls,2026-12-23,capella_ssd,eco,4.8,0.0,5.1,,0,,,"run J: functional ECO of release 1.1 on run 6's routed top; 460 cells added, 41 removed, 717 nets routed by the stage"
eco_result_stalls,2026-12-23,capella_ssd,signoff,21.4,0.0,4.1,,0,15029,100997,run J: whole sign-off of the ECO'd top; SIGNOFF OPEN on the rtl check's tool: row alone; 29 passed; frozen and ECO goals met; nets_rerouted 1208 of 1250
eco_busy_count,2026-12-23,capella_ssd,eco,4.9,0.0,5.1,,0,,,"run A: functional ECO of release 1.2 on the 1.1 routed top; 7 cells added, 1 removed, 20 nets routed by the stage"
eco_busy_count,2026-12-24,ssd_tile,signoff,46.3,0.0,8.0,,0,4865,28340,release 1.2 make signoff from a clean checkout at 3dd5794: SIGNOFF PASS with 26 checks; figures equal to the record
eco_busy_count,2026-12-24,capella_ssd,signoff,20.8,0.0,4.1,,0,15030,101003,"release 1.2 make signoff from a clean checkout at 3dd5794, layout of run A: SIGNOFF OPEN on the rtl check's tool: row alone; 28 passed; frozen and ECO goals met; nets_rerouted 19 of 40"
ci_groups,2026-12-24,capella_ssd,test,,,,,,,,"CI on clean checkouts of 25203e9 and aa20bf0 with an empty HOME, at low priority beside the 1.2 whole sign-off: 34 of 34 in 2682 s and 35 of 35 in 1973 s"
