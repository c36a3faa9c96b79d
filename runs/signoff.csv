name,figure,value
mullion_fde,bench_camera_from_ns,41633
mullion_fde,bench_camera_to_ns,123522
mullion_fde,bench_drain_cycles,8285
mullion_fde,bench_full_from_ns,22260
mullion_fde,bench_full_to_ns,39607
mullion_fde,bench_idle_from_ns,2480
mullion_fde,bench_idle_to_ns,52480
mullion_fde,bench_pixels_per_kcycle,516
mullion_fde,cell_area_um2,27972.2
mullion_fde,core_area_um2,98094.2
mullion_fde,die_area_um2,101495
mullion_fde,excepted_endpoints,1316
mullion_fde,exceptions,12
mullion_fde,frame_cycles,1.99278e+06
mullion_fde,hold_slack_ns,-0.176328
mullion_fde,max_delays_ns,11
mullion_fde,period_ns,1
mullion_fde,power_mw,90.634
mullion_fde,setup_slack_ns,-0.529806
mullion_fde,synth_cells,161650
mullion_fde,timed_endpoints,121440
mullion_fde,wire_length_um,2.32946e+06
