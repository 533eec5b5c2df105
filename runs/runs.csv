run,level,stage,wns_ps,tns_ps,hold_ps,utilization_pct,cells,area_um2,overflow,drc_count
top-place-1,rfc_top,placed,23.7,0.0,0.4,6.08,5934,890.6,,
pair-place-1,rfc_pair,global_place,-44.9,-440.9,-6.6,55.37,11182,1742.6,,
pair-place-2,rfc_pair,placed,-19.6,-37.5,-6.8,53.85,11121,1737.5,,
pair-trial-adders,rfc_pair,placed,68.1,0.0,-7.8,53.85,13959,2092.0,,
pair-trial-margin5,rfc_pair,placed,6.3,0.0,-12.7,53.97,11172,1742.1,,
pair-place-3,rfc_pair,placed,19.6,0.0,-7.4,53.68,10977,1730.9,,
