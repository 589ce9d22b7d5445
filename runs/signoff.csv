name,figure,value
acq_corr,bench_cycles_per_four,10242
acq_corr,bench_virus_from_ns,21495
acq_corr,bench_virus_to_ns,31219
acq_corr,cell_area_um2,7231.02
acq_corr,core_area_um2,13858
acq_corr,die_area_um2,14371.2
acq_corr,excepted_endpoints,0
acq_corr,exceptions,8
acq_corr,hold_slack_ns,0.006
acq_corr,period_ns,1
acq_corr,power_mw,29.3155
acq_corr,setup_slack_ns,0.020005
acq_corr,synth_cells,48702
acq_corr,timed_endpoints,41783
acq_corr,wire_length_um,224667
acq_corr_1_1,bench_cycles_per_four,10242
acq_corr_1_1,bench_virus_from_ns,21495
acq_corr_1_1,bench_virus_to_ns,31219
acq_corr_1_1,cell_area_um2,7266.06
acq_corr_1_1,core_area_um2,13858
acq_corr_1_1,die_area_um2,14371.2
acq_corr_1_1,excepted_endpoints,0
acq_corr_1_1,exceptions,8
acq_corr_1_1,hold_slack_ns,0.009737
acq_corr_1_1,period_ns,1
acq_corr_1_1,power_mw,29.3344
acq_corr_1_1,setup_slack_ns,0.014051
acq_corr_1_1,synth_cells,48670
acq_corr_1_1,timed_endpoints,41741
acq_corr_1_1,wire_length_um,223199
acq_corr_1_2,bench_cycles_per_four,10242
acq_corr_1_2,bench_virus_from_ns,21495
acq_corr_1_2,bench_virus_to_ns,31219
acq_corr_1_2,cell_area_um2,7408.21
acq_corr_1_2,core_area_um2,13858
acq_corr_1_2,die_area_um2,14371.2
acq_corr_1_2,excepted_endpoints,0
acq_corr_1_2,exceptions,8
acq_corr_1_2,hold_slack_ns,0.009753
acq_corr_1_2,period_ns,1
acq_corr_1_2,power_mw,29.3359
acq_corr_1_2,setup_slack_ns,0.014246
acq_corr_1_2,synth_cells,48670
acq_corr_1_2,timed_endpoints,41741
acq_corr_1_2,wire_length_um,223960
braille_acq,bench_cycles_per_four,10242
braille_acq,bench_virus_from_ns,21495
braille_acq,bench_virus_to_ns,31219
braille_acq,cell_area_um2,2755.11
braille_acq,core_area_um2,139168
braille_acq,die_area_um2,142610
braille_acq,excepted_endpoints,228
braille_acq,exceptions,14
braille_acq,hold_slack_ns,0.019676
braille_acq,max_delays_ns,1
braille_acq,period_ns,1
braille_acq,power_mw,161.384
braille_acq,setup_slack_ns,0.011806
braille_acq,synth_cells,15496
braille_acq,timed_endpoints,24104
braille_acq,wire_length_um,412746
braille_acq_1_1,bench_cycles_per_four,10242
braille_acq_1_1,bench_virus_from_ns,21495
braille_acq_1_1,bench_virus_to_ns,31219
braille_acq_1_1,cell_area_um2,2788.91
braille_acq_1_1,core_area_um2,139168
braille_acq_1_1,die_area_um2,142610
braille_acq_1_1,excepted_endpoints,240
braille_acq_1_1,exceptions,14
braille_acq_1_1,hold_slack_ns,0.009318
braille_acq_1_1,max_delays_ns,1
braille_acq_1_1,period_ns,1
braille_acq_1_1,power_mw,161.211
braille_acq_1_1,setup_slack_ns,0.012726
braille_acq_1_1,synth_cells,15604
braille_acq_1_1,timed_endpoints,24164
braille_acq_1_1,wire_length_um,422905
braille_acq_1_2,bench_cycles_per_four,10242
braille_acq_1_2,bench_virus_from_ns,21495
braille_acq_1_2,bench_virus_to_ns,31219
braille_acq_1_2,cell_area_um2,2965.91
braille_acq_1_2,core_area_um2,139168
braille_acq_1_2,die_area_um2,142610
braille_acq_1_2,excepted_endpoints,240
braille_acq_1_2,exceptions,14
braille_acq_1_2,hold_slack_ns,0.019461
braille_acq_1_2,max_delays_ns,1
braille_acq_1_2,period_ns,1
braille_acq_1_2,power_mw,161.25
braille_acq_1_2,setup_slack_ns,0.025295
braille_acq_1_2,synth_cells,15604
braille_acq_1_2,timed_endpoints,24164
braille_acq_1_2,wire_length_um,423797
braille_acq_1_3,bench_cycles_per_four,10242
braille_acq_1_3,bench_virus_from_ns,21495
braille_acq_1_3,bench_virus_to_ns,31219
braille_acq_1_3,cell_area_um2,2965.91
braille_acq_1_3,core_area_um2,139168
braille_acq_1_3,die_area_um2,142610
braille_acq_1_3,excepted_endpoints,240
braille_acq_1_3,exceptions,14
braille_acq_1_3,hold_slack_ns,0.01944
braille_acq_1_3,max_delays_ns,1
braille_acq_1_3,period_ns,1
braille_acq_1_3,power_mw,161.252
braille_acq_1_3,setup_slack_ns,0.025092
braille_acq_1_3,synth_cells,15645
braille_acq_1_3,timed_endpoints,24176
braille_acq_1_3,wire_length_um,423849
