run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
trial-w4,997643f,synthesis,,,,,,21677.5,57986,"gather width 4; slack before repair not a timing result; runs/trial_synthesis.rst"
trial-w8,997643f,synthesis,,,,,,21971.3,61579,"gather width 8"
trial-w16,997643f,synthesis,,,,,,22353.8,65036,"gather width 16"
place-1,5cc6c62,global placement,12.3,0,,,,45760.7,64715,"core area; func and bist at SS with ideal clocks; 51.3% utilization; SLVT 3.0%; 16 chains of 681-682 flops"
