name,figure,value
ragwort_dbp,bench_cycles,2856
ragwort_dbp,bench_demote_rate,0.5
ragwort_dbp,bench_event_rate,1
ragwort_dbp,bench_window_from_ns,361
ragwort_dbp,bench_window_to_ns,2361
ragwort_dbp,cell_area_um2,3930.97
ragwort_dbp,core_area_um2,20030.2
ragwort_dbp,die_area_um2,23969.6
ragwort_dbp,excepted_endpoints,5330
ragwort_dbp,exceptions,7
ragwort_dbp,hold_slack_ns,0.008424
ragwort_dbp,max_delays_ns,11
ragwort_dbp,period_ns,1
ragwort_dbp,power_mw,71.5852
ragwort_dbp,setup_slack_ns,0
ragwort_dbp,synth_cells,22868
ragwort_dbp,timed_endpoints,63637
ragwort_dbp,wire_length_um,255962
ragwort_dbp_eco,bench_cycles,2856
ragwort_dbp_eco,bench_demote_rate,0.5
ragwort_dbp_eco,bench_event_rate,1
ragwort_dbp_eco,bench_window_from_ns,361
ragwort_dbp_eco,bench_window_to_ns,2361
ragwort_dbp_eco,cell_area_um2,3886.09
ragwort_dbp_eco,core_area_um2,20030.2
ragwort_dbp_eco,die_area_um2,23969.6
ragwort_dbp_eco,excepted_endpoints,5330
ragwort_dbp_eco,exceptions,7
ragwort_dbp_eco,hold_slack_ns,0.008313
ragwort_dbp_eco,max_delays_ns,11
ragwort_dbp_eco,period_ns,1
ragwort_dbp_eco,power_mw,71.5083
ragwort_dbp_eco,setup_slack_ns,0
ragwort_dbp_eco,synth_cells,22439
ragwort_dbp_eco,timed_endpoints,63077
ragwort_dbp_eco,wire_length_um,255326
ragwort_dbp_eco2,bench_cycles,2856
ragwort_dbp_eco2,bench_demote_rate,0.5
ragwort_dbp_eco2,bench_event_rate,1
ragwort_dbp_eco2,bench_window_from_ns,361
ragwort_dbp_eco2,bench_window_to_ns,2361
ragwort_dbp_eco2,cell_area_um2,4298.68
ragwort_dbp_eco2,core_area_um2,20030.2
ragwort_dbp_eco2,die_area_um2,23969.6
ragwort_dbp_eco2,excepted_endpoints,10630
ragwort_dbp_eco2,exceptions,9
ragwort_dbp_eco2,hold_slack_ns,0.007627
ragwort_dbp_eco2,max_delays_ns,11
ragwort_dbp_eco2,multicycles,3
ragwort_dbp_eco2,period_ns,1
ragwort_dbp_eco2,power_mw,72.1335
ragwort_dbp_eco2,setup_slack_ns,0
ragwort_dbp_eco2,synth_cells,24813
ragwort_dbp_eco2,timed_endpoints,65393
ragwort_dbp_eco2,wire_length_um,321874
ragwort_dbp_eco3,bench_cycles,2856
ragwort_dbp_eco3,bench_demote_rate,0.5
ragwort_dbp_eco3,bench_event_rate,1
ragwort_dbp_eco3,bench_window_from_ns,361
ragwort_dbp_eco3,bench_window_to_ns,2361
ragwort_dbp_eco3,cell_area_um2,4654.13
ragwort_dbp_eco3,core_area_um2,20030.2
ragwort_dbp_eco3,die_area_um2,23969.6
ragwort_dbp_eco3,excepted_endpoints,10790
ragwort_dbp_eco3,exceptions,9
ragwort_dbp_eco3,hold_slack_FF_min_ns,0.009678
ragwort_dbp_eco3,hold_slack_ns,0.009678
ragwort_dbp_eco3,max_delays_ns,11
ragwort_dbp_eco3,multicycles,3
ragwort_dbp_eco3,period_ns,1
ragwort_dbp_eco3,power_mw,72.6147
ragwort_dbp_eco3,setup_slack_ns,0
ragwort_dbp_eco3,synth_cells,25845
ragwort_dbp_eco3,timed_endpoints,66393
ragwort_dbp_eco3,wire_length_um,340782
ragwort_dbp_eco4,bench_cycles,2856
ragwort_dbp_eco4,bench_demote_rate,0.5
ragwort_dbp_eco4,bench_event_rate,1
ragwort_dbp_eco4,bench_window_from_ns,361
ragwort_dbp_eco4,bench_window_to_ns,2361
ragwort_dbp_eco4,cell_area_um2,4654.13
ragwort_dbp_eco4,core_area_um2,20030.2
ragwort_dbp_eco4,die_area_um2,23969.6
ragwort_dbp_eco4,excepted_endpoints,10810
ragwort_dbp_eco4,exceptions,9
ragwort_dbp_eco4,hold_slack_FF_min_ns,0.009636
ragwort_dbp_eco4,hold_slack_ns,0.009636
ragwort_dbp_eco4,max_delays_ns,11
ragwort_dbp_eco4,multicycles,3
ragwort_dbp_eco4,period_ns,1
ragwort_dbp_eco4,power_mw,72.6158
ragwort_dbp_eco4,setup_slack_ns,0
ragwort_dbp_eco4,synth_cells,25863
ragwort_dbp_eco4,timed_endpoints,66403
ragwort_dbp_eco4,wire_length_um,342084
