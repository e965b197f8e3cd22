name,figure,value
harq_rx,bench_ingress_gbps,100
harq_rx,bench_min_frame_mpps,180
harq_rx,cell_area_um2,16186.6
harq_rx,core_area_um2,53184
harq_rx,die_area_um2,55237.1
harq_rx,excepted_endpoints,612
harq_rx,exceptions,14
harq_rx,hold_slack_ns,9.3e-05
harq_rx,max_delays_ns,1.17647
harq_rx,period_ns,1.17647
harq_rx,power_mw,189.618
harq_rx,setup_slack_ns,0.009722
harq_rx,synth_cells,97764
harq_rx,timed_endpoints,78648
harq_rx,wire_length_um,1.37234e+06
