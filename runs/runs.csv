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
