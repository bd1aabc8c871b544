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
datca_cim_eco,bench_estimate_cycles,25618
datca_cim_eco,bench_release_cycles,28183
datca_cim_eco,bench_release_gap_cycles,0
datca_cim_eco,bench_unity_latency_cycles,15
datca_cim_eco,cell_area_um2,14471.4
datca_cim_eco,core_area_um2,73164.1
datca_cim_eco,die_area_um2,76150.1
datca_cim_eco,excepted_endpoints,8
datca_cim_eco,exceptions,6
datca_cim_eco,hold_slack_ns,0.003961
datca_cim_eco,max_delays_ns,0.6779
datca_cim_eco,outline_aspect,1.6
datca_cim_eco,period_ns,0.6779
datca_cim_eco,power_mw,225.089
datca_cim_eco,setup_slack_ns,0.021096
datca_cim_eco,synth_cells,77185
datca_cim_eco,timed_endpoints,86128
datca_cim_eco,wire_length_um,797965
datca_cim_metal,bench_estimate_cycles,25618
datca_cim_metal,bench_release_cycles,28183
datca_cim_metal,bench_release_gap_cycles,0
datca_cim_metal,bench_unity_latency_cycles,15
datca_cim_metal,cell_area_um2,14694.5
datca_cim_metal,core_area_um2,73164.1
datca_cim_metal,die_area_um2,76150.1
datca_cim_metal,excepted_endpoints,8
datca_cim_metal,exceptions,6
datca_cim_metal,hold_slack_ns,0.003968
datca_cim_metal,max_delays_ns,0.6779
datca_cim_metal,outline_aspect,1.6
datca_cim_metal,period_ns,0.6779
datca_cim_metal,power_mw,225.094
datca_cim_metal,setup_slack_ns,0.020956
datca_cim_metal,synth_cells,77199
datca_cim_metal,timed_endpoints,86128
datca_cim_metal,wire_length_um,800940
datca_cim_spare,bench_estimate_cycles,25618
datca_cim_spare,bench_release_cycles,28183
datca_cim_spare,bench_release_gap_cycles,0
datca_cim_spare,bench_unity_latency_cycles,15
datca_cim_spare,cell_area_um2,14694.5
datca_cim_spare,core_area_um2,73164.1
datca_cim_spare,die_area_um2,76150.1
datca_cim_spare,excepted_endpoints,8
datca_cim_spare,exceptions,6
datca_cim_spare,hold_slack_ns,0.003961
datca_cim_spare,max_delays_ns,0.6779
datca_cim_spare,outline_aspect,1.6
datca_cim_spare,period_ns,0.6779
datca_cim_spare,power_mw,225.093
datca_cim_spare,setup_slack_ns,0.021096
datca_cim_spare,synth_cells,77185
datca_cim_spare,timed_endpoints,86128
datca_cim_spare,wire_length_um,799089
