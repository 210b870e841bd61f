name,figure,value
ufd_pool,bench_cycles_per_job,10.85
ufd_pool,bench_deadline_misses,0
ufd_pool,cell_area_um2,12443.5
ufd_pool,core_area_um2,96506.5
ufd_pool,die_area_um2,98046.7
ufd_pool,excepted_endpoints,72879
ufd_pool,exceptions,28
ufd_pool,hold_slack_ns,-0.026482
ufd_pool,max_delays_ns,5.88
ufd_pool,multicycles,9
ufd_pool,period_ns,1.176
ufd_pool,power_mw,76.7553
ufd_pool,setup_slack_ns,-0.02787
ufd_pool,synth_cells,49020
ufd_pool,timed_endpoints,135962
ufd_pool,wire_length_um,1.06184e+06
ufd_tile,bench_cycles_per_job,10.85
ufd_tile,bench_deadline_misses,0
ufd_tile,cell_area_um2,3499.23
ufd_tile,core_area_um2,6040.32
ufd_tile,die_area_um2,6405.31
ufd_tile,excepted_endpoints,0
ufd_tile,exceptions,5
ufd_tile,hold_slack_ns,0.009654
ufd_tile,period_ns,1.176
ufd_tile,power_mw,2.13831
ufd_tile,setup_slack_ns,0.092621
ufd_tile,synth_cells,25840
ufd_tile,timed_endpoints,18698
ufd_tile,wire_length_um,208394
