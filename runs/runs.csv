run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit or note
lane_1,2026-12-25,lane,place,0.763,0.000,-0.560,,,447561,712e0c0 (ideal clocks; hold before the tree)
chip_1,2026-12-25,chip,place,2.020,0.000,-0.490,,,,fc99ff0 (lane placeholder views; hold at the SRAM inputs before the tree)
