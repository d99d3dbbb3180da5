name,figure,value
cebalrai_roi,bench_event_cycles,95
cebalrai_roi,bench_steady_from_ns,14927
cebalrai_roi,bench_steady_to_ns,54477
cebalrai_roi,cell_area_um2,720192
cebalrai_roi,core_area_um2,8.49479e+06
cebalrai_roi,die_area_um2,8.5944e+06
cebalrai_roi,excepted_endpoints,1220
cebalrai_roi,exceptions,67
cebalrai_roi,hold_slack_ns,0.053285
cebalrai_roi,max_delays_ns,186.195
cebalrai_roi,period_ns,8.695
cebalrai_roi,power_mw,126.039
cebalrai_roi,setup_slack_ns,0
cebalrai_roi,synth_cells,25826
cebalrai_roi,timed_endpoints,35823
cebalrai_roi,wire_length_um,4.60675e+06
roi_sector,bench_event_cycles,95
roi_sector,bench_steady_from_ns,14927
roi_sector,bench_steady_to_ns,54477
roi_sector,cell_area_um2,596858
roi_sector,core_area_um2,1.58322e+06
roi_sector,die_area_um2,1.60473e+06
roi_sector,excepted_endpoints,548
roi_sector,exceptions,16
roi_sector,hold_slack_ns,0.040783
roi_sector,max_delays_ns,33.695
roi_sector,period_ns,8.695
roi_sector,power_mw,20.7972
roi_sector,setup_slack_ns,-0.016394
roi_sector,synth_cells,24529
roi_sector,timed_endpoints,34998
roi_sector,wire_length_um,2.00323e+06
