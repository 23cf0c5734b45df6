name,figure,value
trk_slice,bench_events_per_kcycle,500.6
trk_slice,bench_pass_cycles,526
trk_slice,cell_area_um2,385241
trk_slice,core_area_um2,910538
trk_slice,die_area_um2,927006
trk_slice,excepted_endpoints,0
trk_slice,exceptions,4
trk_slice,hold_slack_ns,0.063708
trk_slice,period_ns,7.273
trk_slice,power_mw,51.8636
trk_slice,setup_slack_ns,-0.178399
trk_slice,synth_cells,19644
trk_slice,timed_endpoints,12094
trk_slice,wire_length_um,1.1322e+06
