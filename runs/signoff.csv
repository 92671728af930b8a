name,figure,value
sbuf_bank,bench_reader_latency_cycles,10
sbuf_bank,bench_reader_samples_per_cycle,8
sbuf_bank,cell_area_um2,3403.69
sbuf_bank,core_area_um2,28077.6
sbuf_bank,die_area_um2,28611.2
sbuf_bank,excepted_endpoints,0
sbuf_bank,exceptions,2
sbuf_bank,hold_slack_ns,-0.115243
sbuf_bank,period_ns,0.8889
sbuf_bank,power_mw,56.0937
sbuf_bank,setup_slack_ns,-0.792388
sbuf_bank,synth_cells,17717
sbuf_bank,timed_endpoints,20788
sbuf_bank,wire_length_um,442773
