name,figure,value
ilkn16_quad,bench_cycles,96587
ilkn16_quad,bench_lanes,16
ilkn16_quad,bench_payload_mbps,184875
ilkn16_quad,bench_rx_latency_cycles,14
ilkn16_quad,bench_rx_latency_spread_cycles,0
ilkn16_quad,bench_tx_latency_cycles,12
ilkn16_quad,cell_area_um2,4371.83
ilkn16_quad,core_area_um2,9632.42
ilkn16_quad,die_area_um2,9845.58
ilkn16_quad,die_aspect,1.00272
ilkn16_quad,excepted_endpoints,0
ilkn16_quad,exceptions,4
ilkn16_quad,hold_slack_ns,0.017204
ilkn16_quad,period_ns,1
ilkn16_quad,power_mw,36.0566
ilkn16_quad,setup_slack_ns,0.126871
ilkn16_quad,synth_cells,23842
ilkn16_quad,timed_endpoints,23622
ilkn16_quad,wire_length_um,200640
ilkn16_top,bench_cycles,96587
ilkn16_top,bench_lanes,16
ilkn16_top,bench_payload_mbps,184875
ilkn16_top,bench_rx_latency_cycles,14
ilkn16_top,bench_rx_latency_spread_cycles,0
ilkn16_top,bench_tx_latency_cycles,12
ilkn16_top,cell_area_um2,7000.38
ilkn16_top,core_area_um2,60587.9
ilkn16_top,die_area_um2,61814.6
ilkn16_top,die_aspect,2.91435
ilkn16_top,excepted_endpoints,276
ilkn16_top,exceptions,16
ilkn16_top,hold_slack_ns,0.018623
ilkn16_top,max_delays_ns,10
ilkn16_top,payload_mbps_per_lane,11554.7
ilkn16_top,period_ns,1
ilkn16_top,power_mw,193.58
ilkn16_top,setup_slack_ns,0.066244
ilkn16_top,synth_cells,36154
ilkn16_top,timed_endpoints,34660
ilkn16_top,wire_length_um,705604
ilkn_quad,bench_cycles,93679
ilkn_quad,bench_lanes,12
ilkn_quad,bench_payload_mbps,138127
ilkn_quad,bench_rx_latency_cycles,13
ilkn_quad,bench_rx_latency_spread_cycles,0
ilkn_quad,bench_tx_latency_cycles,12
ilkn_quad,cell_area_um2,3263.4
ilkn_quad,core_area_um2,6131.21
ilkn_quad,die_area_um2,7417.53
ilkn_quad,die_aspect,1.07677
ilkn_quad,excepted_endpoints,0
ilkn_quad,exceptions,4
ilkn_quad,hold_slack_ns,0.017813
ilkn_quad,period_ns,1
ilkn_quad,power_mw,27.0928
ilkn_quad,setup_slack_ns,0.123564
ilkn_quad,synth_cells,17914
ilkn_quad,timed_endpoints,17698
ilkn_quad,wire_length_um,128817
ilkn_top,bench_cycles,93679
ilkn_top,bench_lanes,12
ilkn_top,bench_payload_mbps,138127
ilkn_top,bench_rx_latency_cycles,13
ilkn_top,bench_rx_latency_spread_cycles,0
ilkn_top,bench_tx_latency_cycles,12
ilkn_top,cell_area_um2,7469.57
ilkn_top,core_area_um2,50374.5
ilkn_top,die_area_um2,51489.6
ilkn_top,die_aspect,2.87097
ilkn_top,excepted_endpoints,252
ilkn_top,exceptions,16
ilkn_top,hold_slack_ns,0.014366
ilkn_top,max_delays_ns,10
ilkn_top,payload_mbps_per_lane,11510.6
ilkn_top,period_ns,1
ilkn_top,power_mw,156.915
ilkn_top,setup_slack_ns,0.011193
ilkn_top,synth_cells,34764
ilkn_top,timed_endpoints,32190
ilkn_top,wire_length_um,591399
ilkn_top_eco,bench_cycles,93679
ilkn_top_eco,bench_lanes,12
ilkn_top_eco,bench_payload_mbps,138127
ilkn_top_eco,bench_rx_latency_cycles,13
ilkn_top_eco,bench_rx_latency_spread_cycles,0
ilkn_top_eco,bench_tx_latency_cycles,12
ilkn_top_eco,cell_area_um2,7541.74
ilkn_top_eco,core_area_um2,50374.5
ilkn_top_eco,die_area_um2,51489.6
ilkn_top_eco,die_aspect,2.87097
ilkn_top_eco,excepted_endpoints,252
ilkn_top_eco,exceptions,16
ilkn_top_eco,hold_slack_ns,0.014366
ilkn_top_eco,max_delays_ns,10
ilkn_top_eco,payload_mbps_per_lane,11510.6
ilkn_top_eco,period_ns,1
ilkn_top_eco,power_mw,157.063
ilkn_top_eco,setup_slack_ns,0.006731
ilkn_top_eco,synth_cells,34469
ilkn_top_eco,timed_endpoints,32414
ilkn_top_eco,wire_length_um,603456
