run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
tile_first_route,2026-12-21,ssd_tile,place,16.8,0.0,,,,4619,24865,setup at SS with an ideal clock
tile_first_route,2026-12-21,ssd_tile,cts,22.3,0.0,-24.5,,,4725,,first tree read at SS only; hold at FF not run
tile_first_route,2026-12-21,ssd_tile,route,32.4,0.0,5.6,0,0,5140,30597,chains by place; 5435 hold cells; 77.8% full
tile_first_route,2026-12-21,ssd_tile,cts,30.3,0.0,6.9,,,4839,26529,chains by clock leaf; setup at SS and hold at FF in one session; 1360 hold cells
tile_first_route,2026-12-21,ssd_tile,groute,31.0,0.0,7.7,0,,4867,26909,380 hold cells more
tile_first_route,2026-12-21,ssd_tile,route,37.3,0.0,9.2,0,0,4896,27283,extracted; 374 hold cells more and 2114 in all; 74.1% full
tile_first_route,2026-12-21,ssd_tile,signoff,45.0,0.0,8.2,,0,4865,27283,SIGNOFF FAIL on gatesim from all ones only (assertion in the top's SRAM writer)
