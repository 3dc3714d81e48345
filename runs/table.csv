run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
