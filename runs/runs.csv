run,level,stage,wns_ps,tns_ps,hold_ps,utilization_pct,cells,area_um2,overflow,drc_count
top-place-1,rfc_top,placed,23.7,0.0,0.4,6.08,5934,890.6,,
