run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
synthesis-1,c183c26,synthesis,11,0,,,,13497.3,50640
