name,figure,value
usbd,bench_packet_cycles,128
usbd,cell_area_um2,13143.9
usbd,core_area_um2,40777.3
usbd,die_area_um2,42578.3
usbd,excepted_endpoints,1534
usbd,exceptions,20
usbd,hold_slack_ns,0.004764
usbd,max_delays_ns,15.338
usbd,period_ns,0.888
usbd,power_mw,65.1832
usbd,setup_slack_ns,0.03349
usbd,synth_cells,72153
usbd,timed_endpoints,79938
usbd,wire_length_um,606241
usbd-1.1,bench_packet_cycles,128
usbd-1.1,cell_area_um2,14324.9
usbd-1.1,core_area_um2,40777.3
usbd-1.1,die_area_um2,42578.3
usbd-1.1,excepted_endpoints,1534
usbd-1.1,exceptions,20
usbd-1.1,hold_slack_ns,0.00334
usbd-1.1,max_delays_ns,15.338
usbd-1.1,period_ns,0.888
usbd-1.1,power_mw,66.4803
usbd-1.1,setup_slack_ns,0.008362
usbd-1.1,synth_cells,79121
usbd-1.1,timed_endpoints,84214
usbd-1.1,wire_length_um,695119
usbd-1.2,bench_packet_cycles,128
usbd-1.2,cell_area_um2,12221.3
usbd-1.2,core_area_um2,40777.3
usbd-1.2,die_area_um2,42578.3
usbd-1.2,excepted_endpoints,1534
usbd-1.2,exceptions,20
usbd-1.2,hold_slack_ns,0.003975
usbd-1.2,max_delays_ns,15.338
usbd-1.2,period_ns,0.888
usbd-1.2,power_mw,26.1028
usbd-1.2,setup_slack_ns,0.028678
usbd-1.2,synth_cells,55019
usbd-1.2,timed_endpoints,86568
usbd-1.2,wire_length_um,557323
usbd-1.3,bench_packet_cycles,128
usbd-1.3,cell_area_um2,12284
usbd-1.3,core_area_um2,40777.3
usbd-1.3,die_area_um2,42578.3
usbd-1.3,excepted_endpoints,1534
usbd-1.3,exceptions,20
usbd-1.3,hold_slack_ns,0.004652
usbd-1.3,max_delays_ns,15.25
usbd-1.3,period_ns,0.8
usbd-1.3,power_mw,27.0034
usbd-1.3,setup_slack_ns,0.040961
usbd-1.3,synth_cells,55733
usbd-1.3,timed_endpoints,86568
usbd-1.3,wire_length_um,558801
usbd-1.4,bench_packet_cycles,128
usbd-1.4,cell_area_um2,12540.8
usbd-1.4,core_area_um2,40777.3
usbd-1.4,die_area_um2,42578.3
usbd-1.4,excepted_endpoints,1534
usbd-1.4,exceptions,20
usbd-1.4,hold_slack_ns,0.003085
usbd-1.4,max_delays_ns,15.25
usbd-1.4,period_ns,0.8
usbd-1.4,power_mw,27.3187
usbd-1.4,setup_slack_ns,0.030653
usbd-1.4,synth_cells,55733
usbd-1.4,timed_endpoints,86568
usbd-1.4,wire_length_um,564047
usbd-1.5,bench_packet_cycles,128
usbd-1.5,cell_area_um2,13295.9
usbd-1.5,core_area_um2,40777.3
usbd-1.5,die_area_um2,42578.3
usbd-1.5,excepted_endpoints,1544
usbd-1.5,exceptions,20
usbd-1.5,hold_slack_ns,0.003148
usbd-1.5,max_delays_ns,15.25
usbd-1.5,period_ns,0.8
usbd-1.5,power_mw,28.9478
usbd-1.5,setup_slack_ns,0.038828
usbd-1.5,synth_cells,62674
usbd-1.5,timed_endpoints,89463
usbd-1.5,wire_length_um,608634
