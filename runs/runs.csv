run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2
first-place,2026-12-22,acd9be0,6_detail_place wide,-58.6,-175.2,33.2,,,109498,13932.2
first-place,2026-12-22,acd9be0,6_detail_place narrow,386.9,0.0,33.2,,,109498,13932.2
first-place,2026-12-22,acd9be0,6_detail_place shift,1011.9,0.0,33.2,,,109498,13932.2
gpl-signed-off,2026-12-22,b3abf04,5_global_place wide,58.5,0.0,1.7,,,76152,9944.0
gpl-signed-off,2026-12-22,b3abf04,5_global_place narrow,403.3,0.0,1.7,,,76152,9944.0
gpl-signed-off,2026-12-22,b3abf04,5_global_place shift,1016.7,0.0,1.7,,,76152,9944.0
gpl-signed-off,2026-12-22,b3abf04,6_detail_place wide,-78.8,-307.0,30.6,,,76544,10019.1
gpl-signed-off,2026-12-22,b3abf04,6_detail_place narrow,406.3,0.0,30.6,,,76544,10019.1
gpl-signed-off,2026-12-22,b3abf04,6_detail_place shift,1014.6,0.0,30.6,,,76544,10019.1
repair-before-legal,2026-12-22,b3abf04,6_detail_place wide,-78.8,-307.0,30.6,,,76544,10019.1
repair-before-legal,2026-12-22,b3abf04,6_detail_place narrow,406.3,0.0,30.6,,,76544,10019.1
repair-before-legal,2026-12-22,b3abf04,6_detail_place shift,1014.6,0.0,30.6,,,76544,10019.1
placement-repair,2026-12-22,b3abf04,6_detail_place wide,2.8,0.0,30.6,,,76566,10021.4
placement-repair,2026-12-22,b3abf04,6_detail_place narrow,406.3,0.0,30.6,,,76566,10021.4
placement-repair,2026-12-22,b3abf04,6_detail_place shift,1014.6,0.0,30.6,,,76566,10021.4
channel-blockages,2026-12-22,b3abf04,5_global_place wide,58.6,0.0,-3.4,,,76033,9936.6
channel-blockages,2026-12-22,b3abf04,5_global_place narrow,415.7,0.0,-3.4,,,76033,9936.6
channel-blockages,2026-12-22,b3abf04,5_global_place shift,1016.6,0.0,-3.4,,,76033,9936.6
channel-blockages,2026-12-22,b3abf04,6_detail_place wide,60.8,0.0,24.1,,,76429,10012.2
channel-blockages,2026-12-22,b3abf04,6_detail_place narrow,396.2,0.0,24.1,,,76429,10012.2
channel-blockages,2026-12-22,b3abf04,6_detail_place shift,1014.3,0.0,24.1,,,76429,10012.2
cts-tree,2026-12-22,b3abf04,7_cts_tree wide,-23.4,-41.0,-23.1,,,76873,10118.9
cts-repair,2026-12-22,b3abf04,7_cts_wide wide,4.1,0.0,8.5,,,78035,10203.7
cts-repair,2026-12-22,b3abf04,7_cts_narrow narrow,400.0,0.0,10.0,,,78057,10205.3
cts-repair,2026-12-22,b3abf04,7_cts shift,1020.3,0.0,10.0,,,78057,10205.3
cts-repair,2026-12-22,acd9be0,7_cts_wide wide (109498-cell placement),16.5,0.0,6.5,,,111097,14136.5
route-first,2026-12-22,b3abf04,8_global_route wide,-12.4,-30.9,5.6,0,,78170,10214.6
route-first,2026-12-22,b3abf04,8_route wide,,,,0,3,78170,10214.6
route-first,2026-12-22,b3abf04,final wide SS/FF,-10.6,-10.6,0.3,0,3,78170,10214.6
route-first,2026-12-22,b3abf04,final narrow SS/FF,400.4,0.0,0.3,0,3,78170,10214.6
route-first,2026-12-22,b3abf04,final shift SS/FF,1015.3,0.0,0.3,0,3,78170,10214.6
route-second,2026-12-22,38f8ac0,7_cts wide,30.4,0.0,10.0,,,77701,10180.2
route-second,2026-12-22,38f8ac0,8_global_route wide,0.8,0.0,-3.4,0,,78725,10258.2
route-second,2026-12-22,38f8ac0,final wide SS/FF,1.4,0.0,-4.3,0,3,78725,10258.2
route-second,2026-12-22,38f8ac0,final narrow SS/FF,401.3,0.0,-4.3,0,3,78725,10258.2
route-second,2026-12-22,38f8ac0,final shift SS/FF,1016.2,0.0,-4.3,0,3,78725,10258.2
route-third,2026-12-23,8abc936,7_cts wide,27.8,0.0,9.3,,,77703,10180.5
route-third,2026-12-23,8abc936,8_global_route wide,-3.4,-8.1,8.2,0,,78679,10252.5
route-third,2026-12-23,8abc936,final wide SS/FF,-3.6,-17.6,4.0,0,3,78679,10252.5
route-third,2026-12-23,8abc936,final narrow SS/FF,405.7,0.0,4.0,0,3,78679,10252.5
route-third,2026-12-23,8abc936,final shift SS/FF,1007.0,0.0,4.0,0,3,78679,10252.5
route-fourth,2026-12-23,1932f4b,5_global_place wide,78.9,0.0,,,,,
route-fourth,2026-12-23,1932f4b,6_detail_place wide,3.5,0.0,30.5,,,,
route-fourth,2026-12-23,1932f4b,7_cts wide SS/FF,24.1,0.0,8.0,,,77174,
route-fourth,2026-12-23,1932f4b,8_global_route wide SS/FF,7.6,0.0,9.4,0,,78208,
route-fourth,2026-12-23,1932f4b,8_route wide,,,,0,0,79203,
route-fourth,2026-12-23,1932f4b,8_eco wide SS/FF (before repair),19.2,0.0,-5.3,0,0,79203,
route-fourth,2026-12-23,1932f4b,final wide SS/FF,19.7,0.0,2.1,0,0,79252,10292.5
route-fourth,2026-12-23,1932f4b,final narrow SS/FF,369.9,0.0,2.1,0,0,79252,10292.5
route-fourth,2026-12-23,1932f4b,final shift SS/FF,1017.3,0.0,2.1,0,0,79252,10292.5
route-fourth-eco2,2026-12-23,ca5c139,final wide SS/FF,19.9,0.0,2.1,0,0,79255,10293.5
route-fourth-eco2,2026-12-23,ca5c139,final narrow SS/FF,369.9,0.0,2.1,0,0,79255,10293.5
route-fourth-eco2,2026-12-23,ca5c139,final shift SS/FF,1017.3,0.0,2.1,0,0,79255,10293.5
route-fifth,2026-12-23,a7f54c1,5_global_place wide,78.9,0.0,,,,,
route-fifth,2026-12-23,a7f54c1,6_detail_place wide,3.5,0.0,30.5,,,,
route-fifth,2026-12-23,a7f54c1,7_cts wide SS/FF,24.1,0.0,8.0,,,78233,10216.7
route-fifth,2026-12-23,a7f54c1,8_global_route wide SS/FF,7.6,0.0,9.4,0,,79223,10290.0
route-fifth,2026-12-23,a7f54c1,8_eco wide SS/FF (before repair),22.8,0.0,-3.2,0,0,79223,10290.0
route-fifth,2026-12-23,a7f54c1,final wide SS/FF,20.3,0.0,2.6,0,0,79262,10298.7
route-fifth,2026-12-23,a7f54c1,final narrow SS/FF,372.8,0.0,2.6,0,0,79262,10298.7
route-fifth,2026-12-23,a7f54c1,final shift SS/FF,1018.5,0.0,2.6,0,0,79262,10298.7
route-sixth,2026-12-23,bde5ffb,8_eco wide SS/FF (before repair),22.8,0.0,-3.2,0,0,79223,10290.0
route-sixth,2026-12-23,bde5ffb,final wide SS/FF,20.3,0.0,8.1,0,0,79267,10299.0
route-sixth,2026-12-23,bde5ffb,final narrow SS/FF,372.8,0.0,8.1,0,0,79267,10299.0
route-sixth,2026-12-23,bde5ffb,final shift SS/FF,1018.5,0.0,8.1,0,0,79267,10299.0
route-seventh,2026-12-23,2008cde,6_detail_place wide,77.5,0.0,22.5,,,76962,10049.1
route-seventh,2026-12-23,2008cde,final wide SS/FF,27.3,0.0,8.9,0,0,79235,10295.4
route-seventh,2026-12-23,2008cde,final narrow SS/FF,373.7,0.0,8.9,0,0,79235,10295.4
route-seventh,2026-12-23,2008cde,final shift SS/FF,1018.8,0.0,8.9,0,0,79235,10295.4
release-1.0,2026-12-23,acbe820,final wide SS/FF,27.3,0.0,8.9,0,0,79235,10295.4
eco-scale,2026-12-24,8b6933f,scale 3_place wide SS extrinsic paths,223.9,0.0,,,,,
eco-scale,2026-12-24,8b6933f,scale final wide SS/FF,26.9,0.0,9.5,0,0,79686,10344.6
eco-scale,2026-12-24,8b6933f,scale final narrow SS/FF,363.0,0.0,9.5,0,0,79686,10344.6
eco-scale,2026-12-24,8b6933f,scale final shift SS/FF,1018.8,0.0,9.5,0,0,79686,10344.6
eco-scale-fresh,2026-12-24,b0827b0,scale final wide SS/FF,26.9,0.0,9.5,0,0,79686,10344.6
eco-scale-fresh,2026-12-24,b0827b0,scale final narrow SS/FF,363.0,0.0,9.5,0,0,79686,10344.6
eco-scale-fresh,2026-12-24,b0827b0,scale final shift SS/FF,1018.8,0.0,9.5,0,0,79686,10344.6
held-clock-1,2026-12-24,0a167f7,scale-reroute stopped (held route),,,,,142582,,
held-clock-2,2026-12-24,f4ce612,scale-route failed DRT-1231 (held route),,,,,2186,,
fixed-clock-1,2026-12-24,34c89c0,scale final wide SS/FF,27.3,0.0,10.1,0,0,79685,10344.5
fixed-clock-1,2026-12-24,34c89c0,scale final narrow SS/FF,363.0,0.0,10.1,0,0,79685,10344.5
fixed-clock-1,2026-12-24,34c89c0,scale final shift SS/FF,1018.8,0.0,10.1,0,0,79685,10344.5
eco-scale-fixed,2026-12-24,726ee76,scale final wide SS/FF,27.3,0.0,10.1,0,0,79685,10344.5
eco-scale-fixed,2026-12-24,726ee76,scale final narrow SS/FF,363.0,0.0,10.1,0,0,79685,10344.5
eco-scale-fixed,2026-12-24,726ee76,scale final shift SS/FF,1018.8,0.0,10.1,0,0,79685,10344.5
route-eighth,2026-12-25,a3901b9,6_detail_place wide,24.2,,30.9,,,,
route-eighth,2026-12-25,a3901b9,8_global_route wide SS/FF,8.7,0.0,6.1,0,,,
route-eighth,2026-12-25,854ba6e,8_eco wide SS/FF,-24.7,-35.0,8.2,0,0,,
route-eighth,2026-12-25,c672aeb,final wide SS/FF,32.2,0.0,8.4,0,0,79936,10349.8
route-eighth,2026-12-25,c672aeb,final narrow SS/FF,376.2,0.0,8.4,0,0,79936,10349.8
route-eighth,2026-12-25,c672aeb,final shift SS/FF,1020.9,0.0,8.4,0,0,79936,10349.8
route-ninth,2026-12-25,4532feb,6_detail_place wide,1.9,,30.7,,,,
route-ninth,2026-12-25,4532feb,8_global_route wide SS/FF,-5.0,-5.9,8.5,0,,,
route-ninth,2026-12-25,4532feb,8_eco wide SS/FF,11.3,0.0,8.6,0,0,,
route-ninth,2026-12-25,4532feb,final wide SS/FF,11.1,0.0,8.6,0,0,80143,10393.3
route-ninth,2026-12-25,4532feb,final narrow SS/FF,375.2,0.0,8.6,0,0,80143,10393.3
route-ninth,2026-12-25,4532feb,final shift SS/FF,1022.5,0.0,8.6,0,0,80143,10393.3
