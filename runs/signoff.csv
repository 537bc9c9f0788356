name,figure,value
kildare_tlb,bench_hit_translations_per_cycle,2
kildare_tlb,bench_l0_hit_latency_cycles,3
kildare_tlb,bench_l0_hit_rate,0.947
kildare_tlb,bench_l1_hit_latency_cycles,6
kildare_tlb,bench_l1_probes_per_cycle,1
kildare_tlb,cell_area_um2,9693.67
kildare_tlb,core_area_um2,23914.8
kildare_tlb,die_area_um2,24869
kildare_tlb,excepted_endpoints,5906
kildare_tlb,exceptions,14
kildare_tlb,hold_slack_ns,0.009215
kildare_tlb,max_delays_ns,11.0667
kildare_tlb,period_ns,1.06667
kildare_tlb,power_mw,66.0339
kildare_tlb,setup_slack_ns,0.00637
kildare_tlb,synth_cells,50083
kildare_tlb,timed_endpoints,51661
kildare_tlb,wire_length_um,574304
kildare_tlb_eco,bench_hit_translations_per_cycle,2
kildare_tlb_eco,bench_l0_hit_latency_cycles,3
kildare_tlb_eco,bench_l0_hit_rate,0.947
kildare_tlb_eco,bench_l1_hit_latency_cycles,6
kildare_tlb_eco,bench_l1_probes_per_cycle,1
kildare_tlb_eco,cell_area_um2,9714.22
kildare_tlb_eco,core_area_um2,23914.8
kildare_tlb_eco,die_area_um2,24869
kildare_tlb_eco,excepted_endpoints,5906
kildare_tlb_eco,exceptions,14
kildare_tlb_eco,hold_slack_ns,0.009754
kildare_tlb_eco,max_delays_ns,11.0667
kildare_tlb_eco,period_ns,1.06667
kildare_tlb_eco,power_mw,66.0794
kildare_tlb_eco,setup_slack_ns,-0.02204
kildare_tlb_eco,synth_cells,50020
kildare_tlb_eco,timed_endpoints,51661
kildare_tlb_eco,wire_length_um,584591
