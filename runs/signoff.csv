name,figure,value
iqc,bench_correlator_cycles,2604
iqc,bench_latency_cycles,11
iqc,bench_samples_per_cycle,1
iqc,cell_area_um2,7633.33
iqc,core_area_um2,21065.2
iqc,die_area_um2,21700.9
iqc,die_aspect,1.25
iqc,excepted_endpoints,2984
iqc,exceptions,17
iqc,hold_slack_ns,0.005284
iqc,max_delays_ns,10.889
iqc,period_ns,0.889
iqc,power_mw,64.2194
iqc,setup_slack_ns,0.007258
iqc,synth_cells,56410
iqc,timed_endpoints,20223
iqc,wire_length_um,251769
