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
