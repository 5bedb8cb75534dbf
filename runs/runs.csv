run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
01_first_placement,2026-12-20,mfa_port,place_repair,68.1,0.0,5.5,,,3265,"ideal clocks, SS func; 22,566 placed cells, 52.8% utilization; commit fa4343b"
