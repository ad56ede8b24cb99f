run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
001,2026-12-25,0e58e95,global_place,-0.484,-5.173,-0.662,0.0986,not run,3477798
001,2026-12-25,0e58e95,detail_place,0.405,0.000,-0.644,0.0986,not run,3487436
