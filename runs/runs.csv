run,level,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct,cells,note
tile-01,qrd_tile,tree at 14 rotations,3_place,9.6,0,-95.7,0.0987,,4701,48.0,32731,first RTL at 14 micro-rotations; die 101.52 um square
tile-02,qrd_tile,tree at 14 rotations,3_place,43.5,0,-92.2,0.0988,,4568,46.7,31546,gain stages retimed and new SDC; die 101.52 um
tile-02-cts,qrd_tile,tree at 14 rotations,4_cts,,,-120.0,,,,,,stopped in hold repair with 5308 endpoints failing
tile-04,qrd_tile,tree at 14 rotations,3_place,66.2,0,-95.8,0.0993,,4563,53.3,31492,die 95.04 um; chains ordered by clock net
tile-04-cts,qrd_tile,tree at 14 rotations,4_cts,,,-113.8,,,,55,,stopped in hold repair with 4436 endpoints failing
tile-05,qrd_tile,c450136,3_place,28.4,0,-95.6,,,4175,53.1,28999,12 micro-rotations; die 91.584 x 90.72 um; SLVT 20.6%
