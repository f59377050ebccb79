name,figure,value
bank,bench_apb_counter_read_waits,3
bank,bench_bank_writes_per_kcycle,500
bank,bench_cycles,11244
bank,bench_grow_compactions,116
bank,bench_grow_end_ns,10249.7
bank,bench_grow_start_ns,7180.2
bank,bench_grow_writes,2024
bank,bench_hit_latency_cycles,11
bank,bench_mbist_cycles,2678
bank,bench_mbist_runs_after_reset,6
bank,bench_mesh_fills,390
bank,bench_mesh_fills_dropped,17
bank,bench_read_hits_per_kcycle,1000
bank,bench_requests_per_kcycle,1000
bank,bench_reset_ready_cycles,86
bank,bench_write_buffer_depth,1
bank,bench_write_requests_per_kcycle,1000
bank,cell_area_um2,8018.33
bank,core_area_um2,22188
bank,die_area_um2,22188
bank,excepted_endpoints,0
bank,exceptions,2
bank,hold_slack_ns,0.007405
bank,period_ns,0.943
bank,power_mw,90.9657
bank,setup_slack_ns,0.025947
bank,synth_cells,42503
bank,timed_endpoints,85432
bank,wire_length_um,578679
bank_spare,bench_apb_counter_read_waits,3
bank_spare,bench_bank_writes_per_kcycle,500
bank_spare,bench_clear_after_read_waits,4
bank_spare,bench_clear_presetn_ended_before,3
bank_spare,bench_clear_presetn_kept,2
bank_spare,bench_clear_presetn_taken,9
bank_spare,bench_clear_rst_n_refused,9
bank_spare,bench_clear_rst_n_served,19
bank_spare,bench_clear_rst_n_waits,3
bank_spare,bench_clear_startup_refused,3
bank_spare,bench_clear_startup_served,6
bank_spare,bench_clear_waits,3
bank_spare,bench_clear_waits_max,4
bank_spare,bench_clear_window_events_counted,116
bank_spare,bench_clear_window_events_lost,8
bank_spare,bench_cycles,11234
bank_spare,bench_grow_compactions,116
bank_spare,bench_grow_end_ns,10237.4
bank_spare,bench_grow_start_ns,7180.2
bank_spare,bench_grow_writes,2008
bank_spare,bench_hit_latency_cycles,11
bank_spare,bench_mbist_cycles,2678
bank_spare,bench_mbist_runs_after_reset,15
bank_spare,bench_mesh_fills,390
bank_spare,bench_mesh_fills_dropped,17
bank_spare,bench_read_hits_per_kcycle,1000
bank_spare,bench_requests_per_kcycle,1000
bank_spare,bench_reset_ready_cycles,86
bank_spare,bench_write_buffer_depth,1
bank_spare,bench_write_requests_per_kcycle,1000
bank_spare,cell_area_um2,8103.32
bank_spare,core_area_um2,22188
bank_spare,die_area_um2,22188
bank_spare,excepted_endpoints,0
bank_spare,exceptions,2
bank_spare,hold_slack_ns,0.007497
bank_spare,period_ns,0.943
bank_spare,power_mw,90.9462
bank_spare,setup_slack_ns,0.022933
bank_spare,synth_cells,42503
bank_spare,timed_endpoints,85432
bank_spare,wire_length_um,579675
slice,bench_apb_counter_read_waits,3
slice,bench_bank_writes_per_kcycle,500
slice,bench_cycles,11244
slice,bench_grow_compactions,116
slice,bench_grow_end_ns,10249.7
slice,bench_grow_start_ns,7180.2
slice,bench_grow_writes,2024
slice,bench_hit_latency_cycles,11
slice,bench_mbist_cycles,2678
slice,bench_mbist_runs_after_reset,6
slice,bench_mesh_fills,390
slice,bench_mesh_fills_dropped,17
slice,bench_read_hits_per_kcycle,1000
slice,bench_requests_per_kcycle,1000
slice,bench_reset_ready_cycles,86
slice,bench_write_buffer_depth,1
slice,bench_write_requests_per_kcycle,1000
slice,cell_area_um2,4028.21
slice,core_area_um2,109182
slice,die_area_um2,200000
slice,excepted_endpoints,1372
slice,exceptions,17
slice,hold_slack_ns,0.000544
slice,max_delays_ns,55.943
slice,period_ns,0.943
slice,power_mw,745.683
slice,setup_slack_ns,0.019415
slice,synth_cells,13391
slice,timed_endpoints,51860
slice,wire_length_um,1.1105e+06
slice_eco,bench_apb_counter_read_waits,3
slice_eco,bench_bank_writes_per_kcycle,500
slice_eco,bench_clear_after_read_waits,4
slice_eco,bench_clear_presetn_ended_before,3
slice_eco,bench_clear_presetn_kept,2
slice_eco,bench_clear_presetn_taken,9
slice_eco,bench_clear_rst_n_refused,8
slice_eco,bench_clear_rst_n_served,20
slice_eco,bench_clear_rst_n_waits,3
slice_eco,bench_clear_startup_refused,3
slice_eco,bench_clear_startup_served,6
slice_eco,bench_clear_waits,3
slice_eco,bench_clear_waits_max,4
slice_eco,bench_clear_window_events_counted,115
slice_eco,bench_clear_window_events_lost,9
slice_eco,bench_cycles,11244
slice_eco,bench_grow_compactions,116
slice_eco,bench_grow_end_ns,10249.7
slice_eco,bench_grow_start_ns,7180.2
slice_eco,bench_grow_writes,2024
slice_eco,bench_hit_latency_cycles,11
slice_eco,bench_mbist_cycles,2678
slice_eco,bench_mbist_runs_after_reset,6
slice_eco,bench_mesh_fills,390
slice_eco,bench_mesh_fills_dropped,17
slice_eco,bench_read_hits_per_kcycle,1000
slice_eco,bench_requests_per_kcycle,1000
slice_eco,bench_reset_ready_cycles,86
slice_eco,bench_write_buffer_depth,1
slice_eco,bench_write_requests_per_kcycle,1000
slice_eco,cell_area_um2,4034.55
slice_eco,core_area_um2,109182
slice_eco,die_area_um2,200000
slice_eco,excepted_endpoints,2524
slice_eco,exceptions,17
slice_eco,hold_slack_ns,0.003168
slice_eco,max_delays_ns,55.943
slice_eco,period_ns,0.943
slice_eco,power_mw,745.688
slice_eco,setup_slack_ns,0.019209
slice_eco,synth_cells,13628
slice_eco,timed_endpoints,51908
slice_eco,wire_length_um,1.11295e+06
slice_metal,bench_apb_counter_read_waits,3
slice_metal,bench_bank_writes_per_kcycle,500
slice_metal,bench_clear_after_read_waits,4
slice_metal,bench_clear_presetn_ended_before,3
slice_metal,bench_clear_presetn_kept,2
slice_metal,bench_clear_presetn_taken,9
slice_metal,bench_clear_rst_n_refused,8
slice_metal,bench_clear_rst_n_served,20
slice_metal,bench_clear_rst_n_waits,3
slice_metal,bench_clear_startup_refused,3
slice_metal,bench_clear_startup_served,6
slice_metal,bench_clear_waits,3
slice_metal,bench_clear_waits_max,4
slice_metal,bench_clear_window_events_counted,115
slice_metal,bench_clear_window_events_lost,9
slice_metal,bench_cycles,11244
slice_metal,bench_grow_compactions,116
slice_metal,bench_grow_end_ns,10249.7
slice_metal,bench_grow_start_ns,7180.2
slice_metal,bench_grow_writes,2024
slice_metal,bench_hit_latency_cycles,11
slice_metal,bench_mbist_cycles,2678
slice_metal,bench_mbist_runs_after_reset,6
slice_metal,bench_mesh_fills,390
slice_metal,bench_mesh_fills_dropped,17
slice_metal,bench_read_hits_per_kcycle,1000
slice_metal,bench_requests_per_kcycle,1000
slice_metal,bench_reset_ready_cycles,86
slice_metal,bench_write_buffer_depth,1
slice_metal,bench_write_requests_per_kcycle,1000
slice_metal,cell_area_um2,4081.44
slice_metal,core_area_um2,109182
slice_metal,die_area_um2,200000
slice_metal,excepted_endpoints,2536
slice_metal,exceptions,17
slice_metal,hold_slack_ns,0.003624
slice_metal,max_delays_ns,55.943
slice_metal,period_ns,0.943
slice_metal,power_mw,745.703
slice_metal,setup_slack_ns,0.019184
slice_metal,synth_cells,13471
slice_metal,timed_endpoints,51916
slice_metal,wire_length_um,1.11424e+06
slice_spare,bench_apb_counter_read_waits,3
slice_spare,bench_bank_writes_per_kcycle,500
slice_spare,bench_clear_after_read_waits,4
slice_spare,bench_clear_presetn_ended_before,3
slice_spare,bench_clear_presetn_kept,2
slice_spare,bench_clear_presetn_taken,9
slice_spare,bench_clear_rst_n_refused,9
slice_spare,bench_clear_rst_n_served,19
slice_spare,bench_clear_rst_n_waits,3
slice_spare,bench_clear_startup_refused,3
slice_spare,bench_clear_startup_served,6
slice_spare,bench_clear_waits,3
slice_spare,bench_clear_waits_max,4
slice_spare,bench_clear_window_events_counted,116
slice_spare,bench_clear_window_events_lost,8
slice_spare,bench_cycles,11234
slice_spare,bench_grow_compactions,116
slice_spare,bench_grow_end_ns,10237.4
slice_spare,bench_grow_start_ns,7180.2
slice_spare,bench_grow_writes,2008
slice_spare,bench_hit_latency_cycles,11
slice_spare,bench_mbist_cycles,2678
slice_spare,bench_mbist_runs_after_reset,15
slice_spare,bench_mesh_fills,390
slice_spare,bench_mesh_fills_dropped,17
slice_spare,bench_read_hits_per_kcycle,1000
slice_spare,bench_requests_per_kcycle,1000
slice_spare,bench_reset_ready_cycles,86
slice_spare,bench_write_buffer_depth,1
slice_spare,bench_write_requests_per_kcycle,1000
slice_spare,cell_area_um2,3859.36
slice_spare,core_area_um2,109182
slice_spare,die_area_um2,200000
slice_spare,excepted_endpoints,2492
slice_spare,exceptions,17
slice_spare,hold_slack_ns,0.005922
slice_spare,max_delays_ns,55.943
slice_spare,period_ns,0.943
slice_spare,power_mw,745.385
slice_spare,setup_slack_ns,-0.14423
slice_spare,synth_cells,13763
slice_spare,timed_endpoints,51964
slice_spare,wire_length_um,1.06713e+06
