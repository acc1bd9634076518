name,figure,value
lovat_mbe,bench_bluroff_pixels_per_cycle,0.984
lovat_mbe,bench_idle_end_ns,1751.94
lovat_mbe,bench_idle_start_ns,333.939
lovat_mbe,bench_load_end_ns,144102
lovat_mbe,bench_load_start_ns,4842.82
lovat_mbe,bench_source_pixels_per_cycle,0.986
lovat_mbe,bench_updates_per_cycle,15.437
lovat_mbe,cell_area_um2,9549.7
lovat_mbe,core_area_um2,89278.5
lovat_mbe,die_area_um2,89278.5
lovat_mbe,excepted_endpoints,16
lovat_mbe,exceptions,6
lovat_mbe,hold_slack_ns,0.01234
lovat_mbe,max_delays_ns,0.709
lovat_mbe,period_ns,0.709
lovat_mbe,power_mw,349.933
lovat_mbe,setup_slack_ns,0.030017
lovat_mbe,synth_cells,52830
lovat_mbe,timed_endpoints,45138
lovat_mbe,wire_length_um,459023
lovat_mbe-eco1,bench_bluroff_pixels_per_cycle,0.984
lovat_mbe-eco1,bench_idle_end_ns,1751.94
lovat_mbe-eco1,bench_idle_start_ns,333.939
lovat_mbe-eco1,bench_source_pixels_per_cycle,0.986
lovat_mbe-eco1,bench_updates_per_cycle,15.746
lovat_mbe-eco1,cell_area_um2,9535.13
lovat_mbe-eco1,core_area_um2,89278.5
lovat_mbe-eco1,die_area_um2,89278.5
lovat_mbe-eco1,excepted_endpoints,16
lovat_mbe-eco1,exceptions,6
lovat_mbe-eco1,hold_slack_ns,0.006443
lovat_mbe-eco1,max_delays_ns,0.709
lovat_mbe-eco1,period_ns,0.709
lovat_mbe-eco1,power_mw,320.315
lovat_mbe-eco1,setup_slack_ns,0.035848
lovat_mbe-eco1,synth_cells,52219
lovat_mbe-eco1,timed_endpoints,45476
lovat_mbe-eco1,wire_length_um,481321
lovat_mbe-g1550,bench_bluroff_pixels_per_cycle,0.984
lovat_mbe-g1550,bench_idle_end_ns,1593.8
lovat_mbe-g1550,bench_idle_start_ns,303.795
lovat_mbe-g1550,bench_source_pixels_per_cycle,0.986
lovat_mbe-g1550,bench_updates_per_cycle,15.746
lovat_mbe-g1550,cell_area_um2,9712.73
lovat_mbe-g1550,core_area_um2,89278.5
lovat_mbe-g1550,die_area_um2,89278.5
lovat_mbe-g1550,excepted_endpoints,16
lovat_mbe-g1550,exceptions,6
lovat_mbe-g1550,hold_slack_ns,0.010698
lovat_mbe-g1550,max_delays_ns,0.645
lovat_mbe-g1550,period_ns,0.645
lovat_mbe-g1550,power_mw,353.723
lovat_mbe-g1550,setup_slack_ns,0.011327
lovat_mbe-g1550,synth_cells,55331
lovat_mbe-g1550,timed_endpoints,45470
lovat_mbe-g1550,wire_length_um,488180
mbe_slice,bench_bluroff_pixels_per_cycle,0.984
mbe_slice,bench_idle_end_ns,1751.94
mbe_slice,bench_idle_start_ns,333.939
mbe_slice,bench_load_end_ns,144102
mbe_slice,bench_load_start_ns,4842.82
mbe_slice,bench_source_pixels_per_cycle,0.986
mbe_slice,bench_updates_per_cycle,15.437
mbe_slice,cell_area_um2,4667.6
mbe_slice,core_area_um2,13756.6
mbe_slice,die_area_um2,14824.3
mbe_slice,excepted_endpoints,0
mbe_slice,exceptions,2
mbe_slice,hold_slack_ns,0.005395
mbe_slice,period_ns,0.709
mbe_slice,power_mw,76.6789
mbe_slice,setup_slack_ns,0.02784
mbe_slice,synth_cells,22684
mbe_slice,timed_endpoints,31072
mbe_slice,wire_length_um,205026
mbe_slice-g1550,bench_bluroff_pixels_per_cycle,0.984
mbe_slice-g1550,bench_idle_end_ns,1593.8
mbe_slice-g1550,bench_idle_start_ns,303.795
mbe_slice-g1550,bench_source_pixels_per_cycle,0.986
mbe_slice-g1550,bench_updates_per_cycle,15.746
mbe_slice-g1550,cell_area_um2,4566.65
mbe_slice-g1550,core_area_um2,13756.6
mbe_slice-g1550,die_area_um2,14824.3
mbe_slice-g1550,excepted_endpoints,0
mbe_slice-g1550,exceptions,2
mbe_slice-g1550,hold_slack_ns,0.008855
mbe_slice-g1550,period_ns,0.645
mbe_slice-g1550,power_mw,77.7107
mbe_slice-g1550,setup_slack_ns,0.016789
mbe_slice-g1550,synth_cells,22680
mbe_slice-g1550,timed_endpoints,31072
mbe_slice-g1550,wire_length_um,198363
