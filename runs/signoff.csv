name,figure,value
datca_cim,bench_estimate_cycles,25618
datca_cim,bench_release_cycles,28183
datca_cim,bench_release_gap_cycles,0
datca_cim,bench_unity_latency_cycles,15
datca_cim,cell_area_um2,14822.8
datca_cim,core_area_um2,73164.1
datca_cim,die_area_um2,76150.1
datca_cim,excepted_endpoints,8
datca_cim,exceptions,6
datca_cim,hold_slack_ns,0.003845
datca_cim,max_delays_ns,0.6779
datca_cim,outline_aspect,1.6
datca_cim,period_ns,0.6779
datca_cim,power_mw,225.938
datca_cim,setup_slack_ns,0.0566
datca_cim,synth_cells,77345
datca_cim,timed_endpoints,86176
datca_cim,wire_length_um,783906
datca_cim_compact,bench_estimate_cycles,25618
datca_cim_compact,bench_release_cycles,28183
datca_cim_compact,bench_release_gap_cycles,0
datca_cim_compact,bench_unity_latency_cycles,15
datca_cim_compact,cell_area_um2,15060.1
datca_cim_compact,core_area_um2,61817.3
datca_cim_compact,die_area_um2,64564.4
datca_cim_compact,excepted_endpoints,8
datca_cim_compact,exceptions,5
datca_cim_compact,hold_slack_ns,0.004596
datca_cim_compact,max_delays_ns,0.6779
datca_cim_compact,outline_aspect,1.6
datca_cim_compact,period_ns,0.6779
datca_cim_compact,power_mw,225.793
datca_cim_compact,setup_slack_ns,0.028132
datca_cim_compact,synth_cells,74004
datca_cim_compact,timed_endpoints,109398
datca_cim_compact,wire_length_um,776023
datca_cim_fast,bench_estimate_cycles,25618
datca_cim_fast,bench_release_cycles,28183
datca_cim_fast,bench_release_gap_cycles,0
datca_cim_fast,bench_unity_latency_cycles,15
datca_cim_fast,cell_area_um2,14822.8
datca_cim_fast,core_area_um2,73164.1
datca_cim_fast,die_area_um2,76150.1
datca_cim_fast,excepted_endpoints,8
datca_cim_fast,exceptions,6
datca_cim_fast,hold_slack_ns,0.003845
datca_cim_fast,max_delays_ns,1.3029
datca_cim_fast,outline_aspect,1.6
datca_cim_fast,period_ns,0.625
datca_cim_fast,power_mw,244.659
datca_cim_fast,setup_slack_ns,0.0037
datca_cim_fast,synth_cells,77345
datca_cim_fast,timed_endpoints,86176
datca_cim_fast,wire_length_um,783906
datca_cim_metal,bench_estimate_cycles,25618
datca_cim_metal,bench_release_cycles,28183
datca_cim_metal,bench_release_gap_cycles,0
datca_cim_metal,bench_unity_latency_cycles,15
datca_cim_metal,cell_area_um2,14822.8
datca_cim_metal,core_area_um2,73164.1
datca_cim_metal,die_area_um2,76150.1
datca_cim_metal,excepted_endpoints,8
datca_cim_metal,exceptions,6
datca_cim_metal,hold_slack_ns,0.003843
datca_cim_metal,max_delays_ns,0.6779
datca_cim_metal,outline_aspect,1.6
datca_cim_metal,period_ns,0.6779
datca_cim_metal,power_mw,225.938
datca_cim_metal,setup_slack_ns,0.055997
datca_cim_metal,synth_cells,77565
datca_cim_metal,timed_endpoints,86178
datca_cim_metal,wire_length_um,784389
datca_cim_metal_fast,bench_estimate_cycles,25618
datca_cim_metal_fast,bench_release_cycles,28183
datca_cim_metal_fast,bench_release_gap_cycles,0
datca_cim_metal_fast,bench_unity_latency_cycles,15
datca_cim_metal_fast,cell_area_um2,14822.8
datca_cim_metal_fast,core_area_um2,73164.1
datca_cim_metal_fast,die_area_um2,76150.1
datca_cim_metal_fast,excepted_endpoints,8
datca_cim_metal_fast,exceptions,6
datca_cim_metal_fast,hold_slack_ns,0.003843
datca_cim_metal_fast,max_delays_ns,1.3029
datca_cim_metal_fast,outline_aspect,1.6
datca_cim_metal_fast,period_ns,0.625
datca_cim_metal_fast,power_mw,244.659
datca_cim_metal_fast,setup_slack_ns,0.003097
datca_cim_metal_fast,synth_cells,77565
datca_cim_metal_fast,timed_endpoints,86178
datca_cim_metal_fast,wire_length_um,784389
