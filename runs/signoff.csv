name,figure,value
barnacle_qm,bench_bist_end_ns,920565
barnacle_qm,bench_bist_start_ns,805215
barnacle_qm,bench_cell_bus_cycles_per_cell,52.96
barnacle_qm,bench_command_cell_cycles,195
barnacle_qm,bench_cycles,93421
barnacle_qm,bench_dequeue_cycles,23.82
barnacle_qm,bench_enqueue_cycles,23.75
barnacle_qm,bench_frame_bus_cycles_per_cell,47.38
barnacle_qm,cell_area_um2,1.42968e+06
barnacle_qm,core_area_um2,7.35238e+06
barnacle_qm,die_area_um2,1.18457e+07
barnacle_qm,excepted_endpoints,20938
barnacle_qm,exceptions,22
barnacle_qm,hold_slack_ns,0.055694
barnacle_qm,max_delays_ns,90
barnacle_qm,multicycles,7
barnacle_qm,period_ns,10
barnacle_qm,power_mw,164.838
barnacle_qm,setup_slack_ns,0.018064
barnacle_qm,synth_cells,51512
barnacle_qm,timed_endpoints,168646
barnacle_qm,wire_length_um,5.38586e+06
