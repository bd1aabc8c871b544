name,figure,value
datca_cim,bench_estimate_cycles,25618
datca_cim,bench_release_cycles,28183
datca_cim,bench_release_gap_cycles,0
datca_cim,bench_unity_latency_cycles,15
datca_cim,cell_area_um2,14442.9
datca_cim,core_area_um2,73164.1
datca_cim,die_area_um2,76150.1
datca_cim,excepted_endpoints,8
datca_cim,exceptions,6
datca_cim,hold_slack_ns,0.004003
datca_cim,max_delays_ns,0.6779
datca_cim,outline_aspect,1.6
datca_cim,period_ns,0.6779
datca_cim,power_mw,225.08
datca_cim,setup_slack_ns,0.02736
datca_cim,synth_cells,76959
datca_cim,timed_endpoints,85994
datca_cim,wire_length_um,790462
