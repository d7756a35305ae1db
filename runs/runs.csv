run,level,stage,date,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cells,util_pct,area_um2,record
port_cts_1,swt_port,cts,2026-12-20,-0.0058,-0.0058,0.0140,,,52186,54.3,12061,runs/port_cts_1.rst
port_ir_1,swt_port,place,2026-12-20,,,,,,,,,runs/port_ir_1.rst
port_place_1,swt_port,place,2026-12-20,0.0000,0.0000,,0,,33146,48.1,10300,runs/port_place_1.rst
port_place_2,swt_port,place,2026-12-20,0.0000,0.0000,,0,,33117,48.1,10298,runs/port_place_2.rst
port_cts_2,swt_port,cts,2026-12-20,0.0000,0.0000,0.0150,,,47617,53.5,11451,runs/port_cts_2.rst
port_route_1,swt_port,grt,2026-12-20,,,,9,,,,,runs/port_route_1.rst
tile_place_0,swt_tile,place,2026-12-20,-0.5013,-250.0653,,6022,,63068,70.4,150367,runs/tile_place_0.rst
port_route_2,swt_port,grt,2026-12-20,-0.0036,-0.0046,-0.0593,0,,48979,54.0,11555,runs/port_route_2.rst
tile_place_1,swt_tile,place,2026-12-20,-0.5529,-345.4922,,1217,,62764,70.0,145364,runs/tile_place_1.rst
tile_place_2,swt_tile,place,2026-12-20,-0.5666,-235.2001,,524,,51843,67.6,144380,runs/tile_place_2.rst
tile_place_3,swt_tile,place,2026-12-20,-0.4841,-124.0522,,1060,,51839,67.6,144391,runs/tile_place_3.rst
tile_place_4,swt_tile,place,2026-12-20,-0.4827,-149.0260,,0,,51705,67.6,144351,runs/tile_place_4.rst
port_route_3,swt_port,place,2026-12-20,-0.0389,-0.0389,,0,,33047,48.0,10289,runs/port_route_3.rst
port_route_3,swt_port,cts,2026-12-20,0.0002,0.0000,0.0150,,,,,,runs/port_route_3.rst
port_route_3,swt_port,grt,2026-12-20,-0.0020,-0.0030,0.0140,0,,49270,54.0,11573,runs/port_route_3.rst
port_route_4,swt_port,place,2026-12-20,-0.0389,-0.0389,,0,,33047,48.0,10289,runs/port_route_4.rst
port_route_4,swt_port,cts,2026-12-20,0.0002,0.0000,0.0150,,,,,,runs/port_route_4.rst
port_route_4,swt_port,grt,2026-12-20,0.0002,0.0000,0.0150,0,,,,,runs/port_route_4.rst
port_route_4,swt_port,drt,2026-12-20,,,,,20198,,,,runs/port_route_4.rst
tile_cts_1,swt_tile,place,2026-12-20,-0.3760,-123.4618,,1179,,52816,67.0,142745,runs/tile_cts_1.rst
tile_cts_1,swt_tile,place,2026-12-20,-0.2866,-95.4582,,,,,,,runs/tile_cts_1.rst
tile_cts_1,swt_tile,cts,2026-12-20,,,-0.0660,,,,,,runs/tile_cts_1.rst
port_route_4,swt_port,drt,2026-12-20,,,,,3905,,,,runs/port_route_4.rst
tile_cts_2,swt_tile,grt,2026-12-20,-0.9911,-290.5174,0.0128,0,,61352,,,runs/tile_cts_2.rst
tile_place_5,swt_tile,place,2026-12-20,-0.1592,-28.8654,,1140,,55255,,,runs/tile_place_5.rst
port_route_5,swt_port,grt,2026-12-20,0.0049,,0.0100,0,,42528,53.0,11358,runs/port_route_5.rst
port_route_5,swt_port,drt,2026-12-20,,,,,3448,,,,runs/port_route_5.rst
tile_cts_3,swt_tile,cts,2026-12-20,-0.3919,-105.9180,-0.0594,,,,,,runs/tile_cts_3.rst
port_route_5,swt_port,finish,2026-12-21,-0.0435,-0.0961,-0.0043,0,0,,,,runs/port_route_5.rst
port_signoff_1,swt_port,signoff,2026-12-21,-0.0435,-0.0961,-0.0031,0,0,,,22698,runs/port_signoff_1.rst
tile_place_6,swt_tile,place,2026-12-21,-0.2426,-36.1627,,1629,,55332,,,runs/tile_place_6.rst
tile_cts_4,swt_tile,cts,2026-12-21,-0.3419,-85.9191,-0.1092,,,,,,runs/tile_cts_4.rst
tile_cts_4,swt_tile,grt,2026-12-21,-0.2391,-58.5962,-0.2575,0,,,,,runs/tile_cts_4.rst
port_route_6,swt_port,grt,2026-12-21,-0.7140,-20.4843,-0.0710,0,,,54.0,11562,runs/port_route_6.rst
port_signoff_2,swt_port,signoff,2026-12-21,-0.0435,-0.0961,-0.0031,0,0,,,22698,runs/port_signoff_2.rst
port_route_7,swt_port,place,2026-12-21,-0.0097,-0.2085,,,,31646,47.0,10120,runs/port_route_7.rst
port_route_7,swt_port,grt,2026-12-21,0.0000,0.0000,0.0100,0,,40424,52.0,11142,runs/port_route_7.rst
tile_route_1,swt_tile,drt,2026-12-21,,,,,0,,,,runs/tile_route_1.rst
tile_eco_1,swt_tile,eco,2026-12-21,-0.3375,-165.1097,-0.0797,,,,,,runs/tile_eco_1.rst
tile_cts_5,swt_tile,place,2026-12-21,-0.2426,-26.6036,,1282,,56106,67.0,143397,runs/tile_cts_5.rst
tile_cts_5,swt_tile,cts,2026-12-21,-0.2392,-16.7698,0.0046,,,,,,runs/tile_cts_5.rst
tile_cts_5,swt_tile,grt,2026-12-21,-0.3638,-203.7403,-0.1027,0,,,,,runs/tile_cts_5.rst
port_route_7,swt_port,drt,2026-12-21,,,,,19056,,,,runs/port_route_7.rst
tile_cts_6,swt_tile,place,2026-12-21,-0.0872,-10.6112,,1968,,58122,,,runs/tile_cts_6.rst
tile_cts_6,swt_tile,cts,2026-12-21,-0.1855,-29.9915,0.0009,,,,,,runs/tile_cts_6.rst
tile_cts_7,swt_tile,place,2026-12-21,-0.1221,-24.2308,,1652,,,,,runs/tile_cts_7.rst
tile_cts_7,swt_tile,cts,2026-12-21,-0.1513,-32.9623,-0.0062,,,,,,runs/tile_cts_7.rst
tile_cts_7,swt_tile,grt,2026-12-21,-0.1991,-63.2645,-0.0443,0,,,,,runs/tile_cts_7.rst
port_route_8,swt_port,drt,2026-12-21,,,,,0,,,,runs/port_route_8.rst
port_route_8,swt_port,final,2026-12-21,-0.0102,-0.2836,,0,0,,52.0,11142,runs/port_route_8.rst
port_signoff_3,swt_port,signoff,2026-12-22,-0.0102,-0.2836,0.0076,0,0,,,22698,runs/port_signoff_3.rst
tile_route_2,swt_tile,drt,2026-12-22,,,,,0,,,,runs/tile_route_2.rst
port_route_9,swt_port,grt,2026-12-22,-0.0011,-0.0011,0.0100,0,,31420,,,runs/port_route_9.rst
tile_place_7,swt_tile,place,2026-12-22,-0.0958,-17.6349,,1151,,62737,,,runs/tile_place_7.rst
tile_signoff_1,swt_tile,signoff,2026-12-22,-0.2735,-86.6,-0.0479,0,,71629,69,215478,runs/tile_signoff_1.rst
tile_place_8,swt_tile,place,2026-12-22,-0.1034,-2.8245,,1320,,63502,,,runs/tile_place_8.rst
tile_cts_8,swt_tile,grt,2026-12-22,-0.1778,-14.183,-0.0578,0,,,,,runs/tile_cts_8.rst
tile_cts_9,swt_tile,cts,2026-12-22,-0.1507,-5.903,0.0109,,,,,,runs/tile_cts_9.rst
port_route_10,swt_port,drt,2026-12-22,,,,,0,,,,runs/port_route_10.rst
port_route_10,swt_port,final,2026-12-22,-0.0185,-0.0185,0.0063,0,0,,52.0,11153,runs/port_route_10.rst
port_route_11,swt_port,grt,2026-12-22,0.0029,0.0,,0,,,,,runs/port_route_11.rst
port_route_11,swt_port,drt,2026-12-22,,,,,0,,,,runs/port_route_11.rst
port_route_11,swt_port,final,2026-12-22,0.0,0.0,,0,0,,52.0,11052,runs/port_route_11.rst
port_signoff_4,swt_port,signoff,2026-12-22,0.0093,0.0,0.0073,0,0,,,22698,runs/port_signoff_4.rst
tile_cts_10,swt_tile,place,2026-12-22,-0.1067,-2.9463,,,,,,,runs/tile_cts_10.rst
tile_cts_10,swt_tile,cts,2026-12-22,-0.1198,-6.2914,0.0097,,,,,,runs/tile_cts_10.rst
tile_cts_10,swt_tile,grt,2026-12-22,-0.1342,-14.4299,-0.0105,0,,,,,runs/tile_cts_10.rst
port_eco_2,swt_port,eco,2026-12-23,,,,,3085,,,,runs/port_eco_2.rst
port_eco_3,swt_port,final,2026-12-23,0.0,0.0,,0,0,,52.0,11052,runs/port_eco_3.rst
port_signoff_5,swt_port,signoff,2026-12-23,0.0093,0.0,0.0073,0,0,,,22698,runs/port_eco_3.rst
tile_cts_11,swt_tile,place,2026-12-23,-0.0953,-2.7796,,,,,,,runs/tile_cts_11.rst
tile_cts_11,swt_tile,cts,2026-12-23,-0.1307,-7.5295,0.0124,,,,,,runs/tile_cts_11.rst
tile_cts_11,swt_tile,grt,2026-12-23,-0.1476,-15.38,-0.0174,0,,,,,runs/tile_cts_11.rst
tile_route_3,swt_tile,route,2026-12-23,,,,0,0,81284,69.4,11600,runs/tile_route_3.rst
tile_signoff_2,swt_tile,signoff,2026-12-23,-0.2062,-37.21,-0.0148,0,7998,81284,69.4,215477,runs/tile_route_3.rst
tile_eco_2,swt_tile,eco,2026-12-23,-0.2079,-31.01,-0.0158,,,81284,69.4,,runs/tile_route_3.rst
tile_eco_3,swt_tile,eco,2026-12-23,-0.2133,-28.64,0.0,,0,81284,,,runs/tile_route_3.rst
tile_signoff_3,swt_tile,signoff,2026-12-23,-0.2133,-28.64,0.0077,0,7998,83318,69.4,215477,runs/tile_eco_4.rst
tile_eco_4,swt_tile,eco,2026-12-23,-0.2127,-25.55,0.0107,,0,,,,runs/tile_eco_4.rst
tile_signoff_4,swt_tile,signoff,2026-12-23,-0.2127,-25.55,0.0107,0,7998,83588,69.4,215477,runs/tile_eco_5.rst
tile_eco_5,swt_tile,eco,2026-12-23,-0.1990,-21.95,0.0081,,0,,,,runs/tile_eco_5.rst
tile_signoff_5,swt_tile,signoff,2026-12-23,-0.1990,-21.95,0.0081,0,7998,83595,69.4,215477,runs/tile_eco_5.rst
port_route_12,swt_port,place,2026-12-24,0.0,0.0,,,,,,,runs/port_route_12.rst
port_route_12,swt_port,grt,2026-12-24,0.0029,0.0,,0,,,,,runs/port_route_12.rst
port_route_12,swt_port,drt,2026-12-24,,,,,0,,,,runs/port_route_12.rst
port_route_12,swt_port,final,2026-12-24,0.0177,0.0,,0,0,,,22698,runs/port_route_12.rst
port_signoff_6,swt_port,signoff,2026-12-24,0.0129,0.0,0.0023,0,0,,,22698,runs/port_route_12.rst
tile_place_9,swt_tile,place,2026-12-24,-0.0825,-4.0616,,1227,,,,,runs/tile_place_9.rst
tile_place_9,swt_tile,cts,2026-12-24,-0.0852,-5.5801,0.0109,,,,,,runs/tile_place_9.rst
tile_place_9,swt_tile,grt,2026-12-24,,,,0,,,,,runs/tile_place_9.rst
tile_route_4,swt_tile,route,2026-12-24,-0.2057,-55.75,-0.0366,0,0,81467,,,runs/tile_route_4.rst
tile_signoff_6,swt_tile,signoff,2026-12-24,-0.2057,-55.75,-0.0366,0,10103,81467,69.5,215477,runs/tile_route_4.rst
tile_eco_6,swt_tile,grt,2026-12-25,,,,0,,,,,runs/tile_eco_6.rst
port_signoff_7,swt_port,signoff,2026-12-25,0.0129,0.0,0.0023,0,0,,,22698,runs/rtl_mends_2.rst
tile_place_10,swt_tile,place,2026-12-25,-0.1471,-10.2471,,1818,,67237,,,runs/tile_route_5.rst
tile_route_5,swt_tile,cts,2026-12-25,-0.1388,-12.2914,0.0150,,,,,,runs/tile_route_5.rst
tile_route_5,swt_tile,grt,2026-12-25,-0.1879,-51.8040,-0.0301,0,,,,,runs/tile_route_5.rst
tile_route_5,swt_tile,route,2026-12-25,-0.2868,-80.96,-0.0474,0,0,83271,,,runs/tile_route_5.rst
tile_signoff_7,swt_tile,signoff,2026-12-25,-0.2868,-80.96,-0.0474,0,9340,83271,69.6,215477,runs/tile_route_5.rst
tile_eco_7,swt_tile,eco,2026-12-25,-0.1929,-25.44,-0.0217,,,,,,runs/tile_eco_7.rst
tile_eco_7,swt_tile,grt,2026-12-25,,,,0,,,,,runs/tile_eco_7.rst
tile_eco_7,swt_tile,drt,2026-12-25,,,,,1,,,,runs/tile_eco_7.rst
tile_eco_7,swt_tile,drt,2026-12-25,,,,,1,,,,runs/tile_eco_7.rst
tile_signoff_8,swt_tile,signoff,2026-12-25,-0.2868,-80.96,-0.0474,0,9340,83271,69.6,215477,runs/tile_route_5.rst
tile_eco_8,swt_tile,eco,2026-12-25,-0.1929,-25.44,-0.0217,,,,,,runs/tile_eco_8.rst
tile_eco_8,swt_tile,grt,2026-12-25,,,,0,,,,,runs/tile_eco_8.rst
port_route_13,swt_port,place,2026-12-26,0.0,0.0,,,,,,,runs/port_route_13.rst
port_route_13,swt_port,grt,2026-12-26,0.0029,0.0,,0,,,,,runs/port_route_13.rst
port_route_13,swt_port,drt,2026-12-26,,,,,0,,,,runs/port_route_13.rst
port_route_13,swt_port,final,2026-12-26,0.0177,0.0,,0,0,,,22698,runs/port_route_13.rst
