name,figure,value
abiu_pca,bench_aggregate_msps,333.333
abiu_pca,bench_channels,4
abiu_pca,bench_cycles,49750
abiu_pca,bench_hop_interval_cycles,64
abiu_pca,bench_record_ratio,1
abiu_pca,cell_area_um2,626565
abiu_pca,channel_msps,83.3333
abiu_pca,core_area_um2,5.19226e+06
abiu_pca,die_area_um2,5.29109e+06
abiu_pca,excepted_endpoints,14714
abiu_pca,exceptions,12
abiu_pca,hold_slack_ns,0.065872
abiu_pca,max_delays_ns,12
abiu_pca,period_ns,12
abiu_pca,power_mw,125.927
abiu_pca,setup_slack_ns,0.382403
abiu_pca,synth_cells,43552
abiu_pca,timed_endpoints,40044
abiu_pca,wire_length_um,6.02351e+06
abiu_pca_b,bench_aggregate_msps,333.333
abiu_pca_b,bench_channels,4
abiu_pca_b,bench_cycles,49750
abiu_pca_b,bench_hop_interval_cycles,64
abiu_pca_b,bench_record_ratio,1
abiu_pca_b,cell_area_um2,631501
abiu_pca_b,channel_msps,83.3333
abiu_pca_b,core_area_um2,5.19226e+06
abiu_pca_b,die_area_um2,5.29109e+06
abiu_pca_b,excepted_endpoints,14720
abiu_pca_b,exceptions,12
abiu_pca_b,hold_slack_ns,0.063288
abiu_pca_b,max_delays_ns,12
abiu_pca_b,period_ns,12
abiu_pca_b,power_mw,124.161
abiu_pca_b,setup_slack_ns,0.514775
abiu_pca_b,synth_cells,43552
abiu_pca_b,timed_endpoints,40055
abiu_pca_b,wire_length_um,6.07019e+06
abiu_pca_compact,bench_aggregate_msps,333.333
abiu_pca_compact,bench_channels,4
abiu_pca_compact,bench_cycles,49750
abiu_pca_compact,bench_hop_interval_cycles,64
abiu_pca_compact,bench_record_ratio,1
abiu_pca_compact,cell_area_um2,626463
abiu_pca_compact,channel_msps,83.3333
abiu_pca_compact,core_area_um2,4.14435e+06
abiu_pca_compact,die_area_um2,4.23272e+06
abiu_pca_compact,die_aspect,1.49798
abiu_pca_compact,excepted_endpoints,14712
abiu_pca_compact,exceptions,12
abiu_pca_compact,hold_slack_ns,0.081707
abiu_pca_compact,max_delays_ns,12
abiu_pca_compact,period_ns,12
abiu_pca_compact,power_mw,126.604
abiu_pca_compact,setup_slack_ns,0.60724
abiu_pca_compact,synth_cells,43552
abiu_pca_compact,timed_endpoints,40043
abiu_pca_compact,wire_length_um,5.88529e+06
abiu_pca_f100,bench_aggregate_msps,400
abiu_pca_f100,bench_channels,4
abiu_pca_f100,bench_cycles,55430
abiu_pca_f100,bench_hop_interval_cycles,64
abiu_pca_f100,bench_record_ratio,1
abiu_pca_f100,cell_area_um2,675249
abiu_pca_f100,channel_msps,100
abiu_pca_f100,core_area_um2,5.19226e+06
abiu_pca_f100,die_area_um2,5.29109e+06
abiu_pca_f100,excepted_endpoints,14714
abiu_pca_f100,exceptions,12
abiu_pca_f100,hold_slack_ns,0.050514
abiu_pca_f100,max_delays_ns,10
abiu_pca_f100,period_ns,10
abiu_pca_f100,power_mw,150.096
abiu_pca_f100,setup_slack_ns,0.082084
abiu_pca_f100,synth_cells,56184
abiu_pca_f100,timed_endpoints,40044
abiu_pca_f100,wire_length_um,6.42761e+06
abiu_pca_gear,bench_aggregate_msps,333.333
abiu_pca_gear,bench_channels,4
abiu_pca_gear,bench_cycles,49750
abiu_pca_gear,bench_hop_interval_cycles,64
abiu_pca_gear,bench_record_ratio,1
abiu_pca_gear,cell_area_um2,631567
abiu_pca_gear,channel_msps,83.3333
abiu_pca_gear,core_area_um2,5.19226e+06
abiu_pca_gear,die_area_um2,5.29109e+06
abiu_pca_gear,excepted_endpoints,14742
abiu_pca_gear,exceptions,12
abiu_pca_gear,hold_slack_ns,0.092524
abiu_pca_gear,max_delays_ns,12
abiu_pca_gear,period_ns,12
abiu_pca_gear,power_mw,126.477
abiu_pca_gear,setup_slack_ns,0.243842
abiu_pca_gear,synth_cells,43786
abiu_pca_gear,timed_endpoints,40128
abiu_pca_gear,wire_length_um,6.06672e+06
abiu_pca_metal,bench_aggregate_msps,333.333
abiu_pca_metal,bench_channels,4
abiu_pca_metal,bench_cycles,49750
abiu_pca_metal,bench_hop_interval_cycles,64
abiu_pca_metal,bench_record_ratio,1
abiu_pca_metal,cell_area_um2,626565
abiu_pca_metal,channel_msps,83.3333
abiu_pca_metal,core_area_um2,5.19226e+06
abiu_pca_metal,die_area_um2,5.29109e+06
abiu_pca_metal,excepted_endpoints,14714
abiu_pca_metal,exceptions,12
abiu_pca_metal,hold_slack_ns,0.065872
abiu_pca_metal,max_delays_ns,12
abiu_pca_metal,period_ns,12
abiu_pca_metal,power_mw,125.931
abiu_pca_metal,setup_slack_ns,0.382441
abiu_pca_metal,synth_cells,43293
abiu_pca_metal,timed_endpoints,40046
abiu_pca_metal,wire_length_um,6.02752e+06
