name,figure,value
fec_channel,bench_channel_mbps,1500
fec_channel,bench_first_word_cycles,2
fec_channel,bench_sustained_end_ns,953589
fec_channel,bench_sustained_start_ns,102589
fec_channel,cell_area_um2,464394
fec_channel,core_area_um2,1.94673e+06
fec_channel,die_area_um2,2.00815e+06
fec_channel,excepted_endpoints,7650
fec_channel,exceptions,6
fec_channel,hold_slack_ns,0.060549
fec_channel,max_delays_ns,58.51
fec_channel,period_ns,8.51
fec_channel,power_mw,31.7884
fec_channel,setup_slack_ns,0.997294
fec_channel,synth_cells,21303
fec_channel,timed_endpoints,35817
fec_channel,wire_length_um,1.72608e+06
fec_channel_eco,bench_channel_mbps,1500
fec_channel_eco,bench_first_word_cycles,2
fec_channel_eco,bench_sustained_end_ns,953589
fec_channel_eco,bench_sustained_start_ns,102589
fec_channel_eco,cell_area_um2,468425
fec_channel_eco,core_area_um2,1.94673e+06
fec_channel_eco,die_area_um2,2.00815e+06
fec_channel_eco,excepted_endpoints,7650
fec_channel_eco,exceptions,6
fec_channel_eco,hold_slack_ns,0.060549
fec_channel_eco,max_delays_ns,58.51
fec_channel_eco,period_ns,8.51
fec_channel_eco,power_mw,31.79
fec_channel_eco,setup_slack_ns,0.997294
fec_channel_eco,synth_cells,21303
fec_channel_eco,timed_endpoints,35817
fec_channel_eco,wire_length_um,1.72807e+06
fec_channel_tapeout,bench_channel_mbps,1500
fec_channel_tapeout,bench_first_word_cycles,2
fec_channel_tapeout,bench_sustained_end_ns,953589
fec_channel_tapeout,bench_sustained_start_ns,102589
fec_channel_tapeout,cell_area_um2,468425
fec_channel_tapeout,core_area_um2,1.94673e+06
fec_channel_tapeout,die_area_um2,2.00815e+06
fec_channel_tapeout,excepted_endpoints,7650
fec_channel_tapeout,exceptions,6
fec_channel_tapeout,hold_slack_ns,0.060549
fec_channel_tapeout,max_delays_ns,58.51
fec_channel_tapeout,period_ns,8.51
fec_channel_tapeout,power_mw,31.8336
fec_channel_tapeout,setup_slack_ns,0.997294
fec_channel_tapeout,synth_cells,21303
fec_channel_tapeout,timed_endpoints,35817
fec_channel_tapeout,wire_length_um,1.72807e+06
lanier_fec,bench_channel_mbps,1500
lanier_fec,bench_first_word_cycles,8
lanier_fec,bench_sustained_end_ns,957525
lanier_fec,bench_sustained_start_ns,106525
lanier_fec,cell_area_um2,885984
lanier_fec,core_area_um2,1.9081e+07
lanier_fec,die_area_um2,1.98913e+07
lanier_fec,excepted_endpoints,19194
lanier_fec,exceptions,18
lanier_fec,hold_slack_ns,0.145114
lanier_fec,max_delays_ns,178.51
lanier_fec,period_ns,8.51
lanier_fec,power_mw,192.225
lanier_fec,setup_slack_ns,0.974627
lanier_fec,synth_cells,31692
lanier_fec,timed_endpoints,67828
lanier_fec,wire_length_um,6.0257e+06
lanier_fec_eco,bench_channel_mbps,1500
lanier_fec_eco,bench_first_word_cycles,8
lanier_fec_eco,bench_sustained_end_ns,957525
lanier_fec_eco,bench_sustained_start_ns,106525
lanier_fec_eco,cell_area_um2,893641
lanier_fec_eco,core_area_um2,1.9081e+07
lanier_fec_eco,die_area_um2,1.98913e+07
lanier_fec_eco,excepted_endpoints,19200
lanier_fec_eco,exceptions,18
lanier_fec_eco,hold_slack_ns,0.145107
lanier_fec_eco,max_delays_ns,178.51
lanier_fec_eco,period_ns,8.51
lanier_fec_eco,power_mw,192.236
lanier_fec_eco,setup_slack_ns,0.973737
lanier_fec_eco,synth_cells,31774
lanier_fec_eco,timed_endpoints,67836
lanier_fec_eco,wire_length_um,6.03343e+06
lanier_fec_release14,bench_channel_mbps,1500
lanier_fec_release14,bench_first_word_cycles,8
lanier_fec_release14,bench_sustained_end_ns,957525
lanier_fec_release14,bench_sustained_start_ns,106525
lanier_fec_release14,cell_area_um2,902517
lanier_fec_release14,core_area_um2,1.9081e+07
lanier_fec_release14,die_area_um2,1.98913e+07
lanier_fec_release14,excepted_endpoints,17932
lanier_fec_release14,exceptions,18
lanier_fec_release14,hold_slack_ns,0.139478
lanier_fec_release14,max_delays_ns,178.51
lanier_fec_release14,period_ns,8.51
lanier_fec_release14,power_mw,192.661
lanier_fec_release14,setup_slack_ns,1.51512
lanier_fec_release14,synth_cells,31947
lanier_fec_release14,timed_endpoints,65964
lanier_fec_release14,wire_length_um,6.20442e+06
lanier_fec_tapeout,bench_channel_mbps,1500
lanier_fec_tapeout,bench_first_word_cycles,8
lanier_fec_tapeout,bench_sustained_end_ns,957525
lanier_fec_tapeout,bench_sustained_start_ns,106525
lanier_fec_tapeout,cell_area_um2,893904
lanier_fec_tapeout,core_area_um2,1.9081e+07
lanier_fec_tapeout,die_area_um2,1.98913e+07
lanier_fec_tapeout,excepted_endpoints,19200
lanier_fec_tapeout,exceptions,18
lanier_fec_tapeout,hold_slack_ns,0.162428
lanier_fec_tapeout,max_delays_ns,178.51
lanier_fec_tapeout,period_ns,8.51
lanier_fec_tapeout,power_mw,192.781
lanier_fec_tapeout,setup_slack_ns,0.980054
lanier_fec_tapeout,synth_cells,31774
lanier_fec_tapeout,timed_endpoints,67836
lanier_fec_tapeout,wire_length_um,6.03479e+06
