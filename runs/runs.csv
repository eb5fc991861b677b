run,level,stage,rtl,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,cells,cells_without_buffers,record
p1,tone_partition,synthesis,draft,,,,,,,,33912,27230,partition_first_synthesis.rst
p2,tone_partition,placement,draft,0.37,0.00,-0.15,,,465350,48.4,32682,27230,scan_inputs.rst
p3,tone_partition,placement,draft,-0.46,-0.77,-0.13,,,444593,46.2,30826,25178,scan_inputs.rst
t1,symbol_aligner,synthesis,draft,,,,,,,,7823,7144,
t2,symbol_aligner,floorplan,draft,,,,,,,,,,top_floorplan.rst
t3,symbol_aligner,placement,draft,-13.75,-2789.41,-14.28,,,159025,20.4,10121,7560,partition_views.rst
p4,tone_partition,synthesis,complete,,,,,,,,33496,26480,partition_first_synthesis.rst
p5,tone_partition,placement,complete,-0.35,-3.07,-0.14,,,468431,48.7,32225,26480,partition_setup_repair.rst
p6,tone_partition,clock tree for views,complete,,,,,,,,,,partition_views.rst
t4,symbol_aligner,placement,complete,0.21,0.00,-0.72,,,159357,20.5,10139,7560,partition_views.rst
p7,tone_partition,placement,complete,0.08,0.00,-0.13,,,464806,48.3,31708,26188,partition_setup_repair.rst
p8,tone_partition,global route check,complete,-1.04,-36.7,,0,,,,,,partition_global_route.rst
p9,tone_partition,synthesis,complete,,,,,,,,33165,26188,partition_first_synthesis.rst
p10,tone_partition,placement,complete,0.08,0.00,-0.13,,,464806,48.3,31708,26188,
t5,symbol_aligner,synthesis,complete,,,,,,,,8296,7560,
t6,symbol_aligner,placement,complete,0.41,0.00,-0.69,,,159303,20.5,10130,7560,
p11,tone_partition,clock tree,complete,-0.02,-0.02,0.05,,,502141,52.2,,,partition_route.rst
p12,tone_partition,global route stopped,complete,0.004,0.00,0.051,0,,,,,,partition_route.rst
p13,tone_partition,clock tree,complete,-0.02,-0.02,0.05,,,506415,52.6,33318,26436,partition_route.rst
p14,tone_partition,global route,complete,0.005,0.00,0.052,0,,,,,,partition_route.rst
p15,tone_partition,detailed route,complete,,,,0,0,,,,,partition_route.rst
p16,tone_partition,final,complete,0.20,0.00,-0.00,0,0,507161,52.7,33402,26510,partition_route.rst
p17,tone_partition,clock tree,complete,-0.22,-0.34,0.10,,,507116,52.7,,,partition_route.rst
p18,tone_partition,global route,complete,-0.052,-0.1,0.106,0,,,,,,partition_route.rst
p19,tone_partition,detailed route,complete,,,,0,0,,,,,partition_route.rst
p20,tone_partition,final,complete,0.03,0.00,0.03,0,0,508467,52.8,33479,26548,partition_route.rst
p21,tone_partition,clock tree,complete,-0.22,-0.34,0.10,,,507116,52.7,,,partition_route.rst
p22,tone_partition,global route,complete,-0.052,-0.1,0.106,0,,,,,,partition_route.rst
p23,tone_partition,detailed route,complete,,,,0,0,,,,,partition_route.rst
p24,tone_partition,final,complete,0.03,0.00,0.03,0,0,508575,52.9,33488,26547,partition_route.rst
p25,tone_partition,clock tree,complete,-0.02,-0.02,0.10,,,506824,52.7,,,partition_route.rst
p26,tone_partition,global route,complete,0.000,0.00,0.102,0,,,,,,partition_route.rst
p27,tone_partition,detailed route,complete,,,,0,0,,,,,partition_route.rst
p28,tone_partition,final,complete,0.25,0.00,0.02,0,0,507939,52.8,33449,26544,partition_route.rst
p29,tone_partition,sign-off,complete,0.029,0.00,0.021,0,0,508190,52.8,33469,26188,partition_signoff.rst
p30,tone_partition,sign-off,complete,-0.324,-2.73,0.043,0,0,508555,52.9,,,partition_scan_offsets.rst
p31,tone_partition,sign-off,complete,-0.105,-0.11,0.045,0,0,508430,52.9,,,partition_scan_offsets.rst
p32,tone_partition,sign-off,complete,-0.066,-0.15,0.045,0,0,,,,,partition_scan_offsets.rst
t7,symbol_aligner,clock tree,complete,-0.05,-0.07,0.10,,,181001,,,,top_clock_route.rst
t8,symbol_aligner,global route,complete,,,,8324,,,,,,top_clock_route.rst
t9,symbol_aligner,global route,complete,-1.18,-15.5,-0.98,0,,,,,,top_clock_route.rst
t10,symbol_aligner,sign-off,complete,0.442,0.00,0.100,0,0,182960,,,,top_clock_route.rst
p33,tone_partition,sign-off,complete,0.090,0.00,0.047,0,0,508600,52.8,,,partition_scan_offsets.rst
p34,tone_partition,sign-off,complete,,,,0,0,,,,,partition_scan_offsets.rst
p35,tone_partition,sign-off,complete,0.089,0.00,0.047,0,0,508610,52.8,,,partition_scan_offsets.rst
p36,tone_partition,sign-off,complete,0.089,0.00,0.047,0,0,508620,52.8,,,partition_scan_offsets.rst
t11,symbol_aligner,sign-off,complete,,,,0,0,,,,,top_clock_route.rst
t12,symbol_aligner,sign-off,complete,,,,0,0,,,,,top_clock_route.rst
t13,symbol_aligner,detailed route,complete,,,,0,0,,,,,top_clock_route.rst
t14,symbol_aligner,sign-off stopped,complete,,,,0,0,183240,,,,top_clock_route.rst
t15,symbol_aligner,sign-off,complete,0.265,0.00,0.083,0,0,183240,,,,top_clock_route.rst
t16,symbol_aligner,sign-off stopped,complete,,,,0,,,,,,scan_order_enable.rst
p37,tone_partition,sign-off,complete,-0.382,-1.36,0.050,0,0,508983,,,,scan_order_enable.rst
p38,tone_partition,sign-off,complete,0.051,0.00,0.057,0,0,509224,,,,scan_order_enable.rst
t17,symbol_aligner,sign-off,complete,0.092,0.00,0.099,0,0,185907,,,,scan_order_enable.rst
p39,tone_partition,sign-off,complete,0.051,0.00,0.057,0,0,509240,,,,scan_order_enable.rst
t18,symbol_aligner,sign-off,complete,-0.027,-0.03,0.086,0,0,185920,,,,scan_order_enable.rst
p40,tone_partition,sign-off,complete,0.051,0.00,0.057,0,0,509257,52.9,,,release_1_0.rst
t19,symbol_aligner,sign-off,complete,0.286,0.00,0.103,0,0,185927,,,,release_1_0.rst
e1,tone_partition,ECO route,eco 1,,,,,,,,,,eco_1_short_gap.rst
e2,tone_partition,ECO route,eco 1,,,,,0,,,,,eco_1_short_gap.rst
e3,tone_partition,ECO route,eco 1,,,,,,,,,,eco_1_short_gap.rst
e4,tone_partition,ECO route stopped,eco 1,,,,,76,,,,,eco_1_short_gap.rst
e5,tone_partition,sign-off,eco 1,0.050,0.00,0.058,0,0,509625,,,,eco_1_short_gap.rst
te1,symbol_aligner,sign-off,eco 1,0.238,0.00,0.103,0,0,185927,,,,eco_1_short_gap.rst
e6,tone_partition,sign-off,eco 1,0.051,0.00,0.058,0,0,509275,,,,eco_1_short_gap.rst
te2,symbol_aligner,sign-off,eco 1,0.286,0.00,0.103,0,0,185927,,,,eco_1_short_gap.rst
e7,tone_partition,sign-off,eco 1,0.051,0.00,0.058,0,0,509275,52.9,,,eco_1_short_gap.rst
te3,symbol_aligner,sign-off,eco 1,0.286,0.00,0.103,0,0,185927,,,,eco_1_short_gap.rst
s4,tone_partition,sign-off,eco 1,0.051,0.00,0.059,0,0,514747,53.5,,,release_1_2_spares.rst
s5,tone_partition,sign-off,eco 1,0.051,0.00,0.059,0,30513,514747,53.5,,,release_1_2_spares.rst
s6,tone_partition,sign-off,eco 1,0.051,0.00,0.059,0,0,514747,53.5,,,release_1_2_spares.rst
ts6,symbol_aligner,sign-off,eco 1,0.289,0.00,0.103,0,0,188634,,,,release_1_2_spares.rst
m4,tone_partition,sign-off,release 1.3,-0.053,-0.053,,0,,514747,53.5,,,release_1_3_metal.rst
m5,tone_partition,sign-off,release 1.3,0.051,0.00,0.059,0,0,514747,53.5,,,release_1_3_metal.rst
cm,tone_partition,sign-off,release 1.3,0.051,0.00,0.059,0,0,514747,53.5,,,release_1_3_metal.rst
ctm,symbol_aligner,sign-off,release 1.3,0.289,0.00,0.103,0,0,188634,,,,release_1_3_metal.rst
q1,tone_partition,clock tree,release 1.0,-0.22,,0.10,,,485310,,,,release_2_0_power.rst
q2,tone_partition,clock tree,release 1.0,-0.22,,0.10,,,482692,,,,release_2_0_power.rst
q3,tone_partition,placement,release 2.0,,,,,,492405,51.2,32225,,release_2_0_power.rst
r1,tone_partition,sign-off,release 2.0 first patch,0.022,0.00,0.070,0,0,523948,,32488,,release_2_0_power.rst
r2,tone_partition,sign-off,release 2.0,0.056,0.00,-0.017,0,0,513435,53.3,31565,,release_2_0_power.rst
r3,tone_partition,detailed route stopped,release 2.0,,,,,,,,,,release_2_0_power.rst
r4,tone_partition,sign-off,release 2.0,0.013,0.00,-0.102,0,0,513435,53.3,31565,,release_2_0_power.rst
tr4,symbol_aligner,sign-off,release 2.0,0.061,0.00,0.103,0,0,,,,,release_2_0_power.rst
r5,tone_partition,final (checks only),release 2.0 without the reset fix,,,,,,,,,,release_2_0_power.rst
r6,tone_partition,sign-off,release 2.0,-0.065,-0.10,0.055,0,0,516906,,33449,,release_2_0_power.rst
c20,tone_partition,sign-off (clean run of f76ec16),release 2.0,0.040,0.00,0.058,0,0,517342,53.7,33477,,release_2_0_power.rst
tc20,symbol_aligner,sign-off (clean run of f76ec16),release 2.0,0.426,0.00,0.103,0,0,188634,,,,release_2_0_power.rst
b1,symbol_aligner,functional ECO (four partition writes),release 2.1 draft,,,,0,0,,,,,release_2_1_broadcast.rst
b2,symbol_aligner,functional ECO and sign-off (gates on shared nets),release 2.1 draft,,,,0,0,,,,,release_2_1_broadcast.rst
b3,symbol_aligner,functional ECO (gates on shared nets; 1024 words),release 2.1 draft,,,,0,0,,,,,release_2_1_broadcast.rst
b4,symbol_aligner,functional ECO (cone copies; crashed),release 2.1,,,,,,,,,,release_2_1_broadcast.rst
b5,symbol_aligner,functional ECO and sign-off (cone copies),release 2.1,-0.192,-0.32,0.107,0,0,,,,,release_2_1_broadcast.rst
b6,symbol_aligner,functional ECO with sizing and sign-off,release 2.1,0.070,0.00,0.101,0,0,189365,,,,release_2_1_broadcast.rst
tc21,symbol_aligner,sign-off (clean run of 02f4c70),release 2.1,0.070,0.00,0.101,0,0,189365,,,,release_2_1_broadcast.rst
ant1,symbol_aligner,antenna repair and sign-off (on the clean build of 02f4c70),release 2.1,0.070,0.00,0.101,0,0,189371,,,,antenna_strict.rst
tc22,symbol_aligner,sign-off (clean run of ee4803c),release 2.1,0.070,0.00,0.101,0,0,189371,,,,antenna_strict.rst
ant2,tone_partition,antenna stage with splice and sign-off (make signoff of 12b244b),release 1.0,0.051,0.00,0.057,0,0,509270,,,,antenna_strict.rst
ant3,symbol_aligner,sign-off of release 2.2 against release 2.1's ECO database (on the build of ant2),release 2.1,0.070,0.00,0.101,0,0,189370,,,,antenna_strict.rst
tm1,symbol_aligner,TopMetal2 check of every top (make topmetal2-tops of 041c891 on df44cc1's tops),releases 1.0 to 2.2,,,,,1,,,,,topmetal2_spacing.rst
tm2,symbol_aligner,sign-off and TopMetal2 check of every top (clean run of 0b670a5),release 2.1,0.070,0.00,0.101,0,0,189371,,,,topmetal2_spacing.rst
