name,figure,value
harq_rx,bench_ingress_gbps,100
harq_rx,bench_min_frame_mpps,180
harq_rx,cell_area_um2,16870.2
harq_rx,core_area_um2,53184
harq_rx,die_area_um2,55237.1
harq_rx,excepted_endpoints,616
harq_rx,exceptions,14
harq_rx,hold_slack_ns,-0.008345
harq_rx,max_delays_ns,1.17647
harq_rx,period_ns,1.17647
harq_rx,power_mw,190.561
harq_rx,setup_slack_ns,-0.013092
harq_rx,synth_cells,105248
harq_rx,timed_endpoints,81674
harq_rx,wire_length_um,1.373e+06
