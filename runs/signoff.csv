name,figure,value
vdi,bench_frame_cycles,8892
vdi,bench_pixels_per_cycle,8
vdi,bench_ready_cycles,579
vdi,cell_area_um2,918865
vdi,core_area_um2,4.11675e+06
vdi,die_area_um2,4.25435e+06
vdi,excepted_endpoints,3775
vdi,exceptions,15
vdi,hold_slack_ns,0.047941
vdi,max_delays_ns,8
vdi,period_ns,8.333
vdi,power_mw,104.37
vdi,setup_slack_ns,0.239926
vdi,synth_cells,45311
vdi,timed_endpoints,31977
vdi,wire_length_um,2.48018e+06
vdi_135,bench_frame_cycles,8892
vdi_135,bench_pixels_per_cycle,8
vdi_135,bench_ready_cycles,579
vdi_135,cell_area_um2,983610
vdi_135,core_area_um2,4.11675e+06
vdi_135,die_area_um2,4.25435e+06
vdi_135,excepted_endpoints,3773
vdi_135,exceptions,15
vdi_135,hold_slack_ns,0.054842
vdi_135,max_delays_ns,7
vdi_135,period_ns,7.407
vdi_135,power_mw,120.828
vdi_135,setup_slack_ns,0.157505
vdi_135,synth_cells,47153
vdi_135,timed_endpoints,32864
vdi_135,wire_length_um,2.5908e+06
vdi_eco,bench_frame_cycles,8892
vdi_eco,bench_pixels_per_cycle,8
vdi_eco,bench_ready_cycles,579
vdi_eco,cell_area_um2,919231
vdi_eco,core_area_um2,4.11675e+06
vdi_eco,die_area_um2,4.25435e+06
vdi_eco,eco_touched_pct,0.125887
vdi_eco,excepted_endpoints,3775
vdi_eco,exceptions,15
vdi_eco,hold_slack_ns,0.027679
vdi_eco,max_delays_ns,8
vdi_eco,period_ns,8.333
vdi_eco,power_mw,104.372
vdi_eco,setup_slack_ns,0.256269
vdi_eco,synth_cells,45311
vdi_eco,timed_endpoints,31977
vdi_eco,wire_length_um,2.4817e+06
