name,figure,value
trk_chip,bench_link_events_per_us,21
trk_chip,bench_pass_cycles,536
trk_chip,cell_area_um2,524322
trk_chip,core_area_um2,4.86948e+06
trk_chip,die_area_um2,8.69012e+06
trk_chip,excepted_endpoints,810
trk_chip,exceptions,23
trk_chip,hold_slack_ns,0.039747
trk_chip,max_delays_ns,7
trk_chip,multicycles,3
trk_chip,period_ns,7.273
trk_chip,power_mw,272.307
trk_chip,setup_slack_ns,0.094384
trk_chip,synth_cells,19504
trk_chip,timed_endpoints,19251
trk_chip,wire_length_um,2.6319e+06
trk_slice,bench_events_per_kcycle,500.6
trk_slice,bench_pass_cycles,526
trk_slice,cell_area_um2,395634
trk_slice,core_area_um2,914109
trk_slice,die_area_um2,930613
trk_slice,excepted_endpoints,0
trk_slice,exceptions,4
trk_slice,hold_slack_ns,0.036592
trk_slice,period_ns,7.273
trk_slice,power_mw,52.6591
trk_slice,setup_slack_ns,0.275529
trk_slice,synth_cells,19672
trk_slice,timed_endpoints,11930
trk_slice,wire_length_um,1.22604e+06
