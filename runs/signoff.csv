name,figure,value
tinikling_otg,assoc_margin_cycles,511
tinikling_otg,assoc_track_margin_cycles,2
tinikling_otg,bench_assoc_cycles,17665
tinikling_otg,bench_assoc_track_cycles,140
tinikling_otg,bench_lanes,2
tinikling_otg,bench_mbist_cycles,7693
tinikling_otg,bench_vector_latency_cycles,19639
tinikling_otg,cell_area_um2,18955.7
tinikling_otg,core_area_um2,59234.5
tinikling_otg,die_area_um2,61399.3
tinikling_otg,excepted_endpoints,3990
tinikling_otg,exceptions,18
tinikling_otg,hold_slack_ns,0.001615
tinikling_otg,max_delays_ns,2.241
tinikling_otg,multicycles,7
tinikling_otg,period_ns,0.741
tinikling_otg,power_mw,241.921
tinikling_otg,setup_slack_ns,0.012215
tinikling_otg,synth_cells,104326
tinikling_otg,timed_endpoints,169179
tinikling_otg,wire_length_um,860441
