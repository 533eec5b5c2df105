run,level,stage,wns_ps,tns_ps,hold_ps,utilization_pct,cells,area_um2,overflow,drc_count
top-place-1,rfc_top,placed,23.7,0.0,0.4,6.08,5934,890.6,,
pair-place-1,rfc_pair,global_place,-44.9,-440.9,-6.6,55.37,11182,1742.6,,
pair-place-2,rfc_pair,placed,-19.6,-37.5,-6.8,53.85,11121,1737.5,,
pair-trial-adders,rfc_pair,placed,68.1,0.0,-7.8,53.85,13959,2092.0,,
pair-trial-margin5,rfc_pair,placed,6.3,0.0,-12.7,53.97,11172,1742.1,,
pair-place-3,rfc_pair,placed,19.6,0.0,-7.4,53.68,10977,1730.9,,
pair-trial-regfile-port,rfc_pair,cts,28.1,0.0,6.4,55.39,11591,1797.2,,
pair-route-1,rfc_pair,cts,25.6,0.0,6.1,54.66,11236,1768.8,,
pair-route-1,rfc_pair,global_route,31.9,0.0,6.1,54.78,11287,1773.5,0,
pair-route-1,rfc_pair,routed,42.6,0.0,6.1,54.78,11287,1773.5,0,0
top-route-1,rfc_top,placed,-137.6,-368.0,-4.4,8.39,6564,945.3,,
top-route-1,rfc_top,cts,-137.1,-719.2,5.4,8.91,6918,1006.0,,
top-route-1,rfc_top,repaired,-104.0,-566.8,7.0,9.85,8389,1117.3,0,
top-route-2,rfc_top,repaired,-104.0,-587.8,7.7,9.12,7110,1031.6,0,
top-route-2,rfc_top,6_final,-75.1,-349.3,6.5,9.13,7113,1031.9,0,0
top-route-3,rfc_top,6_final,-75.1,-359.6,5.7,9.12,7110,1031.6,0,0
pair-grid-1,rfc_pair,cts,28.8,0.0,6.3,54.66,11288,1769.0,,
pair-grid-1,rfc_pair,global_route,31.6,0.0,6.4,54.82,11348,1775.0,0,
pair-grid-1,rfc_pair,routed,33.6,0.0,6.9,54.82,11348,1775.0,0,0
top-route-4,rfc_top,placed,-13.6,-19.8,2.9,8.38,6567,943.5,,
top-route-4,rfc_top,cts,-143.5,-1956.9,5.5,8.89,6962,1004.3,,
top-route-4,rfc_top,repaired,-113.8,-991.7,6.9,9.10,7157,1029.1,0,
top-route-4,rfc_top,6_final,-87.3,-447.7,5.9,9.10,7157,1029.1,0,0
top-grid-2,rfc_top,placed,67.5,0.0,0.9,8.61,6936,970.9,,
top-grid-2,rfc_top,cts,33.8,0.0,6.2,9.01,7288,1018.4,,
top-grid-2,rfc_top,repaired,27.1,0.0,7.7,9.15,7459,1034.8,0,
top-grid-2,rfc_top,6_final,30.7,0.0,7.6,9.15,7459,1034.8,0,0
release-1,rfc_pair,signoff func,51.6,,6.6,54.82,11348,1775.0,,0
release-1,rfc_pair,signoff shift,698.0,,6.6,54.82,11348,1775.0,,0
release-1,rfc_top,signoff func,38.4,,5.5,58.44,7459,1034.8,,0
release-1,rfc_top,signoff shift,344.6,,5.5,58.44,7459,1034.8,,0
eco1,rfc_pair,eco stage,33.6,0.0,6.9,54.85,11359,1776.3,,0
release-1.1,rfc_pair_eco1,signoff func,51.6,,6.6,54.85,11359,1776.3,,0
release-1.1,rfc_pair_eco1,signoff shift,698.0,,6.6,54.85,11359,1776.3,,0
release-1.1,rfc_top_eco1,signoff func,38.4,,5.5,58.44,7459,1034.8,,0
release-1.1,rfc_top_eco1,signoff shift,344.7,,5.5,58.44,7459,1034.8,,0
grade-1100,rfc_pair,placed,8.6,0.0,-13.3,54.34,11388,1756.7,,
grade-1100,rfc_pair,cts,27.1,0.0,6.1,55.09,11610,1785.7,,
grade-1100,rfc_pair,global_route,32.7,0.0,6.8,55.17,11636,1788.8,0,
grade-1100,rfc_pair,routed,40.5,0.0,6.6,55.17,11636,1788.8,0,0
grade-1100,rfc_top,placed,2.1,0.0,2.8,8.56,6850,965.4,,
grade-1100,rfc_top,cts,14.4,0.0,5.2,8.93,7171,1008.6,,
grade-1100,rfc_top,repaired,29.9,0.0,5.3,9.16,7400,1035.9,0,
grade-1100,rfc_top,6_final,30.3,0.0,6.5,9.16,7400,1035.9,0,0
grade-1100,rfc_pair_1100,signoff func,47.8,,6.2,55.17,11636,1788.8,,0
grade-1100,rfc_pair_1100,signoff shift,594.5,,6.2,55.17,11636,1788.8,,0
grade-1100,rfc_top_1100,signoff func,29.0,,6.5,58.44,7400,1035.9,,0
grade-1100,rfc_top_1100,signoff shift,304.2,,6.5,58.44,7400,1035.9,,0
release-1.3,rfc_pair_spare,signoff func,43.6,,5.9,56.37,12008,1835.5,,0
release-1.3,rfc_pair_spare,signoff shift,605.1,,5.9,56.37,12008,1835.5,,0
release-1.3,rfc_top_spare,signoff func,30.6,,7.3,58.60,7727,1086.9,,0
release-1.3,rfc_top_spare,signoff shift,298.2,,7.3,58.60,7727,1086.9,,0
release-1.4,rfc_pair_eco2,signoff func,43.6,,5.9,56.37,12008,1835.5,,0
release-1.4,rfc_pair_eco2,signoff shift,605.1,,5.9,56.37,12008,1835.5,,0
release-1.4,rfc_top_eco2,signoff func,16.9,,7.3,58.60,7727,1086.9,,0
release-1.4,rfc_top_eco2,signoff shift,298.2,,7.3,58.60,7727,1086.9,,0
lp-1,rfc_pair,cts,8.4,0.0,6.1,59.23,12110,1946.4,,
lp-1,rfc_pair,routed,28.4,0.0,5.9,59.59,12262,1960.6,0,0
lp-2,rfc_pair,cts,-126.3,-1234.1,6.2,55.86,11607,1815.5,,
lp-2,rfc_pair,routed,20.3,0.0,4.9,58.56,11890,1920.6,0,0
lp-3,rfc_pair,placed,-6.8,-6.8,-7.0,53.23,10755,1713.3,,
lp-3,rfc_pair,routed,25.5,0.0,6.4,56.87,12047,1854.8,0,0
lp-4,rfc_pair,cts,24.6,0.0,6.4,55.44,11372,1799.4,,
lp-4,rfc_pair,routed,28.3,0.0,5.7,55.77,11525,1812.2,0,0
lp-4,rfc_top,placed,2.6,0.0,-2.1,58.23,6876,967.6,,
lp-4,rfc_top,routed,10.4,0.0,7.8,58.60,7700,1085.8,0,0
lp-4,rfc_pair_lp,signoff func,39.2,,5.6,55.77,11525,1812.2,,0
lp-4,rfc_top_lp,signoff func,6.4,,9.3,58.60,7700,1085.8,,0
lp-5,rfc_pair,global_route,9.9,0.0,6.3,56.27,11693,1831.7,0,
release-1.6a,rfc_pair_lp,signoff func,39.2,,5.6,55.77,11525,1812.2,,0
release-1.6a,rfc_pair_lp,signoff shift,589.1,,5.6,55.77,11525,1812.2,,0
release-1.6a,rfc_top_lp,signoff func,15.4,,7.5,58.68,8031,1112.6,,0
release-1.6a,rfc_top_lp,signoff shift,273.6,,7.5,58.68,8031,1112.6,,0
release-1.6a,rfc_top,placed,-26.0,-26.0,-6.0,8.63,6928,973.0,,
release-1.6a,rfc_top,repaired,16.0,0.0,6.7,9.79,8011,1110.6,0,
release-1.6a,rfc_top,6_final,18.9,0.0,7.6,9.81,8031,1112.6,0,0
release-1.6,rfc_top,placed,-26.0,-26.0,-6.0,8.63,6928,973.0,,
release-1.6,rfc_top,repaired,16.0,0.0,6.7,9.79,8011,1110.6,0,
release-1.6,rfc_top,6_final,18.9,0.0,7.6,9.81,8031,1112.6,0,0
release-1.6,rfc_pair_lp,signoff func,39.2,,5.6,55.77,11525,1812.2,,0
release-1.6,rfc_pair_lp,signoff shift,589.1,,5.6,55.77,11525,1812.2,,0
release-1.6,rfc_top_lp,signoff func,15.4,,7.5,58.68,8031,1112.6,,0
release-1.6,rfc_top_lp,signoff shift,273.6,,7.5,58.68,8031,1112.6,,0
