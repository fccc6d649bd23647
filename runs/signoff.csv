name,figure,value
pasodoble_sca,bench_export_latency,9
pasodoble_sca,bench_vector_cycles,264
pasodoble_sca,cell_area_um2,10965.9
pasodoble_sca,core_area_um2,118381
pasodoble_sca,die_area_um2,121366
pasodoble_sca,excepted_endpoints,244
pasodoble_sca,exceptions,9
pasodoble_sca,hold_slack_ns,0.006165
pasodoble_sca,max_delays_ns,10.8889
pasodoble_sca,period_ns,0.8889
pasodoble_sca,power_mw,168.335
pasodoble_sca,setup_slack_ns,0.008109
pasodoble_sca,synth_cells,66370
pasodoble_sca,timed_endpoints,57858
pasodoble_sca,wire_length_um,1.39555e+06
pasodoble_sca_revb,bench_export_latency,9
pasodoble_sca_revb,bench_vector_cycles,264
pasodoble_sca_revb,cell_area_um2,10966.4
pasodoble_sca_revb,core_area_um2,118381
pasodoble_sca_revb,die_area_um2,121366
pasodoble_sca_revb,excepted_endpoints,244
pasodoble_sca_revb,exceptions,9
pasodoble_sca_revb,hold_slack_ns,0.001486
pasodoble_sca_revb,max_delays_ns,10.8889
pasodoble_sca_revb,period_ns,0.8889
pasodoble_sca_revb,power_mw,168.368
pasodoble_sca_revb,setup_slack_ns,0.008079
pasodoble_sca_revb,synth_cells,66670
pasodoble_sca_revb,timed_endpoints,57858
pasodoble_sca_revb,wire_length_um,1.39601e+06
