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
