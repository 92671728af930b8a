name,figure,value
sbuf,bench_reader_latency_cycles,10
sbuf,bench_reader_samples_per_cycle,8
sbuf,cell_area_um2,6611.61
sbuf,core_area_um2,169007
sbuf,die_area_um2,170878
sbuf,excepted_endpoints,590
sbuf,exceptions,17
sbuf,hold_slack_ns,-0.033713
sbuf,max_delays_ns,0.8889
sbuf,period_ns,0.8889
sbuf,power_mw,271.127
sbuf,setup_slack_ns,-0.237615
sbuf,synth_cells,33595
sbuf,timed_endpoints,21605
sbuf,wire_length_um,1.1168e+06
sbuf_bank,bench_reader_latency_cycles,10
sbuf_bank,bench_reader_samples_per_cycle,8
sbuf_bank,cell_area_um2,3226.28
sbuf_bank,core_area_um2,28077.6
sbuf_bank,die_area_um2,28611.2
sbuf_bank,excepted_endpoints,0
sbuf_bank,exceptions,2
sbuf_bank,hold_slack_ns,-0.023545
sbuf_bank,period_ns,0.8889
sbuf_bank,power_mw,55.9234
sbuf_bank,setup_slack_ns,-0.092778
sbuf_bank,synth_cells,15603
sbuf_bank,timed_endpoints,19684
sbuf_bank,wire_length_um,396786
sbuf_eco,bench_reader_latency_cycles,10
sbuf_eco,bench_reader_samples_per_cycle,8
sbuf_eco,cell_area_um2,6549.64
sbuf_eco,core_area_um2,169007
sbuf_eco,die_area_um2,170878
sbuf_eco,excepted_endpoints,590
sbuf_eco,exceptions,17
sbuf_eco,hold_slack_ns,-0.033701
sbuf_eco,max_delays_ns,0.8889
sbuf_eco,period_ns,0.8889
sbuf_eco,power_mw,270.383
sbuf_eco,setup_slack_ns,-0.236976
sbuf_eco,synth_cells,33595
sbuf_eco,timed_endpoints,21605
sbuf_eco,wire_length_um,1.06576e+06
