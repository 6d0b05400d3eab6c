name,figure,value
yardang_lsc,bench_pixel_latency_cycles,9
yardang_lsc,bench_pixels_per_cycle,2
yardang_lsc,bench_power_from_ns,9009
yardang_lsc,bench_power_to_ns,21847
yardang_lsc,bench_reblend_cycles,889
yardang_lsc,cell_area_um2,10955.5
yardang_lsc,core_area_um2,35312.1
yardang_lsc,die_area_um2,36987.9
yardang_lsc,excepted_endpoints,480
yardang_lsc,exceptions,38
yardang_lsc,hold_slack_ns,0.006018
yardang_lsc,max_delays_ns,0.943
yardang_lsc,period_ns,0.943
yardang_lsc,pixel_latency_spread,0
yardang_lsc,power_mw,96.1073
yardang_lsc,setup_slack_ns,0.006115
yardang_lsc,synth_cells,71056
yardang_lsc,timed_endpoints,38336
yardang_lsc,wire_length_um,539793
